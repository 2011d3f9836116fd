# The ECO revision's own targets. This file comes before the locked limits,
# so that its stream port entry binds first.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.591]
output_ns = [0.0, 0.591]
