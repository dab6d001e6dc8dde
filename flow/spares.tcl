# SPARE CELLS
# Groups of spare cells on a regular grid over the core, so that a later
# change to this layout can be made in metal only. Each group holds the
# gates of spare_group_gates with every input on one tie-low cell, held out
# of repair, and spare_group_flops scan flops clocked by uclk with D on the
# same tie cell and SE on scan_en. The flops are added after global
# placement and before the scan chains are stitched and the tree is built,
# so that they join a chain and the tree like any other register. A grid
# point that falls on a register file or its halo is left out.
#
# Settings: spare_columns, spare_rows (the grid; 0 adds none),
# spare_group_gates, spare_group_flops, spare_tie (masters), spare_report.
if {![info exists spare_columns] || $spare_columns == 0 || $spare_rows == 0} {
  puts "spare cells: none"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set uclk_net [$block findNet uclk]
set scan_enable [$block findNet scan_en]
if {$uclk_net eq "NULL" || $scan_enable eq "NULL"} {
  stage_fail "spare cells: no uclk or scan_en net"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stage_fail "spare cells: no master $name"
  }
  return $master
}

# Register files and their halos, in database units.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set column_pitch [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set row_pitch [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set report [open $spare_report w]
puts $report "group,x_um,y_um,cells"
set groups 0
set cells 0
set flops 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $row_pitch)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {[in_keepout $x $y]} {
      continue
    }
    set prefix [format "spare_%d_%d" $column $row]
    set tie [odb::dbInst_create $block [spare_master $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set names {}
    set index 0
    foreach master_name $spare_group_gates {
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_g$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend members $inst
      lappend names [lindex [split $master_name _] 0]
      incr index
    }
    for {set flop 0} {$flop < $spare_group_flops} {incr flop} {
      set inst [odb::dbInst_create $block [spare_master $spare_flop] ${prefix}_f$flop]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $uclk_net
      [$inst findITerm SE] connect $scan_enable
      lappend members $inst
      lappend names [lindex [split $spare_flop _] 0]
      incr flops
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    # The group stands in a short row from the grid point; detailed
    # placement legalises it among the placed cells.
    set offset 0
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth] + $site_width}]
    }
    puts $report [format "%s,%.3f,%.3f,%s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [join [concat [lindex [split $spare_tie _] 0] $names] " "]]
    incr groups
    incr cells [llength $members]
  }
}
close $report
global_connect
puts "spare cells: $groups groups, $cells cells ($flops scan flops), listed in $spare_report"
