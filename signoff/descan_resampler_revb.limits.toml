# Descan resampler slice, revision B: stream budgets of the ECO

# Included ahead of revision A's locked limits, so that these entries bind first for the stream
# ports. Every other limit is revision A's.

# Input stream: data in at 52% of the period, ready out unchanged
[[timing.port]]
name = ["s_axis_*"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.296]

# Output stream: data out at 50% of the period, ready in unchanged
[[timing.port]]
name = ["m_axis_*"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.370]
