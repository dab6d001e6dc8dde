proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner, LVT first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# Weak cells as in the platform, scan flops and clock gates (the layout flow
# swaps in SDFH, and the RTL places its own gates), flops without a scan
# twin, latches, and flops outside LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
  DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# The leaky SLVT twins count this share larger than LVT.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# DESIGN
set_design_rules -same_polarity
set_reset_inputs {urst_n rrst_n}
set_register_policy keep
set_keep_registers

set top $::env(SYNTH_TOP)
read_rtl -top $top -parameter N_ENTRIES=[setting N_ENTRIES 64] -ignore_assertions $::env(RTL_FILES)

# For a trial's figures by unit only, the modules named stay modules of
# their own, which the released netlists never do.
set kept_units [setting SYNTH_KEEP_UNITS ""]
if {$kept_units ne ""} {
  set_keep_hierarchy $kept_units
}
link_design

# Keeps clock gates whose enable synthesis could prove constant.
foreach gate [get_cells -hierarchical *.u_icg] {
  set_dont_touch $gate
}

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis builds just fast enough for its clock, so it gets a late derate
# above the layout's to leave room for placement and the clock tree.
set_timing_derate -late [setting SYNTH_LATE_DERATE 1.10] -cell_delay

# SYNTHESIS
set out $::env(SYNTH_OUT)
file mkdir $out

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results
report_cell_usage -flat > $out/cells.txt
if {$kept_units ne ""} {
  report_cell_usage > $out/units.txt
}
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/ends.txt

set cells 0
set slvt 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}

set summary [open $out/summary.txt w]
foreach {name value} [list \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macros $macros \
  macro_area_um2 [format %.1f $macro_area] \
  slvt_cells $slvt \
  slvt_share_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
  setup_wns_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]]] {
  puts $summary "$name $value"
  puts "summary: $name $value"
}
close $summary

# SLVT LIMIT
set slvt_limit [setting SYNTH_SLVT_LIMIT_PCT 25]
if {100.0 * $slvt / max(1, $cells) > $slvt_limit} {
  puts stderr "synth: SLVT share over $slvt_limit% of the cells"
  exit 1
}
