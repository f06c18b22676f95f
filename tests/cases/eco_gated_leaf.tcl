# the copy register moved onto the clock of the fir's delay line, a leaf gated by the filter's sample strobe
set copy [$block findInst {u_spectral_invert.invert_sample$_DFF_PN0_}]
set line [$block findInst {u_linear_fir.history\[40\]$_DFFE_PN0P_}]
set clock [$copy findITerm CLK]
$clock disconnect
$clock connect [[$line findITerm CLK] getNet]
