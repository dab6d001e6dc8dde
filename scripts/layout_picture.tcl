set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# VIEWS
read_lef [file join $::env(STACK_DIR) asap7_tech_m7.lef]
foreach flavour {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $def_file

# PICTURE
# Supply nets hidden, so that cells and the macro row show
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $png_file
