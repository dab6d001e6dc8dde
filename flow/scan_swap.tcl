# SCAN FLOP SWAP
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN of the same flavour.
# The scan flops have only QN, like the plain ones, so functional polarity is
# kept and the chains come out inverting.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net"
}

set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size flavour]} {
    if {[$master isSequential] && [$master getType] eq "CORE" && ![string match SDF* $name] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    stage_fail "no scan flop for [$inst getName] ($name)"
  }
  lappend plain [list $inst $scan_master]
}
# The scan flop has more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with its nets.
foreach entry $plain {
  lassign $entry inst scan_master
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "scan flops swapped: [llength $plain]"
if {[llength $kept] > 0} {
  puts "registers left without scan: [llength $kept]"
  foreach entry [lrange $kept 0 19] {
    puts "  $entry"
  }
}
