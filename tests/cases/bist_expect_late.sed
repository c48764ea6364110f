# Damaged bist_ctrl for the BIST fault bench: bist_expect one cycle late, so
# the first read of every element is compared with the value of the
# element before, and every macro must fail
s/logic \[1:0\] expect_q;/logic [2:0] expect_q;/
s/expect_q <= {expect_q\[0\], read_value};/expect_q <= {expect_q[1:0], read_value};/
s/bist_expect <= expect_q\[1\];/bist_expect <= expect_q[2];/
