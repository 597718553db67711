# ---------------------------------------------------------------------------
# qpc_top.sdc : timing constraints of the top level, both modes
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func or shift. The
# flow reads this file without it, as func with scan_en left free, so that
# shift paths also get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "qpc_top.sdc: unknown SIGNOFF_MODE $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  [expr {$mode eq "shift" ? 10000 : 840}]
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional mode and 1 while the chains shift
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

proc port_budget {clock ports budget} {
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

if {$mode eq "func"} {
  port_budget $core_clock {tx_*}  340
  port_budget $core_clock {rx_*}  420
  port_budget $core_clock {pl_*}  300
  port_budget $core_clock {fl_*}  460
  port_budget $apb_clock  {apb_*} 5000
} else {
  port_budget $core_clock {tx_* rx_* pl_* fl_*} [expr {$clk_period / 2}]
  port_budget $apb_clock  {apb_*} [expr {$pclk_period / 2}]
}

# Scan chains 0 to 7 shift on clk, chain 8 on pclk
port_budget $core_clock {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} [expr {$clk_period / 2}]
port_budget $apb_clock {scan_in[8] scan_out[8]} [expr {$pclk_period / 2}]

# The resets are asynchronous at the ports, so their budgets count from the
# ideal clock edge. Counted from the mean register arrival, the one-period
# bound on the reset wires below would also have to hold the whole clock
# latency, and it failed by up to 800 ps on the built tree.
port_budget [list -clock clk]  {rst_n}   [expr {$clk_period / 2}]
port_budget [list -clock pclk] {presetn} [expr {$pclk_period / 2}]

# ---------------------------------------------------------------------------
# Scan enable in the flow
# ---------------------------------------------------------------------------

if {![info exists ::env(SIGNOFF_MODE)]} {
  # Both sign-off modes hold scan_en by case analysis, so its tree to every
  # scan flop of both clocks is never timed there. The flow drops only its
  # setup, so that repair does not size a 7,500-pin tree for 420 ps, and
  # keeps its hold.
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through their
# synchronisers, so removal at the first stage has no meaning. One period of
# the own clock bounds the wire to the synchroniser.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# clk and pclk crossings
# ---------------------------------------------------------------------------

# Single-bit controls cross through two-stage synchronisers, and the
# configuration and counter snapshot are held stable until the synchronised
# request or acknowledge captures them. One clk period bounds every crossing
# wire, well inside the two cycles of synchronisation. Hold between the
# asynchronous clocks has no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
