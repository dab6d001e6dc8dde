# Hold buffers of a layout database, by the endpoint that each one serves.
#
# Runs in the layout tool, one corner a session (the settings override
# names that corner alone), and writes one CSV row a hold buffer:
#   buffer, class, endpoint, slack at the endpoint, the delay of the hold
#   buffers in front of it, and the slack that the endpoint would have
#   without them.
# Environment: HOLD_STAGE (database name under RESULTS_DIR), HOLD_SPEF,
# HOLD_CORNER, HOLD_CSV, and the flow's own variables.
#
# A hold buffer is an instance named hold<N>, the name that hold repair
# gives. Its endpoints are found by walking forward through hold buffers.
# The classes:
#   scan SI            the SI pin of a scan flop (shift mode)
#   scan enable        the SE pin of a scan flop
#   register-file in   an input pin of a register-file macro
#   port-input D       a flop's D pin whose path starts at an input port
#                      through buffers alone (the ring's first stage too)
#   feed-through D     a D pin of the ring feed-through's second stage
#   functional D       any other flop's D pin
#   output port        a block output
#   clock-gate enable  the enable of a clock gate
#   other              anything else (named in the row)

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

foreach name {HOLD_STAGE HOLD_SPEF HOLD_CORNER HOLD_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "hold_classes: $name is not set"
  }
}
if {$::corners ne [list $::env(HOLD_CORNER)]} {
  stage_fail "hold_classes: the session must hold $::env(HOLD_CORNER) alone, it holds $::corners"
}

set ::clock_tree_built 1
load_stage $::env(HOLD_STAGE)
if {![file exists $::env(HOLD_SPEF)]} {
  stage_fail "hold_classes: no parasitics $::env(HOLD_SPEF)"
}
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# Does the net's driver cone reach an input port through buffers and
# inverters alone?
proc from_input_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} { return 0 }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return 0 }
    set in [input_iterm $driver]
    if {$in eq "NULL"} { return 0 }
    set net [$in getNet]
  }
  return 0
}

proc classify {iterm start_net} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master in $::macro_masters} {
    return "register-file in"
  }
  if {[string match ICG* $master]} {
    return "clock-gate enable"
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    switch -- $pin {
      SI { return "scan SI" }
      SE { return "scan enable" }
      D {
        if {[from_input_port $start_net]} {
          return "port-input D"
        }
        if {[string match u_ring_feedthrough.* [$inst getName]]} {
          return "feed-through D"
        }
        return "functional D"
      }
    }
  }
  return "other"
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double -strict $value]} {
    stage_fail "hold_classes: no $property at [get_full_name $pin]"
  }
  return $value
}

set channel [open $::env(HOLD_CSV) w]
puts $channel "buffer,class,endpoint,master,slack_ps,chain_delay_ps,slack_without_ps"
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  # Walk back to the first hold buffer of the run, for the start net.
  set first $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[input_iterm $first] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_hold $driver]} break
    set first $driver
  }
  set start_net [[input_iterm $first] getNet]
  set start_pin [get_pins [$first getName]/[[[input_iterm $first] getMTerm] getName]]
  set start_arrival [pin_value $start_pin arrival_min]

  # Walk forward to the endpoints, through further hold buffers and through
  # plain buffers and inverters, and take the endpoint with the least slack.
  set queue [list [list $inst $inst]]
  set worst ""
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current last_hold
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set slack [pin_value [get_ports [$bterm getName]] slack_min]
      if {$worst eq "" || $slack < [lindex $worst 2]} {
        set worst [list "output port" [$bterm getName] $slack port $last_hold]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue [list $load $load]
        continue
      }
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend queue [list $load $last_hold]
        continue
      }
      set pin [get_pins [$load getName]/[$mterm getName]]
      set slack [pin_value $pin slack_min]
      if {$worst eq "" || $slack < [lindex $worst 2]} {
        set worst [list [classify $iterm $start_net] "[$load getName]/[$mterm getName]" $slack \
                     [[$load getMaster] getName] $last_hold]
      }
    }
  }
  if {$worst eq ""} {
    puts $channel "[$inst getName],unloaded,,,,,"
    continue
  }
  lassign $worst class endpoint slack master last
  set last_out [get_pins [$last getName]/[[[output_iterm $last] getMTerm] getName]]
  set chain_delay [expr {[pin_value $last_out arrival_min] - $start_arrival}]
  puts $channel [format "%s,%s,%s,%s,%.2f,%.2f,%.2f" [$inst getName] $class $endpoint $master \
                   $slack $chain_delay [expr {$slack - $chain_delay}]]
}
close $channel
puts "hold_classes: $buffers hold buffers at $::env(HOLD_CORNER) written to $::env(HOLD_CSV)"
if {$buffers == 0} {
  puts "hold_classes: the database holds no hold buffer"
}
