#!/bin/sh
# Compares the linear FIR, the predistorter and the capture unit with model/correction.py.
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/correction
work=$root/build/unit_correction
sram_model=$work/sky130_sram_2kbyte_1rw1r_32x512_8.v
status=0

# the clock gates inside the SRAM wrappers and the capture unit simulate from the kit's own model
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"

# icarus cannot elaborate the kit model's access messages, which index the memory, so a copy drops them
mkdir -p "$work" || exit 1
sed '/\$display.*mem\[/s/\$display(.*);/;/' \
    "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$sram_model" || exit 1

run_unit() {
    unit=$1
    bench=$2
    folder=$3
    shift 3
    mkdir -p "$folder" || return 1
    rm -f "$folder"/*_rtl.txt
    python3 "$here/correction_check.py" generate "$unit" "$folder" $taps || return 1
    iverilog -g2012 -Wall -Wno-timescale $parameters -o "$folder/$bench.vvp" "$here/${bench}_tb.v" "$@" || return 1
    vvp -n "$folder/$bench.vvp" +folder="$folder" +cycles=$(cat "$folder/${bench}_cycles") || return 1
    python3 "$here/correction_check.py" compare "$unit" "$folder" $taps
}

for taps in 6 8 9 12; do
    parameters="-Plinear_fir_tb.FIR_TAPS=$taps"
    run_unit fir linear_fir "$work/fir_$taps" \
        "$root/rtl/exc_linear_fir.v" "$root/rtl/exc_complex_multiplier.v" || {
        echo "fir $taps taps: FAIL"
        status=1
    }
done

taps=
parameters=
run_unit predistorter predistorter "$work/predistorter" \
    "$root/rtl/exc_predistorter.v" "$root/rtl/exc_complex_multiplier.v" \
    "$root/rtl/exc_sram_512x32.v" "$root/rtl/exc_clock_gate.v" "$sram_model" $cell_models || {
    echo "predistorter: FAIL"
    status=1
}

run_unit capture capture "$work/capture" \
    "$root/rtl/exc_capture.v" "$root/rtl/exc_sram_512x32.v" "$root/rtl/exc_clock_gate.v" "$sram_model" $cell_models || {
    echo "capture: FAIL"
    status=1
}

if [ "$status" -ne 0 ]; then
    echo "unit correction: FAIL"
else
    echo "unit correction: PASS"
fi
exit "$status"
