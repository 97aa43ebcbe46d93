# PARTITION INSTANCES
# The partitions are black boxes. Their parameter values would be written
# into the netlist, which the timing and layout tools can't read.
set partitions [tee -q -s result.string dump t:afft_coset]
set names [regexp -all -inline -line {^\s*parameter\s+(?:signed\s+|real\s+)?\\(\S+)} $partitions]
foreach {line name} $names {
  setparam -unset $name t:afft_coset
}

# BROADCAST LANES
# Each side of the spine has its own valid and first registers. Synthesis
# would merge the equal pairs into one flop that drives both lanes.
setattr -set keep 1 {afft_broadcast*/t:$dff}

# CREDIT RETURN
# Every partition has its own credit register. The four pulses are equal,
# because the FIFOs are read together, and would be merged into one flop that
# drives all four partitions.
setattr -set keep 1 {afft_stream_out*/*credit_q} {afft_stream_out*/t:$dff} %i
