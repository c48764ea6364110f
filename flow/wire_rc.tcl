# Wire parasitics of the flow's placement estimates, scaled to sign-off
#
# The kit's per-micron values (platform setRC.tcl) read wires lighter than
# sign-off's extraction. On run 17's final database, the slack of the 400
# worst endpoints in func at the slow corner came out, estimate less
# extraction: median +1.0 ns with the kit's values, +0.10 ns at 1.2 times R
# and C, -0.33 ns at 1.25 R and 1.3 C. The flow's repairs before routing use
# 1.2 times the resistance and 1.25 times the capacitance, about the median.
# Extraction and sign-off are not touched by this file.
set wire_rc_scale_r 1.2
set wire_rc_scale_c 1.25
set_wire_rc -signal -resistance [expr {2.07259e-03 * $wire_rc_scale_r}] \
    -capacitance [expr {1.73072e-04 * $wire_rc_scale_c}]
set_wire_rc -clock -resistance [expr {2.48603e-03 * $wire_rc_scale_r}] \
    -capacitance [expr {1.44812e-04 * $wire_rc_scale_c}]
utl::info FLW 995 "placement wire estimate at $wire_rc_scale_r R and $wire_rc_scale_c C of the kit's values"
