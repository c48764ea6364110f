# Setup repair before legalization
#
# The placement stage of the flow only fixes slew, capacitance and fanout,
# so weak gates stay on long nets. One setup pass sizes them here, on every
# violating endpoint, before detailed placement. The ports timed against the
# forwarded TX_CLK stay negative until the tree gives that clock its
# latency, and the pass gives up on them without harm.
repair_timing -setup -repair_tns 100 -skip_last_gasp -match_cell_footprint
