#!/bin/sh
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/transport
work=$root/build/unit_transport
mkdir -p "$work" || exit 1
status=0

# transport stream, register access and status stream
rm -f "$work/transport_rtl.log" "$work/adc_events.log"
if python3 "$here/transport_check.py" generate "$work" &&
    iverilog -g2012 -Wall -Wno-timescale -o "$work/transport_tb.vvp" \
        "$here/transport_tb.v" \
        "$root/rtl/exc_ts_input.v" \
        "$root/rtl/exc_reg_access.v" \
        "$root/rtl/exc_reg_access_counter.v" \
        "$root/rtl/exc_status_output.v" &&
    (cd "$work" && vvp -n transport_tb.vvp +cycles=$(cat transport_cycles)) > "$work/transport_sim.txt"; then
    cat "$work/transport_sim.txt"
    grep -q ", 0 errors" "$work/transport_sim.txt" || status=1
    python3 "$here/transport_check.py" compare "$work" || status=1
else
    echo "transport: could not run"
    status=1
fi

# register counters past the carry into their high half
if iverilog -g2012 -Wall -Wno-timescale -o "$work/counter_tb.vvp" \
        "$here/counter_tb.v" \
        "$root/rtl/exc_reg_access_counter.v" &&
    (cd "$work" && vvp -n counter_tb.vvp) > "$work/counter_sim.txt"; then
    cat "$work/counter_sim.txt"
    grep -q ", 0 errors" "$work/counter_sim.txt" || status=1
else
    echo "counter: could not run"
    status=1
fi

# feedback adc capture and fifo
if iverilog -g2012 -Wall -Wno-timescale -o "$work/adc_tb.vvp" \
        "$here/adc_tb.v" \
        "$root/rtl/exc_adc_input.v" \
        "$root/rtl/exc_async_fifo.v" \
        "$root/rtl/exc_sync.v" &&
    (cd "$work" && vvp -n adc_tb.vvp) > "$work/adc_sim.txt"; then
    cat "$work/adc_sim.txt"
    python3 "$here/adc_check.py" "$work" || status=1
else
    echo "adc: could not run"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "unit transport: FAIL"
else
    echo "unit transport: PASS"
fi
exit "$status"
