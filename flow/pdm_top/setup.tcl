# Top settings

source [file join $flow_dir lib row.tcl]

# Floorplan. The die is pinned for the chip's floorplan: exactly 4:1 around
# six partitions of the pinned outline, with each partition at a multiple of
# the M5 pitch so that its north pins meet the top's tracks.
set die_outline {741.960 185.490}
set site asap7sc7p5t
set partition_master pdm_partition
set partition_halo 0.54
set top_margin $row_height

# Pins
set edge_pin_layers {M4 M6}
set south_north_pin_layers {M3 M5 M7}
set pin_length 0.3
set pin_corner_keepout 1.08
set west_margin_ports {core_clk core_rst_n scan_en scan_mode}
set west_ports {reg_clk reg_rst_n csr_* scan_in*}
set east_ports {scan_out*}
set south_west_ports {chn_valid chn_data*}
set north_east_ports {dmp_valid* dmp_data*}

# The data pins go bit by bit, the twelve symbols of one bit side by side,
# as on the partitions' edges
set interleaved_ports {chn_data dmp_data}
set symbol_width [package_constant SYM_W]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: rails on M1 and M2, straps on M7, M8 and M9
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 2.16}
set m8_strap {width 1.6 spacing 1.0 pitch 5.4 offset 2.7}
set m9_strap {width 1.6 spacing 1.0 pitch 5.4 offset 2.7}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, in the units of the platform's other layers.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Bumps: square pads on a checkerboard, so that each rail's bumps stand
# 30.5 um apart on the diagonal
set bump_pitch 21.6
set bump_size 10.8
set bump_edge 10.8

# Placement. Port buffers match the driving cell that the constraints assume.
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set routing_adjustment 0.25

# Scan
set scan_chains [package_constant SCAN_CHAINS]
set scan_enable scan_en
set case_ports {scan_en scan_mode}
set scan_near_clock core_clk
set synchronizer_pattern {*sync*}
set scan_column_width 4.32

# Hold repair. The clock and route stages pad ends that meet the margin. The
# ECO aims for 20 ps, because at FF sign-off read the top's port paths 11 to
# 16 ps worse than the flow's extraction did: sign-off takes each corner's own
# register nearest the mean clock arrival as the ports' reference, where the
# flow takes one register for both corners (2.5 ps), and its extraction reads
# the west branch of the trunk 11 ps later.
set hold_margin 5
set hold_padding 1
set eco_hold_margin 20
set eco_setup_margin 20

# Closure and power settings that release 1.2 turns on
set signoff_extraction 0
set tree_cell_pattern *
set signoff_layer_rc {}
set recover_power 0
read_release_settings
