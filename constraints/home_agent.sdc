# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  # The layout flow names no mode. It gets the functional clocks with scan_en
  # left free, so that placement and hold repair also see the shift paths.
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "home_agent.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
# The functional uclk period in ps is 1250 (800 MHz, home_agent). The
# 900 MHz grade (home_agent_7200) sets UCLK_PERIOD to 1111, as a Tcl
# variable in the layout's settings and in sign-off's modes, or in the
# environment for synthesis.
if {[info exists ::UCLK_PERIOD]} {
  set uclk_func_period $::UCLK_PERIOD
} elseif {[info exists ::env(UCLK_PERIOD)] && $::env(UCLK_PERIOD) ne ""} {
  set uclk_func_period $::env(UCLK_PERIOD)
} else {
  set uclk_func_period 1250.0
}
set uclk_period [expr {$shift ? 10000.0 : double($uclk_func_period)}]
set rclk_period [expr {$shift ? 10000.0 : 1000.0}]

create_clock -name uclk -period $uclk_period [get_ports uclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]

set_clock_uncertainty -setup 38 [get_clocks uclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {uclk rclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {$mode eq "func"} {
  # Hold scan enable low in the functional mode, so that every scan flop takes D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan enable high in the shift mode, so that every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Block timing views are written without the driver, because the timing
# model would count its delay into every arc and the chip adds its own.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set uclk_outside [at_mean_arrival uclk]
set rclk_outside [at_mean_arrival rclk]

set test_share 0.25
set uclk_test_budget [expr {$test_share * $uclk_period}]
set rclk_test_budget [expr {$test_share * $rclk_period}]

if {$shift} {
  set fabric_budget $uclk_test_budget
  set memory_budget $uclk_test_budget
  set link_budget $uclk_test_budget
  set ring_budget $rclk_test_budget
} else {
  # Shares of the functional uclk cycle: 440, 500 and 625 ps at 1250 ps,
  # 391.072, 444.4 and 555.5 ps at 1111 ps.
  set fabric_budget [expr {0.352 * $uclk_period}]
  set memory_budget [expr {0.400 * $uclk_period}]
  set link_budget [expr {0.500 * $uclk_period}]
  set ring_budget 400
}

proc port_budget {outside budget inputs outputs} {
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# fabric mesh stop
port_budget $uclk_outside $fabric_budget \
  [get_ports -filter "direction == input" fab_*] \
  [get_ports -filter "direction == output" fab_*]

# memory controller
port_budget $uclk_outside $memory_budget \
  [get_ports -filter "direction == input" mc_*] \
  [get_ports -filter "direction == output" mc_*]

# inter-socket link
port_budget $uclk_outside $link_budget \
  [get_ports -filter "direction == input" snp_*] \
  [get_ports -filter "direction == output" snp_*]

# ring feed-through
port_budget $rclk_outside $ring_budget \
  [get_ports -filter "direction == input" ring_*] \
  [get_ports -filter "direction == output" ring_*]

# scan chains 0 to 15 on uclk, 16 and 17 on rclk
set uclk_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend uclk_chains $chain
}
set rclk_chains {16 17}

port_budget $uclk_outside $uclk_test_budget \
  [get_ports [lmap chain $uclk_chains {format "scan_in\[%d\]" $chain}]] \
  [get_ports [lmap chain $uclk_chains {format "scan_out\[%d\]" $chain}]]

port_budget $rclk_outside $rclk_test_budget \
  [get_ports [lmap chain $rclk_chains {format "scan_in\[%d\]" $chain}]] \
  [get_ports [lmap chain $rclk_chains {format "scan_out\[%d\]" $chain}]]

# scan enable, read in both domains
set_input_delay {*}$uclk_outside -max $uclk_test_budget [get_ports scan_en]
set_input_delay {*}$uclk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$rclk_outside -max $rclk_test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$rclk_outside -min 0 -add_delay [get_ports scan_en]

if {$mode eq "layout"} {
  # Scan enable changes only while both clocks stand still. Time it into each domain on that domain's clock alone.
  set_false_path -from [get_clocks uclk] -through [get_ports scan_en] -to [get_clocks rclk]
  # Same reason, from the ring clock.
  set_false_path -from [get_clocks rclk] -through [get_ports scan_en] -to [get_clocks uclk]
}

# RESETS
# The input delays only clock the reset pins for the timer. The bounds below replace their setup checks.
set_input_delay {*}$uclk_outside 0 [get_ports urst_n]
set_input_delay {*}$rclk_outside 0 [get_ports rrst_n]

# Both resets are asynchronous and each meets a two-flop synchronizer in its own domain.
# Bound the path to the first stage by one functional period of that domain.
set_max_delay $uclk_func_period -ignore_clock_latency -from [get_ports urst_n]
# Same reason, ring domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rrst_n]
# No hold check on the asynchronous resets, because the synchronizer takes any arrival.
set_false_path -hold -from [get_ports {urst_n rrst_n}]
