#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
work=$root/build/unit_coding
kit_sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
failed=0

# the clock gates inside the SRAM wrappers simulate from the kit's own model
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"

mkdir -p "$work"
cd "$work" || exit 1
python3 "$here/check.py" inputs || exit 1

# the kit model uses its memory before declaring it, which Icarus rejects,
# and prints every access, so a copy with the declaration moved up and the
# printing off is simulated instead
sed -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit_sram" > sram_model.v || exit 1

check() {
    python3 "$here/check.py" "$1" || failed=1
}

icarus() {
    name=$1
    shift
    echo "== $name (Icarus)"
    rm -f ./*.out
    if ! iverilog -g2012 -o "$name.vvp" "$@"; then
        echo "$name: compile failed"
        failed=1
        return
    fi
    if ! vvp -n "$name.vvp" > "$name.log" 2>&1; then
        echo "$name: simulation failed"
        failed=1
        return
    fi
    check "$name"
}

verilated() {
    name=$1
    top=$2
    shift 2
    echo "== $name (Verilator)"
    rm -f ./*.out
    mkdir -p "verilated/$name"
    if ! verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --Mdir "verilated/$name" -o simulation --top-module "$top" "$@" > "$name.build.log" 2>&1; then
        echo "$name: build failed"
        failed=1
        return
    fi
    if ! "verilated/$name/simulation" > "$name.log" 2>&1; then
        echo "$name: simulation failed"
        failed=1
        return
    fi
    check "$name"
}

verilated frame_timing tb_frame_timing "$here/tb_frame_timing.v" "$rtl/exc_frame_timing.v"

icarus byte_units -s tb_byte_units "$here/tb_byte_units.v" "$rtl/exc_randomizer.v" "$rtl/exc_rs_encoder.v"

for arrival in 0 2 7; do
    icarus interleaver -s tb_interleaver -Ptb_interleaver.ARRIVAL_PHASE=$arrival "$here/tb_interleaver.v" \
        "$rtl/exc_interleaver.v" "$rtl/exc_sram_1024x8.v" "$rtl/exc_clock_gate.v" sram_model.v $cell_models
done

for delay in 4 79; do
    verilated trellis tb_trellis -GINPUT_DELAY=$delay "$here/tb_trellis.v" \
        "$rtl/exc_frame_timing.v" "$rtl/exc_trellis.v" "$rtl/exc_trellis_encoder.v"
done

# four-state start of the trellis: no unknown code from its unreset byte banks
icarus trellis_start -s tb_trellis -Ptb_trellis.CYCLES=93184 "$here/tb_trellis.v" \
    "$rtl/exc_frame_timing.v" "$rtl/exc_trellis.v" "$rtl/exc_trellis_encoder.v"

verilated chain tb_chain "$here/tb_chain.v" "$rtl/exc_frame_timing.v" "$rtl/exc_randomizer.v" \
    "$rtl/exc_rs_encoder.v" "$rtl/exc_interleaver.v" "$rtl/exc_sram_1024x8.v" "$rtl/exc_clock_gate.v" sram_model.v $cell_models \
    "$rtl/exc_trellis.v" "$rtl/exc_trellis_encoder.v"

if [ "$failed" -ne 0 ]; then
    echo "FAILED"
    exit 1
fi
echo "PASSED"
