# Variation and board, shared by every mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
# Every input pin sees a 1 ns edge from the board, and every output pad
# drives the 10 pF board load.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
