# Reads the hand-off views back, one kind a session, and fails on any
# error or on a view that does not describe the block.
#   READBACK_KIND=lef      the abstract into the router, with the stack's
#                          technology LEF and the kit's cell LEFs
#   READBACK_KIND=liberty  every timing view into the timer
#   READBACK_KIND=spef     the netlist with the kit's cells, then each
#                          corner's SPEF against it
# Environment: READBACK_KIND, VIEWS_DIR, STACK_DIR, FLOW_HOME and
# READBACK_MACROS (the register-file masters, fakeregfile_128x64 if unset).

proc fail {message} {
  puts stderr "readback: FAIL, $message"
  exit 1
}

foreach name {READBACK_KIND VIEWS_DIR STACK_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set kind $::env(READBACK_KIND)
set views $::env(VIEWS_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set design home_agent
set macros fakeregfile_128x64
if {[info exists ::env(READBACK_MACROS)] && $::env(READBACK_MACROS) ne ""} {
  set macros $::env(READBACK_MACROS)
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# The port count of the block, from the pin order.
set channel [open [need [file join $views $design.pins.csv]]]
set ports [expr {[llength [split [string trim [read $channel]] "\n"]] - 1}]
close $channel

proc kit_liberty {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files [file join $::platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix]
    }
  }
  foreach master $::macros {
    lappend files [file join $::platform lib NLDM $master.lib]
  }
  return $files
}

switch -- $kind {
  lef {
    if {[catch {
      read_lef [need [file join $::env(STACK_DIR) asap7_tech_m7.lef]]
      foreach vt {L R SL} {
        read_lef [need [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]]
      }
      foreach master $::macros {
        read_lef [need [file join $platform lef $master.lef]]
      }
      read_lef [need [file join $views $design.lef]]
    } message]} {
      fail "LEF: $message"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "the abstract holds no macro $design"
    }
    set pins [llength [$master getMTerms]]
    set signal_pins 0
    set layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signal_pins
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$signal_pins != $ports} {
      fail "the abstract has $signal_pins signal pins, the pin order $ports"
    }
    foreach layer [dict keys $layers] {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "the abstract has pins on $layer"
      }
    }
    puts [format "readback: LEF pass, %s %.3f x %.3f um, %d pins (%d signal), pin layers %s" \
            $design $width $height $pins $signal_pins [lsort [dict keys $layers]]]
  }
  liberty {
    set views_read 0
    foreach path [lsort [glob -nocomplain -directory $views ${design}_*.lib]] {
      if {[catch {read_liberty $path} message]} {
        fail "Liberty $path: $message"
      }
      set library [file rootname [file tail $path]]
      set cell [get_lib_cells -quiet $library/$design]
      if {$cell eq ""} {
        fail "$path holds no cell $design"
      }
      set count [llength [get_lib_pins -quiet $library/$design/*]]
      if {$count < $ports} {
        fail "$path has $count pins, the pin order $ports"
      }
      puts "readback: Liberty pass, $library, $count pins"
      incr views_read
    }
    if {$views_read != 5} {
      fail "$views_read timing views, 5 expected (func SS, TT, FF; shift SS, FF)"
    }
  }
  spef {
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      foreach path [kit_liberty $corner] {
        read_liberty -corner $corner [need $path]
      }
    }
    if {[catch {
      read_verilog [need [file join $views $design.v]]
      link_design $design
    } message]} {
      fail "netlist: $message"
    }
    foreach corner {SS TT FF} {
      set spef [need [file join $views ${design}_$corner.spef]]
      if {[catch {read_spef -corner $corner $spef} message]} {
        fail "SPEF $spef: $message"
      }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found} $text -> unannotated listed]} {
      fail "no annotation count in the report"
    }
    # A driver whose net has no load, such as an unused carry output, has
    # no wire to annotate; any other driver must have parasitics.
    set loadless 0
    foreach name [string trim $listed] {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      set ports [expr {$net eq "" ? {} : [get_ports -quiet -of_objects $net]}]
      if {[llength $loads] == 0 && [llength $ports] == 0} {
        incr loadless
      } else {
        fail "$name drives [llength $loads] pins and has no parasitics"
      }
    }
    if {$loadless != $unannotated} {
      fail "$unannotated drivers unannotated, $loadless of them read"
    }
    puts "readback: $loadless drivers without parasitics drive no load"
    if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
      fail "$partial drivers are partly annotated"
    }
    puts "readback: SPEF pass, SS, TT and FF against $design.v, every driver with a load annotated"
  }
  default {
    fail "unknown READBACK_KIND $kind"
  }
}
