# BASE CONSTRAINTS
# The ECO revision keeps every function-mode constraint of the base revision,
# so it reads that file rather than a copy of it.
source [file join [file dirname [info script]] manatee_ddc_func.sdc]

# STREAM PORT
# The stream pins stand on the north edge in this revision, and the chip
# takes 591 ps (65% of the period) of each transfer outside the block. A
# second set_input_delay or set_output_delay on the same port, clock and edge
# replaces the first, so only the late budgets change; the early ones stay 0.
#
# A layout session may set ::stream_port_margin to a number of ps that it
# adds to the late budgets, so that its repair leaves that much setup slack
# on the stream port's paths. The place and route timer takes the capture
# clock late on a setup path and sign-off takes it early; a port path shares
# only the clock root with the register that its budget counts from, so on
# these paths the layout read up to 23.5 ps better than sign-off (clean5).
# Sign-off and the hand-off views read this file without it: 591 ps.
set stream_margin 0
if {[info exists ::stream_port_margin]} {
    set stream_margin $::stream_port_margin
}
set_input_delay {*}$sample_outside -max [expr {591 + $stream_margin}] $stream_inputs
set_output_delay {*}$sample_outside -max [expr {591 + $stream_margin}] $stream_outputs
