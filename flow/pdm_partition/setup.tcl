# Partition settings

source [file join $flow_dir lib row.tcl]

# Floorplan. The outline is pinned for the chip's floorplan; the floorplan
# document derives it from the frozen netlist and each stage's added area.
set pinned_outline {110.376 177.93}
set target_utilization 0.62

# Port, repair and scan-enable buffers add about 3.5% to the cell area between the
# floorplan and the placed design.
set placement_growth 1.035
set site asap7sc7p5t
set memory_master fakeram7_128x64

# The memories' pin edges get the wider halo, for pin access and hold buffers.
set memory_halo_pin_side 2.16
set memory_halo_north 1.08
set memory_grid_halo 0.27

# Pins
set edge_pin_layers {M4 M6}
set north_pin_layer M5
set pin_length 0.3
set pin_corner_keepout 1.08
set north_pin_spacing 1.008

# Pairs of west and east ports that meet across a channel, north to south.
# A dash marks an east port without a west partner.
set pin_pair_prefixes {
  bus_west_in_valid  bus_east_out_valid
  bus_west_in_start  bus_east_out_start
  bus_west_in_commit bus_east_out_commit
  -                  bus_east_out_ovalid
  -                  bus_east_out_ocommit
  scan_in            scan_out
  cfg_west_in        cfg_east_out
  rsp_west_out       rsp_east_in
  mtx_west_in        mtx_east_out
  mtx_west_out       mtx_east_in
  bus_west_in_data   bus_east_out_data
}

# The scan pairs are spread evenly over the edge, one to each chain's band
# of flops, so that every chain starts and ends beside its own flops.
set spread_prefix scan_in

# The through-bus pins go bit by bit, the twelve slots of one symbol bit
# side by side, so that each slot select reaches over a few microns only.
set interleaved_prefix bus_west_in_data
set symbol_width [package_constant SYM_W]
set north_ports {core_rst_n scan_en scan_mode part_index*}
set clock_port core_clk

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid (M1 and M2 rails, M5 and M6 straps, supply pins on M6)
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4}
set strap_edge_clearance 0.5
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set memory_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}

# Placement. Port buffers match the driving cell that the constraints assume.
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
set routing_adjustment 0.25

# Hold repair aims for 10 ps at the ends that miss it and pads no others.
# Padding took two thirds of the hold buffers, 0.7 points of utilization.
set hold_padding 0

# Scan
set scan_chains [package_constant SCAN_CHAINS]
set scan_enable scan_en
set case_ports {scan_en scan_mode}
set synchronizer_pattern {*sync*}
set scan_column_width 4.32

# Closure and power settings that release 1.2 turns on
set signoff_extraction 0
set tree_cell_pattern *
set clock_leaf_sizes {}
set signoff_layer_rc {}
set restitch_by_leaf 0
set recover_power 0
read_release_settings
