#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/unit_solver"
simulator=${1:-verilator}
macro=$work/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

# icarus cannot elaborate the kit model's access messages, which index the memory, so a copy drops them
sed -e '/\$display.*mem\[/s/\$display(.*);/;/' -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
    "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$macro"

python3 "$here/make_case.py" "$work"
python3 "$here/settle.py" write "$work"

# the clock gates simulate from the kit's own model
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources="$here/exc_solver_tb.v $root/rtl/exc_solver.v $root/rtl/exc_solver_mac.v $root/rtl/exc_solver_extract.v $root/rtl/exc_sram_512x32.v
    $root/rtl/exc_clock_gate.v $macro -DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"

case $simulator in
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module exc_solver_tb \
            -Mdir "$work/obj" -o exc_solver_tb $sources > "$work/verilator.log" 2>&1 || {
            cat "$work/verilator.log"
            echo "FAIL verilator build"
            exit 1
        }
        command="$work/obj/exc_solver_tb"
        ;;
    icarus)
        iverilog -g2012 -o "$work/exc_solver_tb.vvp" -s exc_solver_tb $sources
        command="vvp -n $work/exc_solver_tb.vvp"
        ;;
    *)
        echo "FAIL unknown simulator $simulator"
        exit 1
        ;;
esac

status=0

# fractional loop delay, on the model alone
python3 "$here/drift.py" || status=1

# adaptation on clean and closed loops, with the same captures run on the RTL below
python3 "$here/loop_cases.py" "$work" || status=1
python3 "$here/closed_loop.py" "$work" || status=1

for name in loop noise bad restore adapt correlation pivot checks full_scale crossing floor tail_level tail_energy \
        reference_1 reference_2 reference_3 reference_4 capture_offset startup startup_settled headroom first_pass_linear \
        settle settle_single settle_cleared; do
    rm -f "$work/$name/observed.txt" "$work/$name/observed_matrix.txt" "$work/$name/simulation.log"
    $command +case="$work/$name" > "$work/$name/simulation.log" 2>&1 || true
    grep -E "^solve|^captures|^closest|^hazards|^HAZARD|^FAIL" "$work/$name/simulation.log" || true
    if grep -q "FAIL\|HAZARD" "$work/$name/simulation.log"; then
        echo "FAIL $name: simulation reported an error"
        status=1
    fi
    if ! grep -q "^hazards 0$" "$work/$name/simulation.log"; then
        echo "FAIL $name: simulation did not finish cleanly"
        status=1
    fi
    if [ -f "$work/$name/observed.txt" ] && cmp -s "$work/$name/expected.txt" "$work/$name/observed.txt"; then
        echo "PASS $name: $(wc -l < "$work/$name/expected.txt") events match the model"
    else
        echo "FAIL $name: events differ from the model"
        diff "$work/$name/expected.txt" "$work/$name/observed.txt" | head -20 || true
        status=1
    fi
    if [ -f "$work/$name/expected_matrix.txt" ]; then
        if [ -f "$work/$name/observed_matrix.txt" ] && cmp -s "$work/$name/expected_matrix.txt" "$work/$name/observed_matrix.txt"; then
            echo "PASS $name: $(wc -l < "$work/$name/expected_matrix.txt") built matrix entries match the model bit for bit"
        else
            echo "FAIL $name: built matrix differs from the model"
            diff "$work/$name/expected_matrix.txt" "$work/$name/observed_matrix.txt" | head -20 || true
            status=1
        fi
    fi
done

# start-up wait, on the edges that the settle cases logged
python3 "$here/settle.py" "$work" || status=1
exit $status
