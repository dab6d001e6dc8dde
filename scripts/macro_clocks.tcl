# Register-file clocks of a layout database, one corner a session: at each
# macro clock pin the arrival, slew and the cell that drives it, then each
# macro's worst slacks, and the setup and hold slack of every clock gate's
# enable on the macro branches.
# Environment: MACRO_STAGE (database under RESULTS_DIR), MACRO_SPEF (empty:
# placement estimates), and the flow's own variables.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

if {![info exists ::env(MACRO_STAGE)] || $::env(MACRO_STAGE) eq ""} {
  stage_fail "macro_clocks: MACRO_STAGE is not set"
}
if {[llength $::corners] != 1} {
  stage_fail "macro_clocks: the session must hold one corner, it holds $::corners"
}
set ::clock_tree_built 1
load_stage $::env(MACRO_STAGE)
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
  read_spef $::env(MACRO_SPEF)
} else {
  estimate_parasitics -placement
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    stage_fail "macro_clocks: no $property at [get_full_name $pin]"
  }
  return $value
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CLOCK PINS
set macros [macro_insts]
if {[llength $macros] == 0} {
  stage_fail "macro_clocks: no macro"
}
puts [format "macro_clocks: %-44s %-4s %8s %8s %s" "pin, corner $::corners" "" arrival slew driver]
set gates {}
foreach inst $macros {
  foreach name {rclk wclk} {
    set pin [get_pins [$inst getName]/$name]
    set driver [net_driver_inst [[$inst findITerm $name] getNet]]
    set feed [[$driver findITerm A] getNet]
    set gate [net_driver_inst $feed]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && [lsearch -exact $gates $gate] < 0} {
      lappend gates $gate
    }
    puts [format "macro_clocks: %-44s %-4s %8.1f %8.1f %s" [$inst getName] $name \
            [number $pin arrival_max_rise] [number $pin slew_max_rise] [[$driver getMaster] getName]]
  }
}

# MACRO SLACKS
foreach inst $macros {
  set name [$inst getName]
  set in_setup {}
  set in_hold {}
  set out_setup {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$mterm getName] in {rclk wclk}} continue
    set pin [get_pins $name/[$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      if {![string is double -strict [get_property $pin slack_max]]} continue
      lappend in_setup [number $pin slack_max]
      lappend in_hold [number $pin slack_min]
    } else {
      lappend out_setup [number $pin slack_max]
    }
  }
  puts [format "macro_slacks: %-44s in setup %7.1f in hold %7.1f out setup %7.1f" $name \
          [tcl::mathfunc::min {*}$in_setup] [tcl::mathfunc::min {*}$in_hold] [tcl::mathfunc::min {*}$out_setup]]
}

# GATE ENABLES
foreach gate $gates {
  set name [$gate getName]
  set enable [get_pins $name/ENA]
  puts [format "gate_enable: %-56s clock %7.1f setup %7.1f hold %7.1f" $name \
          [number [get_pins $name/CLK] arrival_max_rise] [number $enable slack_max] [number $enable slack_min]]
}
