# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern $power_pins -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern $ground_pins -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

# MACRO GRID
# The core M5 straps cross the macros, whose obstruction ends at M4, and drop
# onto their M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# GRID CHECKS
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    stage_fail "power grid of $net: $result"
  }
}

# BUMP SOURCES
# Each micro-bump of the array lands on every M7 strap of its own rail under
# its pad, so each strap under a pad becomes one feed point at the bump's row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      lappend straps($net) [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}
set sources(VDD) {}
set sources(VSS) {}
set die [$block getDieArea]
set columns [expr {int(([$die xMax] / double($dbu) - [lindex $bump_offset 0]) / $bump_pitch) + 1}]
set rows [expr {int(([$die yMax] / double($dbu) - [lindex $bump_offset 1]) / $bump_pitch) + 1}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set bump_x [expr {[lindex $bump_offset 0] + $column * $bump_pitch}]
    set bump_y [expr {[lindex $bump_offset 1] + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap $straps($net) {
      lassign $strap x y_low y_high
      if {abs($x - $bump_x) <= $bump_pad / 2.0 && $bump_y >= $y_low && $bump_y <= $y_high} {
        lappend sources($net) [list $x $bump_y]
      }
    }
  }
}

set channel [open [file join $results_dir bump_sources.toml] w]
foreach net {VDD VSS} {
  if {[llength $sources($net)] == 0} {
    stage_fail "no bump lands on an M7 strap of $net"
  }
  set points [lmap point $sources($net) {format {["M7", %.3f, %.3f]} {*}$point}]
  puts $channel "sources.$net = \[[join $points {, }]\]"
  set vsrc [open [file join $results_dir bump_sources_$net.csv] w]
  foreach point $sources($net) {
    puts $vsrc [format "%.3f,%.3f,%.3f,%s" {*}$point $m7_width [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
  }
  close $vsrc
  puts "bump feed points on $net: [llength $sources($net)]"
}
close $channel
