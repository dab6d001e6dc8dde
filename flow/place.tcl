source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# RING BAND
# The ring's nets cross the block along the north edge on M4 and M6. Cells
# under that crossing are held to part density, or the tracker's compare
# logic gathers there and overflows the same tracks. The ends stay free for
# the two stages at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {$core_margin + $core_height}]
set band [odb::dbBlockage_create $block \
  [expr {round(($core_margin + $ring_band_ends) * $dbu)}] \
  [expr {round(($band_top - $ring_band_height) * $dbu)}] \
  [expr {round(($core_margin + $core_width - $ring_band_ends) * $dbu)}] \
  [expr {round($band_top * $dbu)}]]
$band setMaxDensity $ring_band_density

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_place_gp 0
