source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Release 1.1 on the routed database of release 1.0: a RdShared or RdOwn
# that reads an invalid directory code on its first resolution takes the
# Err row. In the resolver's R1 stage that is
#   r2_err         <= d_err | extra
#   r2_write_claim <= claim & ~extra,  extra = r1_initial & d_bad & ~l_op[1]
# and r1_initial & d_bad and l_op[1] are already the next states of r2_bad
# and r2_op[1], so the patch taps those two D nets and adds four cells.
# WbOtoI with an invalid code already errs and WbMtoI is unchanged, which
# is why ~l_op[1] selects the two reads.

# START DATABASE
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_parasitics_model
set_derates
set_cell_limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set start [report_slack_summary [file join $results_dir 9_eco_start_timing.rpt]]

# REGISTERS OF THE CHANGE
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps a bus bit's brackets escaped
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "[llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    stage_fail "[$inst getName]/D is on no net"
  }
  return $net
}

set err_reg   [find_register {u_dir_resolver.r2_err$*}]
set claim_reg [find_register {u_dir_resolver.r2_write_claim$*}]
set bad_reg   [find_register {u_dir_resolver.r2_bad$*}]
set op_reg    [find_register {u_dir_resolver.r2_op\[1\]$*}]

set err_old   [data_net $err_reg]
set claim_old [data_net $claim_reg]
set bad_next  [data_net $bad_reg]
set op_next   [data_net $op_reg]
foreach net [list $err_old $claim_old $bad_next $op_next] {
  puts "ECO: tapped net [$net getName], [llength [$net getITerms]] pins"
}

# Pins of every signal net before the edit, to find the nets to reroute.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  return [lsort $pins]
}

array set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set before([$net getName]) [net_pins $net]
}
set start_insts [$block getInsts]
set start_count [llength $start_insts]

# NETLIST EDIT
global_route -start_incremental

proc add_cell {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    stage_fail "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if {$inst eq "NULL"} {
    stage_fail "cannot make $name"
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    stage_fail "cannot make net $name"
  }
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set flavour R                                ;# the rows' most common fill
set read_op  [add_cell eco_dir_read_op  INVx1_ASAP7_75t_$flavour]
set bad_read [add_cell eco_dir_bad_read NAND2x1_ASAP7_75t_$flavour]
set err_next [add_cell eco_dir_err      AO21x1_ASAP7_75t_$flavour]
set claim    [add_cell eco_dir_claim    AND2x2_ASAP7_75t_$flavour]

set read_op_net  [add_net eco_dir_read_op_net]
set bad_read_net [add_net eco_dir_bad_read_net]
set err_net      [add_net eco_dir_err_net]
set claim_net    [add_net eco_dir_claim_net]

hook $read_op  A  $op_next
hook $read_op  Y  $read_op_net
hook $bad_read A  $bad_next
hook $bad_read B  $read_op_net
hook $bad_read Y  $bad_read_net
hook $err_next A1 $bad_next
hook $err_next A2 $read_op_net
hook $err_next B  $err_old
hook $err_next Y  $err_net
hook $claim    A  $claim_old
hook $claim    B  $bad_read_net
hook $claim    Y  $claim_net
hook $err_reg   D $err_net
hook $claim_reg D $claim_net
set new_cells [list $read_op $bad_read $err_next $claim]

# PLACEMENT IN FREE SITES
# The rows are filled, so a new cell takes the place of the fill cells under
# it, in a run of fill of its own flavour next to its target, and fill of
# that flavour closes the gap at its tail. No other cell moves.
proc fill_runs {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    set end -1
    set run_start -1
    set run_tag ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x width inst
      set tag [lindex [split [[$inst getMaster] getName] _] end]
      if {$x != $end || $tag ne $run_tag} {
        if {[llength $run] > 0} {
          lappend runs [list $y $run_start $end $run_tag $run]
        }
        set run {}
        set run_start $x
        set run_tag $tag
      }
      lappend run $inst
      set end [expr {$x + $width}]
      set run_tag $tag
    }
    if {[llength $run] > 0} {
      lappend runs [list $y $run_start $end $run_tag $run]
    }
  }
  return $runs
}

set runs [fill_runs]
puts "ECO: [llength $runs] runs of fill"
set fill_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
set site_width [$fill_master getWidth]
set filled 0
set removed_fill {}

foreach cell $new_cells {
  # target: the mean of the other cells on its nets
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[lsearch -exact $new_cells $inst] >= 0} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$cell getMaster] getWidth]

  # the cell starts where a fill cell starts, so only its tail needs new fill
  set best {}
  set best_distance 1e18
  foreach run $runs {
    lassign $run y x0 x1 tag insts
    if {$tag ne $flavour || $x1 - $x0 < $width} continue
    foreach inst $insts {
      set x [lindex [$inst getLocation] 0]
      if {$x + $width > $x1} break
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $x $run]
      }
    }
  }
  if {$best eq {}} {
    stage_fail "no run of fill holds [$cell getName]"
  }
  lassign $best y x run
  lassign $run - x0 x1 tag insts

  set orient [[lindex $insts 0] getOrient]
  set covered_end $x
  foreach inst $insts {
    set fill_x [lindex [$inst getLocation] 0]
    if {$fill_x >= $x && $fill_x < $x + $width} {
      set covered_end [expr {$fill_x + [[$inst getMaster] getWidth]}]
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  for {set at [expr {$x + $width}]} {$at < $covered_end} {incr at $site_width} {
    set fill [odb::dbInst_create $block $fill_master eco_fill_[incr filled]]
    $fill setOrient $orient
    $fill setLocation $at $y
    $fill setPlacementStatus PLACED
  }
  puts [format "ECO: %s at (%.3f, %.3f) um, %.2f um from its pins' mean" [$cell getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]

  # the run is used up
  set runs [lsearch -all -inline -not -exact $runs $run]
}
puts "ECO: [llength $removed_fill] fill cells taken out, $filled put back"
global_connect
check_supplies
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is not legal after the ECO: $result"
}

# WIRES OF TOUCHED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "ECO: nets with new or moved pins: [llength $changed] ([join $changed {, }])"
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $results_dir 9_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iter -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
global_connect
check_supplies

# OUTPUTS BEFORE EXTRACTION
save_stage 9_eco
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]

# TIMING AFTER THE ECO
load_extracted_parasitics [file join $results_dir 9_eco.spef]
set end [report_slack_summary [file join $results_dir 9_eco_timing.rpt]]
set report [file join $results_dir 9_eco_summary.rpt]
set channel [open $report w]
puts $channel [format "setup %.1f ps before, %.1f ps after" [dict get $start setup] [dict get $end setup]]
puts $channel [format "hold %.1f ps before, %.1f ps after" [dict get $start hold] [dict get $end hold]]
puts $channel "cells added: [llength $new_cells] logic, $filled fill"
puts $channel "fill cells removed: [llength $removed_fill]"
puts $channel "nets with new or moved pins: [llength $changed]"
puts $channel "router violations: $violations"
foreach reg [list $err_reg $claim_reg] {
  set pin [get_pins -quiet [$reg getName]/D]
  if {[llength $pin] != 1} {
    stage_fail "no timing pin for [$reg getName]/D"
  }
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  # in the libraries' unit, ps
  puts $channel [format "%s/D: setup %.1f ps, hold %.1f ps" [$reg getName] $setup_slack $hold_slack]
}
close $channel
report_design_area
if {$violations > 0} {
  stage_fail "the ECO leaves $violations router violations, see $drc_report"
}
if {[dict get $end setup] < 0 || [dict get $end hold] < 0} {
  stage_fail "the ECO leaves negative slack, see [file join $results_dir 9_eco_timing.rpt]"
}
