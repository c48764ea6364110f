# Routing tracks on the cells' grid
#
# The platform's tracks run at 0.42 um across and 0.48 um along the wrong
# axes for the cells, so pins fall off track. Vertical layers get 0.48 um in
# x and horizontal layers 0.42 um in y, counted from the die origin, which
# the core origin shares.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
