# Wire parasitics of the global route's estimates, scaled to sign-off
#
# Repairs after global routing read the kit's per-layer values (platform
# setRC.tcl). On run 27's global-route database, routed afresh, the slack of
# the 400 worst endpoints of sign-off's extraction of its final database
# (func, slow corner) came out, estimate less extraction: median +0.55 ns
# with the kit's values, +0.25 ns at 1.1 times R and C, -0.05 ns at 1.2
# and -0.33 ns at 1.2 R and 1.3 C. The estimate's worst endpoint read
# +0.10 ns where sign-off found -0.275 ns. Global route's repairs and its
# hold session use 1.2 times the resistance and capacitance of Metal2 to
# Metal5; vias keep the kit's values. Extraction and sign-off are not
# touched by this file.
set route_rc_scale 1.2
foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $route_rc_scale}] \
        -capacitance [expr {$capacitance * $route_rc_scale}]
}
utl::info FLW 929 "global-route wire estimate at $route_rc_scale times the kit's Metal2 to Metal5 values"
