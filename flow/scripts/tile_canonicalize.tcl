# BROADCAST LANES
# Each side of the spine has its own valid and first registers. Synthesis
# would merge the equal pairs into one flop that drives both lanes.
setattr -set keep 1 {afft_broadcast*/t:$dff}

# CREDIT RETURN
# Every partition has its own credit register. The four pulses are equal,
# because the FIFOs are read together, and would be merged into one flop that
# drives all four partitions.
setattr -set keep 1 {afft_stream_out*/*credit_q} {afft_stream_out*/t:$dff} %i
