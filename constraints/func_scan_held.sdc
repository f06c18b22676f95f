# functional mode, read after func.sdc: scan_en is held low outside scan test, which the top level's assertion
# (scan_en low unless scan_mode) checks in every bench run, so no scan-enable pin switches in func. Placement, scan
# insertion and the clock tree stage read func.sdc alone, with scan_en free, so that hold is also repaired on the
# scan-enable paths that shift mode times. The route and ECO stages, the views, the port reports and sign-off read
# both files.
set_case_analysis 0 [get_ports scan_en]
