# Utilization and clock arrival at the registers on port paths, for one corner.

# INPUTS
proc fail {message} {
  puts stderr "port-registers: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set def_file   [setting PORT_DEF ""]
set corner     [setting PORT_CORNER slow]
set sdc_file   [setting PORT_SDC constraints/home_agent.sdc]
set mode       [setting PORT_MODE func]
set report     [setting PORT_REPORT build/checks/port_registers/$corner.rpt]
set skipped    [setting PORT_SKIP "uclk rclk scan_en"]
set stack_dir  [setting STACK_DIR build/stack]
set platform   [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# A SPEF path may hold %c for the corner's name. "estimate" takes placement
# parasitics instead, for a database that has no routing yet.
set spef_file [string map [list %c $corner] [setting PORT_SPEF ""]]

set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend liberty [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date$suffix]
  }
}
set macros fakeregfile_128x64
if {[info exists ::env(PORT_MACROS)] && $::env(PORT_MACROS) ne ""} {
  set macros $::env(PORT_MACROS)
}
foreach master $macros {
  lappend liberty [file join $platform lib NLDM $master.lib]
}
set lefs [list [file join $stack_dir asap7_tech_m7.lef]]
foreach vt {L R SL} {
  lappend lefs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macros {
  lappend lefs [file join $platform lef $master.lef]
}

set needed [concat $lefs $liberty [list $def_file $sdc_file]]
if {$spef_file ne "estimate"} {
  lappend needed $spef_file
} else {
  lappend needed [file join $stack_dir setRC.tcl]
}
foreach file $needed {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# DESIGN
foreach file $lefs {
  read_lef $file
}
foreach file $liberty {
  read_liberty $file
}
read_def $def_file

# The SDC is read before the clocks are propagated, so that its port budgets
# skip the arrival search, which these figures do not need.
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file eq "estimate"} {
  source [file join $stack_dir setRC.tcl]
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0} {
  fail "no core area in $def_file"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# PORT REGISTERS
# Registers whose D is reached from an input through logic only, and
# registers whose output reaches an output port through logic only.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set register_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] [list [get_name $clock] $pin]
  }
}

set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $register_pins [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] in 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $register_pins [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] out 1
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register on a port path"
}

# ARRIVALS
# Late arrival of the rising edge at each clock pin, in the SDC's time unit.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set lines {}
lappend lines "corner $corner, mode $mode, parasitics $spef_file"
lappend lines [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
lappend lines ""
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" \
  clock registers mean_ps port_regs port_min port_max port_skew spread_ps 5%_period 30_ps "in/out"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set all {}
  set port {}
  set inward 0
  set outward 0
  dict for {cell entry} $register_pins {
    lassign $entry clock_name pin
    if {$clock_name ne $name} continue
    set time [arrival $pin]
    lappend all $time
    if {[dict exists $port_registers $cell]} {
      lappend port $time
      incr inward [dict exists $port_registers $cell in]
      incr outward [dict exists $port_registers $cell out]
    }
  }
  if {[llength $all] == 0 || [llength $port] == 0} {
    fail "clock $name has [llength $all] registers, [llength $port] on port paths"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$port]
  set high [tcl::mathfunc::max {*}$port]
  set spread [expr {max($high - $mean, $mean - $low)}]
  lappend lines [format "%-6s %9d %9.1f %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9s" \
    $name [llength $all] $mean [llength $port] $low $high [expr {$high - $low}] $spread \
    [expr {0.05 * $period}] 30.0 "$inward/$outward"]
}

lappend lines ""
lappend lines "mean_ps is the insertion delay averaged over every register of the clock, and"
lappend lines "spread_ps the largest distance of a port register from that mean."

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "port-registers: report in $report"
