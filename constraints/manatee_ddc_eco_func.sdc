# BASE CONSTRAINTS
# The ECO revision keeps every function-mode constraint of the base revision,
# so it reads that file rather than a copy of it.
source [file join [file dirname [info script]] manatee_ddc_func.sdc]

# STREAM PORT
# The stream pins stand on the north edge in this revision, and the chip
# takes 591 ps (65% of the period) of each transfer outside the block. A
# second set_input_delay or set_output_delay on the same port, clock and edge
# replaces the first, so only the late budgets change; the early ones stay 0.
set_input_delay {*}$sample_outside -max 591 $stream_inputs
set_output_delay {*}$sample_outside -max 591 $stream_outputs
