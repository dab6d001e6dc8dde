set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $::env(STACK_DIR) asap7_tech_m7.lef]
foreach flavour {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef fakeregfile_128x64.lef]
read_def $::env(PICTURE_DEF)

# CHANGE
# The nets that the ECO changed, and its spare cells; the tie nets of the
# spare groups are left out.
set channel [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {[string match spare_*_lo $name]} continue
  select -type Net -name $name -highlight 2
}
close $channel
set channel [open $::env(PICTURE_CELLS)]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  select -type Inst -name [lindex [split $line ,] 0] -highlight 0
}
close $channel

# PICTURE
# The change's corner of the die, with every other net hidden
save_image -area {0 50 160 124} -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
