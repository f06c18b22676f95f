#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/registers
work=$root/build/unit_registers
simulator=${1:-verilator}
taps=${FIR_TAPS:-6}
status=0

mkdir -p "$work" || exit 1

# $1 the register file's source, $2 work folder; prints the simulation and fails when it reports an error
registers_test() {
    source=$1
    folder=$2
    mkdir -p "$folder" || return 1
    rm -f "$folder/simulation.log"
    for file in "$here/registers_tb.v" "$source" "$root/rtl/exc_reg_access_counter.v"; do
        test -f "$file" || { echo "FAIL registers: no $file"; return 1; }
    done
    sources="$here/registers_tb.v $source $root/rtl/exc_reg_access_counter.v"
    case $simulator in
        verilator)
            command -v verilator > /dev/null || { echo "FAIL registers: verilator not found"; return 1; }
            # the bench runs for under a second, so its C++ is compiled without optimization, which halves the build
            if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module registers_tb \
                    -GFIR_TAPS="$taps" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                    -Mdir "$folder/obj" -o registers_tb $sources > "$folder/build.log" 2>&1; then
                cat "$folder/build.log"
                echo "FAIL registers: verilator build"
                return 1
            fi
            "$folder/obj/registers_tb" > "$folder/simulation.log" 2>&1
            ;;
        icarus)
            command -v iverilog > /dev/null || { echo "FAIL registers: iverilog not found"; return 1; }
            if ! iverilog -g2012 -Wno-timescale -s registers_tb -P registers_tb.FIR_TAPS="$taps" \
                    -o "$folder/registers_tb.vvp" $sources > "$folder/build.log" 2>&1; then
                cat "$folder/build.log"
                echo "FAIL registers: icarus build"
                return 1
            fi
            vvp -n "$folder/registers_tb.vvp" > "$folder/simulation.log" 2>&1
            ;;
        *)
            echo "FAIL registers: unknown simulator $simulator"
            return 1
            ;;
    esac
    grep -E "^(PASS|FAIL|\.\.\.)|^registers:" "$folder/simulation.log"
    grep -q "^registers: .*, 0 errors$" "$folder/simulation.log"
}

echo "== register file"
registers_test "$root/rtl/exc_reg_access.v" "$work/rtl" || status=1

# a copy with bit 1 of the data stuck at 0 in the FEEDBACK_POWER_MIN write must fail on that bit, and every failure
# that it shows must name that bit
echo "== copy with FEEDBACK_POWER_MIN bit 1 stuck at 0"
mutant=$work/mutant
write="feedback_power_min <= command_data;"
stuck="feedback_power_min <= {command_data[31:2], 1'b0, command_data[0]};"
mkdir -p "$mutant" || exit 1
if [ "$(grep -c -F "$write" "$root/rtl/exc_reg_access.v")" -eq 1 ] &&
    sed "s/$write/$stuck/" "$root/rtl/exc_reg_access.v" > "$mutant/exc_reg_access.v" &&
    [ "$(diff "$root/rtl/exc_reg_access.v" "$mutant/exc_reg_access.v" | grep -c '^[<>]')" -eq 2 ]; then
    registers_test "$mutant/exc_reg_access.v" "$mutant" > "$mutant/run.log" 2>&1
    outcome=$?
    seen=$(grep -m 1 "^FAIL FEEDBACK_POWER_MIN bit 1:" "$mutant/simulation.log" 2> /dev/null)
    others=$(grep -E "^FAIL|^\.\.\." "$mutant/simulation.log" 2> /dev/null |
        grep -v -c -E "^FAIL FEEDBACK_POWER_MIN bit 1:|: [0-9]+ errors in [0-9]+ commands$")
    if [ "$outcome" -eq 0 ]; then
        echo "FAIL stuck bit: the register test passed the copy"
        status=1
    elif [ -z "$seen" ] || [ "$others" -ne 0 ]; then
        echo "FAIL stuck bit: the register test failed the copy without naming FEEDBACK_POWER_MIN bit 1 alone"
        tail -5 "$mutant/run.log"
        status=1
    else
        echo "PASS stuck bit: the copy fails, $(grep "^registers:" "$mutant/simulation.log")"
        echo "    $seen"
    fi
else
    echo "FAIL stuck bit: no copy made, '$write' is not on exactly one line of rtl/exc_reg_access.v"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "unit registers: FAIL"
else
    echo "unit registers: PASS"
fi
exit "$status"
