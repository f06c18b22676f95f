#!/bin/sh
# Compares each SRAM port clock with its select, and the solver and the capture unit with ungated copies.
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/gating
work=$root/build/unit_gating
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
status=0

mkdir -p "$work/kit" || exit 1

# kit models
# icarus cannot elaborate the sram models' access messages, which index the memory, so copies drop them
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    if ! sed '/\$display.*mem\[/s/\$display(.*);/;/' "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/kit/$macro.v" ||
        ! grep -q "^module $macro" "$work/kit/$macro.v"; then
        echo "FAIL gating: no model of $macro"
        exit 1
    fi
done
for file in primitives.v sky130_fd_sc_hd.v; do
    test -f "$cells/$file" || { echo "FAIL gating: no cell model $cells/$file"; exit 1; }
done
if ! grep -q "module sky130_fd_sc_hd__sdlclkp_4" "$cells/sky130_fd_sc_hd.v"; then
    echo "FAIL gating: no sdlclkp model in $cells/sky130_fd_sc_hd.v"
    exit 1
fi
cell_models="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"
sram_models="$work/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.v $work/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v"

if ! python3 "$here/solver_cases.py" "$work/solver_cases" > "$work/solver_cases.log" 2>&1; then
    cat "$work/solver_cases.log"
    echo "FAIL gating: no solver cases"
    exit 1
fi

compile() {
    log=$1
    shift
    if ! iverilog -g2012 -Wno-timescale -o "$@" > "$log" 2>&1; then
        cat "$log"
        echo "FAIL compile: see $log"
        return 1
    fi
}

# $1 rtl folder, $2 work folder
sram_test() {
    mkdir -p "$2" || return 1
    rm -f "$2/sram_rtl.txt"
    python3 "$here/sram_check.py" generate "$2" || return 1
    compile "$2/compile.log" "$2/sram.vvp" -s sram_tb "$here/sram_tb.v" "$1/exc_sram_1024x8.v" "$1/exc_sram_512x32.v" \
        "$1/exc_clock_gate.v" $sram_models $cell_models || return 1
    vvp -n "$2/sram.vvp" +folder="$2" +cycles=$(cat "$2/sram_cycles") > "$2/simulation.log" 2>&1
    grep -E "FAIL|simulated" "$2/simulation.log"
    python3 "$here/sram_check.py" compare "$2"
}

# ungated copy of a unit: its modules renamed with an ungated_ prefix, and every clock gate a wire
# $1 rtl folder, $2 copy folder, then the unit's files
ungated_copy() {
    source=$1
    copy=$2
    shift 2
    mkdir -p "$copy" || return 1
    rename="-e s/\\bexc_clock_gate\\b/ungated_exc_clock_gate/g"
    for file in "$@"; do
        for module in $(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$source/$file"); do
            rename="$rename -e s/\\b$module\\b/ungated_$module/g"
        done
    done
    for file in "$@"; do
        sed $rename "$source/$file" > "$copy/$file" || return 1
    done
    cp "$here/ungated_clock_gate.v" "$copy/" || return 1
}

# every register of a unit, from its elaboration, as a comparison block for the testbench
# $1 rtl folder, $2 work folder, $3 top module, $4 name of the block, then the unit's files
register_list() {
    source=$1
    folder=$2
    top=$3
    name=$4
    shift 4
    files=""
    for file in "$@" exc_clock_gate.v; do
        files="$files $source/$file"
    done
    if ! yosys -q -p "read_verilog -sv $files; hierarchy -top $top; proc; flatten; write_json $folder/$name.json" \
        > "$folder/$name.yosys.log" 2>&1; then
        cat "$folder/$name.yosys.log"
        echo "FAIL $top: no register list"
        return 1
    fi
    python3 "$here/registers.py" "$folder/$name.json" "$top" "$folder/${name}_registers.vh"
}

# $1 rtl folder, $2 work folder
capture_test() {
    mkdir -p "$2/random" "$2/offset" || return 1
    rm -f "$2"/*/*_rtl.txt
    files="exc_capture.v exc_sram_512x32.v"
    ungated_copy "$1" "$2/ungated" $files || return 1
    register_list "$1" "$2" exc_capture capture $files || return 1
    cp "$here/capture_schedule.vh" "$2/" || return 1
    python3 "$root/tests/unit/correction/correction_check.py" generate capture "$2/random" > /dev/null || return 1
    python3 "$here/capture_offset.py" generate "$2/offset" || return 1
    compile "$2/compile.log" "$2/capture.vvp" -s capture_tb -I "$2" "$here/capture_tb.v" \
        "$1/exc_capture.v" "$1/exc_sram_512x32.v" "$1/exc_clock_gate.v" \
        "$2/ungated/exc_capture.v" "$2/ungated/exc_sram_512x32.v" "$2/ungated/ungated_clock_gate.v" \
        $sram_models $cell_models || return 1
    result=0
    for case in random offset; do
        stimulus=$(ls "$2/$case"/*_stimulus.hex)
        vvp -n "$2/capture.vvp" +stimulus="$stimulus" +log="${stimulus%_stimulus.hex}_rtl.txt" \
            +cycles=$(cat "${stimulus%_stimulus.hex}_cycles") > "$2/$case.log" 2>&1
        grep -E "FAIL|^capture|ERROR|WARNING" "$2/$case.log" | sed "s/^/$case: /"
        grep -q "^capture: .*, 0 register and 0 output differences, 0 schedule faults" "$2/$case.log" || result=1
    done

    # the gated copy's outputs against the model, and where each feedback window opened
    python3 "$root/tests/unit/correction/correction_check.py" compare capture "$2/random" || result=1
    python3 "$here/capture_offset.py" check "$2/offset" || result=1
    return $result
}

# $1 rtl folder, $2 work folder
solver_build() {
    mkdir -p "$2" || return 1
    files="exc_solver.v exc_solver_mac.v exc_solver_extract.v exc_sram_512x32.v"
    ungated_copy "$1" "$2/ungated" $files || return 1
    register_list "$1" "$2" exc_solver solver $files || return 1
    cp "$here/solver_schedule.vh" "$2/" || return 1
    compile "$2/compile.log" "$2/solver.vvp" -s solver_tb -I "$2" "$here/solver_tb.v" \
        "$1/exc_solver.v" "$1/exc_solver_mac.v" "$1/exc_solver_extract.v" "$1/exc_sram_512x32.v" "$1/exc_clock_gate.v" \
        "$2/ungated/exc_solver.v" "$2/ungated/exc_solver_mac.v" "$2/ungated/exc_solver_extract.v" \
        "$2/ungated/exc_sram_512x32.v" "$2/ungated/ungated_clock_gate.v" $sram_models $cell_models
}

# $1 work folder, then the cases, each a case of solver_cases.py with +test_enable added where the test enable is
# held high throughout
solver_run() {
    folder=$1
    shift
    result=0
    for case in "$@"; do
        name=${case%+test_enable}
        label=$(echo "$case" | tr + _)
        rm -f "$folder/$label.events"
        vvp -n "$folder/solver.vvp" +case="$work/solver_cases/$name" +log="$folder/$label.events" \
            $(test "$name" = "$case" || echo +test_enable) > "$folder/$label.log" 2>&1
        grep -E "FAIL|^solver|^solve " "$folder/$label.log" | sed "s/^/$case: /"
        if ! grep -q "^solver: .*, 0 register differences, 0 schedule faults" "$folder/$label.log"; then
            echo "FAIL solver $case: the gated copy differs from the ungated one or broke its schedule"
            result=1
        elif ! cmp -s "$work/solver_cases/$name/expected.txt" "$folder/$label.events"; then
            echo "FAIL solver $case: events differ from the model"
            result=1
        else
            echo "PASS solver $case: $(wc -l < "$folder/$label.events") events match the model"
        fi
    done
    return $result
}

# the longest case runs beside everything else
solver_build "$root/rtl" "$work/solver" > "$work/solver_build.log" 2>&1
solver_built=$?
if [ "$solver_built" -eq 0 ]; then
    solver_run "$work/solver" nonlinear > "$work/solver_nonlinear.log" 2>&1 &
    background=$!
fi

echo "== sram wrappers"
sram_test "$root/rtl" "$work/sram" || status=1

echo "== capture unit"
capture_test "$root/rtl" "$work/capture" || status=1

echo "== solver"
cat "$work/solver_build.log"
if [ "$solver_built" -eq 0 ]; then
    solver_run "$work/solver" restore noise bad bad+test_enable || status=1
else
    echo "FAIL solver: could not build"
    status=1
fi

# copies with one gate's enable widened or narrowed: the test, the file, the gate, how it is changed, and the
# messages that the test must fail with
cat > "$work/mutants.txt" <<'EOF'
sram;exc_sram_1024x8.v;u_port0_gate;widen;u_byte clk0: cycle [0-9]+, not selected, 1 rising edges
sram;exc_sram_1024x8.v;u_port0_gate;narrow;u_byte clk0: cycle [0-9]+, selected, 0 rising edges;u_byte read data: cycle
sram;exc_sram_512x32.v;u_port0_gate;widen;u_(single|dual) clk0: cycle [0-9]+, not selected, 1 rising edges
sram;exc_sram_512x32.v;u_port0_gate;narrow;u_(single|dual) clk0: cycle [0-9]+, selected, 0 rising edges;u_(single|dual) read data 0: cycle
sram;exc_sram_512x32.v;u_port1_gate;widen;u_dual clk1: cycle [0-9]+, not selected, 1 rising edges
sram;exc_sram_512x32.v;u_port1_gate;narrow;u_dual clk1: cycle [0-9]+, selected, 0 rising edges;u_dual read data 1: cycle
capture;exc_capture.v;u_phase_gate;widen;^random: FAIL schedule u_phase_gate: cycle [0-9]+, 1 rising edges, expected 0;FAIL capture delay: the window gate pulsed
capture;exc_capture.v;u_phase_gate;narrow;^random: FAIL register;^offset: FAIL (register|capture delay)
solver:restore;exc_solver.v;u_phase_gate;widen;FAIL schedule u_phase_gate: cycle [0-9]+, 1 rising edges, expected 0
solver:restore;exc_solver.v;u_phase_gate;narrow;FAIL register;FAIL schedule u_phase_gate: cycle [0-9]+, 0 rising edges, expected 1
EOF

echo "== copies with one gate widened or narrowed"
while IFS=';' read -r unit_test unit_file gate kind first second; do
    mutant=$work/mutants/$kind-${unit_file%.v}-$gate
    rm -rf "$mutant"
    mkdir -p "$mutant/rtl" || { status=1; continue; }
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$mutant/rtl/" || { status=1; continue; }
    if ! python3 "$here/mutate.py" "$kind" "$root/rtl/$unit_file" "$gate" "$mutant/rtl/$unit_file" > "$mutant/mutation.txt"; then
        echo "FAIL $kind $gate in $unit_file: no copy made"
        status=1
        continue
    fi
    case $unit_test in
        sram) sram_test "$mutant/rtl" "$mutant/run" ;;
        capture) capture_test "$mutant/rtl" "$mutant/run" ;;
        solver:*) solver_build "$mutant/rtl" "$mutant/run" && solver_run "$mutant/run" "${unit_test#solver:}" ;;
    esac < /dev/null > "$mutant/run.log" 2>&1
    outcome=$?
    seen=$(grep -m 1 -E "$first" "$mutant/run.log")
    if [ "$outcome" -eq 0 ]; then
        echo "FAIL $kind $gate in $unit_file: the ${unit_test%:*} test passed"
        status=1
    elif [ -z "$seen" ] || { [ -n "$second" ] && ! grep -q -E "$second" "$mutant/run.log"; }; then
        echo "FAIL $kind $gate in $unit_file: the ${unit_test%:*} test failed without the expected message"
        tail -5 "$mutant/run.log"
        status=1
    else
        echo "PASS $kind $gate in $unit_file: $(sed 's/^[^:]*: //' "$mutant/mutation.txt"), $seen"
        if [ -n "$second" ]; then
            echo "    and $(grep -m 1 -E "$second" "$mutant/run.log")"
        fi
    fi
done < "$work/mutants.txt"

# a capture unit whose delay copy ignores the write and keeps 40, as a copy behind a closed gate would, must fail
# the loop-delay case
stale=$work/mutants/stale-offset
rm -rf "$stale"
mkdir -p "$stale/rtl" && cp "$root"/rtl/*.v "$root"/rtl/*.vh "$stale/rtl/" || status=1
if grep -q "offset <= capture_offset;" "$root/rtl/exc_capture.v" &&
    sed "s/offset <= capture_offset;/offset <= 9'd40;/" "$root/rtl/exc_capture.v" > "$stale/rtl/exc_capture.v"; then
    capture_test "$stale/rtl" "$stale/run" < /dev/null > "$stale/run.log" 2>&1
    outcome=$?
    seen=$(grep -m 1 "capture at 52 samples: the feedback window opened at 40 samples" "$stale/run.log")
    if [ "$outcome" -ne 0 ] && [ -n "$seen" ]; then
        echo "PASS capture delay copy kept at 40 in exc_capture.v: $seen"
    else
        echo "FAIL capture delay copy kept at 40 in exc_capture.v: the loop-delay case did not fail as expected"
        status=1
    fi
else
    echo "FAIL capture delay copy kept at 40: no copy made"
    status=1
fi

if [ "$solver_built" -eq 0 ]; then
    wait "$background"
    cat "$work/solver_nonlinear.log"
    grep -q "^PASS solver nonlinear" "$work/solver_nonlinear.log" || status=1
fi

if [ "$status" -ne 0 ]; then
    echo "unit gating: FAIL"
else
    echo "unit gating: PASS"
fi
exit "$status"
