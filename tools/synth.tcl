# Synthesis of one level

# read the words of the command line
set options [dict create threads 8 vt {LVT RVT SLVT} effort medium clock_gating 0 blackbox {}]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set options $key $value
}
foreach key {level out sources cells} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set level [dict get $options level]
set out [dict get $options out]
puts "synth: $level into $out, [dict get $options threads] threads, Vt [dict get $options vt]"
set_thread_count [dict get $options threads]

# read the SS Liberty, first Vt first, the SRAM last
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt [dict get $options vt] {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found '$found'" }
        lappend libraries [lindex $found 0]
    }
}
if {$level eq "pdm_partition"} {
    lappend libraries $lib_dir/fakeram7_128x64.lib
}
foreach library $libraries { puts "synth: Liberty $library" }
read_liberty $libraries

# bar the cells off the approved list
set cells_dir [dict get $options cells]
set channel [open $cells_dir/dont_use.txt]
set barred [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $barred] < 1} { error "synth.tcl: $cells_dir/dont_use.txt is empty" }

# Flip-flops without a scan twin, scan flops and latches are barred as well: the scan swap
# after the floorplan needs a DFFHQN cell for every register, and a latch cannot be scanned.
lappend barred {DFFHQx4_*} {DFFLQx4_*} {DFFASRHQN*} {SDF*} {DHL*} {DLL*}
set_dont_use -quiet $barred
puts "synth: [llength $barred] cells and patterns barred"

# read the sources
set channel [open [dict get $options sources]]
set sources [split [string trim [read $channel]] "\n"]
close $channel
foreach source $sources { puts "synth: source $source" }
set rtl_options [list -top $level]
foreach box [dict get $options blackbox] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $sources

# Registers keep their names and are neither joined nor dropped as constants, so that the
# register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# infer clock gates beside those of the RTL when asked
if {[dict get $options clock_gating]} {
    set_clock_gating -cells ICGx2_ASAP7_75t_R
}

# functional constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so ports and registers
# share one clock edge here. Without a latency the ports would count from the clock pin.
set_clock_latency 0 [all_clocks]

# Sign-off times every path with a 5% late derate, which the estimate otherwise leaves out.
set_layout_estimate -figures {derate 0.05}

# build
file mkdir $out
synthesize -effort [dict get $options effort] -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 10 > $out/timing.rpt
report_estimate > $out/estimate.rpt
report_self_check > $out/self_check.rpt
report_results
puts "synth: worst slack [worst_slack -max] ps"
