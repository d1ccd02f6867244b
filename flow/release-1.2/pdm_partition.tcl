# Partition settings, release 1.2

# Split each channel's hold budget between its two ends
set ::env(CHANNEL_INPUT_HOLD_PS) 15
set ::env(CHANNEL_OUTPUT_HOLD_PS) 30

# Close the routed stages on the sign-off extraction
set signoff_extraction 1

# Estimate wires from global route on with values per layer fitted to the
# sign-off extraction, in kohm and fF per um (the run record of release
# 1.2's extraction gives the fit and the agreement)
set signoff_layer_rc {
  M2 {0.0297125 0.1218}
  M3 {0.031287 0.1405}
  M4 {0.0180365 0.1522}
  M5 {0.0189934 0.1448}
  M6 {0.0118795 0.1444}
}

# Drive the clock tree's leaves one size down. The clock is two thirds of the
# partition's power, and the smaller leaves keep the clock-pin slew at TT
# under the limit of 60 ps.
set clock_leaf_sizes {BUFx12f BUFx8 BUFx12 BUFx8}

# Stitch the scan chains again by clock leaf once the tree stands
set restitch_by_leaf 1

# Give setup slack beyond the margin back as power
set recover_power 1
set recover_setup_margin 10
