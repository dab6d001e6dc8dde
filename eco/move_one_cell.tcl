source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# A start for the fingerprint's own test: release 1.2's routed database
# with one register moved by one site. The ECO stage must refuse it.
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match {u_cfg_regs.reads*0*} [string map {\\ {}} [$inst getName]]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  stage_fail "no counter register to move"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site}] $y
puts "moved [$moved getName] from $x to [expr {$x + $site}]"
write_db [file join $results_dir 8_eco.odb]
