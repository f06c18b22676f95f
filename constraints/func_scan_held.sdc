# functional mode, read after func.sdc: scan_en is held low outside scan test, which the top level's assertion
# (scan_en low unless scan_mode) checks in every bench run, so no scan-enable pin switches in func; the flow reads
# func.sdc alone, with scan_en free, so that hold is also repaired on the scan-enable paths that shift mode times
set_case_analysis 0 [get_ports scan_en]
