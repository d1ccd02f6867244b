# Layout picture

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram7_128x64.lef]
if {[info exists ::env(PNR_PARTITION_LEF)]} {
  read_lef $::env(PNR_PARTITION_LEF)
}
read_def $::env(PNR_DEF)

set resolution [expr {[info exists ::env(PNR_PICTURE_RESOLUTION)] ? $::env(PNR_PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(PNR_PICTURE)
puts "picture: wrote $::env(PNR_PICTURE)"
