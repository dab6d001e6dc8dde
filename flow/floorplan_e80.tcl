source [file join [file dirname [info script]] setup.tcl]

load_netlist
check_constraints

# OUTLINE AND ROWS
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_urx   [expr {$core_margin + $core_width}]
set core_ury   [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]
source [file join $stack_dir make_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY DATA FLOW
# Each macro is traced forward from its read data and back from its write
# data to the nearest ports. The bus it meets tells the buffer, and the bit
# numbers tell its 64-bit slice. The read-return buffer's two banks meet the
# same buses; the smaller master holds the second bank.
proc nearest_port_bits {inst pin_pattern forward} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  array set seen {}
  for {set level 0} {$level < 12 && [llength $frontier] > 0} {incr level} {
    set reached {}
    set next {}
    foreach net $frontier {
      if {[info exists seen($net)]} continue
      set seen($net) 1
      foreach bterm [$net getBTerms] {
        lappend reached [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        set input [$iterm isInputSignal]
        if {$forward != $input} continue
        foreach step [$other getITerms] {
          if {[$step getNet] eq "NULL" || [[$step getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
          if {($forward && [$step isOutputSignal]) || (!$forward && [$step isInputSignal])} {
            lappend next [$step getNet]
          }
        }
      }
    }
    if {[llength $reached] > 0} {
      return $reached
    }
    set frontier $next
  }
  return {}
}

proc bus_bits {names bus} {
  set bits {}
  foreach name $names {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits $bit
    }
  }
  return $bits
}

set buffer_ports {
  wd {mc_wdat_data fab_wdat_data}
  rr {fab_rdat_data mc_rdat_data}
}
set bank_masters [list [lindex $macro_masters 0] [lindex $macro_masters 1]]
set groups {}
foreach inst [macro_insts] {
  set outputs [nearest_port_bits $inst rdata_out* 1]
  set inputs [nearest_port_bits $inst wdata_in* 0]
  set votes {}
  foreach buffer {wd rr} {
    lassign [dict get $buffer_ports $buffer] out_bus in_bus
    set bits [concat [bus_bits $outputs $out_bus] [bus_bits $inputs $in_bus]]
    dict set votes $buffer $bits
  }
  set buffer [expr {[llength [dict get $votes wd]] > [llength [dict get $votes rr]] ? "wd" : "rr"}]
  set bits [lsort -integer [dict get $votes $buffer]]
  if {[llength $bits] == 0} {
    stage_fail "macro [$inst getName] reaches no data port"
  }
  set slice [expr {[lindex $bits [expr {[llength $bits] / 2}]] / 64}]
  set bank [lsearch -exact $bank_masters [[$inst getMaster] getName]]
  dict lappend groups $buffer:$bank [list $slice $inst]
}

# West to east: the write-data buffer in slice order, then the read-return
# buffer with both banks of a slice in one pair. A slice's read data from
# both banks meets in one mux and its write data goes to both, all within
# the pair's channel. Neighbouring pairs stand mirrored, so that the first
# bank's two macros of a gate meet back to back: second bank, first bank |
# first bank, second bank.
set sorted {}
foreach group {wd:0 rr:0 rr:1} {
  set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  if {[llength $members] != 4} {
    stage_fail "found [llength $members] macros of group $group by data flow, expected 4"
  }
  dict set sorted $group [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
}
set placed_order [dict get $sorted wd:0]
foreach slice {0 1 2 3} {
  set first [lindex [dict get $sorted rr:0] $slice]
  set second [lindex [dict get $sorted rr:1] $slice]
  lappend placed_order {*}[expr {$slice % 2 == 0 ? [list $second $first] : [list $first $second]}]
}
if {[llength [lsort -unique $placed_order]] != 12 || [llength [macro_insts]] != 12} {
  stage_fail "macros are not split into three groups of four"
}

# MACRO ROW
# Pairs are mirrored (MY, R0) so that the west-edge pins of both macros face
# the common channel between them.
set position 0
foreach inst $placed_order {
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pair [expr {$position / 2}]
  set x [expr {$core_margin + $pair * $pair_pitch}]
  set orientation MY
  if {$position % 2 == 1} {
    set x [expr {$x + $macro_width + $macro_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-55s %-2s at %8.3f %8.3f" [$inst getName] $orientation $x $core_margin]
  incr position
}

# MACRO LEGALITY
set core [$block getCoreArea]
set boxes {}
set position 0
foreach inst $placed_order {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro $name lies outside the core"
  }
  # Signal pins sit on M4 tracks only if the origin is on the 48 nm grid.
  if {([$box yMin] - [$core yMin]) % round(0.048 * $dbu) != 0 || [$box xMin] % round(0.054 * $dbu) != 0} {
    stage_fail "macro $name is off its placement grid"
  }
  set expected [expr {$position % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    stage_fail "macro $name is [$inst getOrient], expected $expected"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      stage_fail "macro $name overlaps another macro"
    }
  }
  lappend boxes $box
  incr position
}
set row_end [expr {[[[lindex $placed_order end] getBBox] xMax] / double($dbu)}]

# ROWS AND TAPS
# Rows in the channels are shorter than the tap step, so every row piece that
# ends up without a tap gets one at its west end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_lib [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_lib} {
    lappend tapped [lindex [$inst getLocation] 1]:[lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach key $tapped {
    lassign [split $key :] y x
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set tap [odb::dbInst_create $block $tap_lib TAP_CHANNEL_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added to short rows: $added"

# PIN SLOTS
# Pins go every second track. Tracks under a supply strap of the pin's layer
# are skipped, so that a pin's wire runs straight into the core.
proc strap_keepouts {layer} {
  if {$layer ni {M5 M6 M7}} {
    return {}
  }
  set name [string tolower $layer]
  set width [set ::${name}_width]
  set pitch [set ::${name}_pitch]
  set offset [set ::${name}_offset]
  if {[info exists ::pin_slot_straps] && [dict exists $::pin_slot_straps $layer]} {
    lassign [dict get $::pin_slot_straps $layer] width pitch offset
  }
  set span [expr {$layer eq "M6" ? $::core_height : $::core_width}]
  set keepouts {}
  set half [expr {$width / 2.0 + 0.064}]
  for {set centre [expr {$::core_margin + $offset}]} {$centre < $::core_margin + $span} {set centre [expr {$centre + $pitch / 2.0}]} {
    lappend keepouts [list [expr {$centre - $half}] [expr {$centre + $half}]]
  }
  return $keepouts
}

proc pin_slots {layers lo hi} {
  set slots {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set coords [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keepouts [strap_keepouts $layer]
    set count 0
    foreach coord $coords {
      set micron [expr {$coord / double($::dbu)}]
      if {$micron < $lo || $micron > $hi} continue
      if {[incr count] % $::pin_spacing_tracks != 0} continue
      set blocked 0
      foreach keepout $keepouts {
        if {$micron >= [lindex $keepout 0] && $micron <= [lindex $keepout 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend slots [list $micron $layer]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

proc place_edge_pins {edge names layers lo hi} {
  set slots [pin_slots $layers $lo $hi]
  set count [llength $names]
  if {$count > [llength $slots]} {
    stage_fail "$edge edge from $lo to $hi um holds [llength $slots] pins on $layers, $count asked"
  }
  set step [expr {[llength $slots] / double($count)}]
  set used {}
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] coord layer
    switch $edge {
      west  { set location [list 0 $coord] }
      east  { set location [list $::die_width $coord] }
      south { set location [list $coord 0] }
      north { set location [list $coord $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend used [list $coord $layer]
    incr index
  }
  return $used
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST AND EAST PINS
set ring_lo [expr {$die_height - $pin_corner_keepout - $ring_band_height}]
set ring_hi [expr {$die_height - $pin_corner_keepout}]
set ring_in [concat ring_in_valid [bus ring_in_data 320]]
set ring_out [concat ring_out_valid [bus ring_out_data 320]]
set ring_slots [pin_slots {M4 M6} $ring_lo $ring_hi]
set step [expr {[llength $ring_slots] / double([llength $ring_in])}]
if {$step < 1.0} {
  stage_fail "ring band holds [llength $ring_slots] pins, 321 asked"
}
# Each ring output sits at the height and on the layer of its input.
for {set index 0} {$index < [llength $ring_in]} {incr index} {
  lassign [lindex $ring_slots [expr {int(($index + 0.5) * $step)}]] coord layer
  place_pin -pin_name [lindex $ring_in $index] -layer $layer -location [list 0 $coord] -force_to_die_boundary
  place_pin -pin_name [lindex $ring_out $index] -layer $layer -location [list $die_width $coord] -force_to_die_boundary
}

set fabric [concat \
  [bus fab_wdat_data 256] [bus fab_rdat_data 256] \
  fab_wdat_valid fab_wdat_ready \
  fab_req_valid [bus fab_req_op 4] [bus fab_req_socket 2] [bus fab_req_agent 8] [bus fab_req_txn 12] \
  [bus fab_req_addr 40] [bus fab_req_cfg_data 32] fab_req_ready_rd fab_req_ready_wb \
  fab_rsp_valid [bus fab_rsp_op 3] [bus fab_rsp_socket 2] [bus fab_rsp_agent 8] [bus fab_rsp_txn 12] \
  [bus fab_rsp_cfg_data 32] fab_rsp_ready \
  fab_rdat_valid [bus fab_rdat_state 2] [bus fab_rdat_socket 2] [bus fab_rdat_agent 8] \
  [bus fab_rdat_txn 12] fab_rdat_beat fab_rdat_ready \
  rrst_n rclk]
place_edge_pins west $fabric {M4 M6} $pin_corner_keepout [expr {$ring_lo - 1.0}]

# SOUTH PINS
# Write data leaves under the write-data buffer and read returns enter under
# the read-return buffer's two banks.
set half_row [expr {$core_margin + 2 * $pair_pitch}]
place_edge_pins south [concat mc_wdat_valid [bus mc_wdat_data 256] mc_wdat_ready] {M5 M7} \
  [expr {$core_margin + 0.5}] [expr {$half_row - 0.5}]
place_edge_pins south [concat mc_rdat_valid [bus mc_rdat_tag 7] mc_rdat_beat [bus mc_rdat_dir 6] \
  [bus mc_rdat_data 256] mc_rdat_ready] {M5 M7} [expr {$half_row + 0.5}] $row_end
set cmd_lo [expr {$row_end + 2.0}]
place_edge_pins south {uclk urst_n} {M5 M7} $cmd_lo [expr {$cmd_lo + 4.0}]
place_edge_pins south [concat mc_cmd_valid mc_cmd_write [bus mc_cmd_addr 40] [bus mc_cmd_tag 7] \
  [bus mc_cmd_dir 6] mc_cmd_ready] {M5 M7} [expr {$cmd_lo + 6.0}] [expr {$die_width - $pin_corner_keepout}]

# NORTH PINS
set north_quarter [expr {$die_width / 4.0}]
place_edge_pins north [concat [bus scan_in 18] scan_en] {M5 M7} $pin_corner_keepout [expr {$north_quarter - 1.0}]
place_edge_pins north [concat snp_req_valid [bus snp_req_op 2] [bus snp_req_socket 2] [bus snp_req_state 2] [bus snp_req_tag 7] \
  [bus snp_req_addr 40] snp_req_ready snp_rsp_valid [bus snp_rsp_op 3] [bus snp_rsp_socket 2] \
  [bus snp_rsp_tag 7] snp_rsp_beat [bus snp_rsp_data 256] snp_rsp_ready] {M5 M7} \
  $north_quarter [expr {3 * $north_quarter}]
place_edge_pins north [bus scan_out 18] {M5 M7} [expr {3 * $north_quarter + 1.0}] [expr {$die_width - $pin_corner_keepout}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stage_fail "ports without a pin: [lrange $unplaced 0 9]"
}

# SCAN FLOPS AND POWER GRID
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

save_stage 2_floorplan
