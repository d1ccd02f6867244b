# Top settings, release 1.2

# Split each channel's hold budget between its two ends
set ::env(CHANNEL_INPUT_HOLD_PS) 15
set ::env(CHANNEL_OUTPUT_HOLD_PS) 30

# Close the routed stages on the sign-off extraction. Hold then aims for
# 10 ps everywhere, and only ends that miss get buffers.
set signoff_extraction 1
set hold_padding 0
set eco_hold_margin 10
set eco_setup_margin 10

# Estimate wires from global route on with values per layer fitted to the
# sign-off extraction, in kohm and fF per um (the run record of release
# 1.2's extraction gives the fit and the agreement)
set signoff_layer_rc {
  M2 {0.0297125 0.1565}
  M3 {0.031287 0.1545}
  M4 {0.0180365 0.1428}
  M5 {0.0189934 0.1569}
  M6 {0.0118795 0.1496}
  M7 {0.0125095 0.1523}
}

# Give SLVT cells with 30 ps of setup slack or more their LVT twins on the
# routed design. Synthesis chose most of the top's SLVT cells, and the hold
# cells that release 1.2 leaves out made their share larger than release
# 1.0's.
set slvt_slack_floor 30

# Give setup slack beyond the margin back as power
set recover_power 1
set recover_setup_margin 10
