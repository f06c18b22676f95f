#!/bin/sh
# usage: tests/run_bench.sh [run ...]
set -eu

cd "$(dirname "$0")/.."
folder=build/bench
mkdir -p "$folder/models"

# the kit's sram models print every access unless VERBOSE is 0
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$folder/models/$macro.v"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module corncrake_exc_tb --Mdir "$folder/obj" -o bench -j 3 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Itb -Irtl \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$folder"/models/*.v rtl/*.v tb/*.v > "$folder/build.log" 2>&1 || {
    grep -m 5 '%Error' "$folder/build.log"
    echo "bench does not build, see $folder/build.log"
    exit 1
}

plusargs_of() {
    case $1 in
        adc_fifo) echo "+test=adc_fifo +adc_ppm=800" ;;
        drift) echo "+test=adaptation +adc_ppm=43" ;;
        *) echo "+test=$1" ;;
    esac
}

# by default the runs that the tree's design.json lists, each under its name here
names="workload core_reset reset_phases adc_reset transport_faults registers adaptation dead_feedback adc_fifo scan_mode drift
    spectral_toggle"
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs=""
for run in $names; do
    if printf '%s\n' "$listed" | grep -qxF -- "$(plusargs_of "$run")"; then
        runs="$runs $run"
    fi
done
if [ "$(echo $runs | wc -w)" -ne "$(printf '%s\n' "$listed" | wc -l)" ]; then
    echo "design.json lists a bench run that tests/run_bench.sh does not name"
    exit 1
fi
if [ $# -gt 0 ]; then
    runs="$*"
fi

# three runs at a time, with the period that signoff appends
running=0
for run in $runs; do
    "$folder/obj/bench" +verilator+seed+1 $(plusargs_of "$run") +period_ns=11.614 > "$folder/run.$run.log" 2>&1 &
    running=$((running + 1))
    if [ $running -eq 3 ]; then
        wait
        running=0
    fi
done
wait

failed=0
total=0
for run in $runs; do
    log=$folder/run.$run.log
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
    total=$(awk "BEGIN { print $total + ${seconds:-0} }")
    verdict=$(grep -v '^- \|^FIGURE\|^\s*$' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    printf '%-18s %-12s %6s s  %s\n' "$run" "$verdict" "${seconds:-?}" "$figures"
    [ "$verdict" = "BENCH PASS" ] || failed=1
done
echo "total cpu $total s"
exit $failed
