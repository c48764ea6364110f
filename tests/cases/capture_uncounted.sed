# Damaged rs_decoder for the decoder upsets of upset_copy: the read captures
# are never compared, so an upset in a capture that holds a read goes
# uncounted and the run must fail.
s/assign low_live = .*;/assign low_live = 1'b0;/
s/assign high_live = .*;/assign high_live = 1'b0;/
