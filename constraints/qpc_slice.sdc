# ---------------------------------------------------------------------------
# qpc_slice.sdc : slice constraints, functional and shift modes
# ---------------------------------------------------------------------------

# Units are ps and fF. SIGNOFF_MODE selects the mode (func or shift).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "qpc_slice.sdc: unknown mode $mode" }
set shift [expr {$mode eq "shift"}]

# ===========================================================================
# Clock clk
# ===========================================================================

set period [expr {$shift ? 10000 : 840}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode select
# The implementation flow sets SCAN_ENABLE_FREE to 1 and leaves scan_en free,
# so that repair buffers its net and also sees the shift paths.
if {!([info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE))} {
  # scan_en is held at 1 in shift and at 0 in func, so that each mode times
  # only its own paths through the scan multiplexers and clock gates.
  set_case_analysis $shift [get_ports scan_en]
} else {
  # scan_en is a constant in every mode that sign-off times, so its paths
  # at the functional period are not real. Left in, they led setup repair
  # after global routing with -45 ps at the clock gates' SE pins, and their
  # hold would get delay buffers.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macro has only a typical view, so it is derated by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Port environment
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets of clk, versions 1 and 2
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets in ps for func and shift
#                           func  shift
set budget(request)         {685  5000}
set budget(credit)          {645  5000}
set budget(response)        {600  5000}
set budget(grant)           {290  5000}
set budget(message_grant)   {590  5000}
set budget(event)           {565  5000}
set budget(fill_message)    {600  5000}
set budget(fill_response)   {635  5000}
set budget(configuration)   {475  5000}
set budget(status)          {635  5000}
set budget(reset)           {660  5000}
set budget(payload_in)      {510  5000}
set budget(payload_out)     {310  5000}
set budget(scan)            {420  5000}

# Every input is launched by a register, at the top or in the neighbouring
# slice, whose clock the top balances to this mean. The earliest arrival
# outside is that register's clock-to-output at the fast corner (an LVT scan
# flop gives 26.8 ps at its smallest load), less the 5% early derate.
set input_min 25

# Input minimum of each port group in ps. Version 1 gives every input the
# 25 ps above. Version 2 (selected) takes the groups that the top launches
# from the earliest arrival at any slice in flat timing at the fast corner,
# less a margin of at least 18 ps for a top that is laid out again: request
# 75 ps, grants 80 to 97 ps, fill response 63 ps, configuration 95 ps (flat
# run F2). Reset, payload and scan inputs keep 25 ps, because their earliest
# flat arrivals (44, -1 and 23 ps) leave no margin to take.
if {![info exists budget_version]} { set budget_version 2 }
foreach group {request grant message_grant fill_response configuration reset payload_in scan} {
  set min_in($group) $input_min
}
if {$budget_version == 2} {
  array set min_in {request 55 grant 55 message_grant 55 fill_response 45 configuration 55}
}

# Engine requests from the ends of the spine
set ports [get_ports {tx_req_valid tx_req_qpn* tx_req_write tx_req_data* tx_req_mask* tx_req_seq*
                      rx_req_valid rx_req_qpn* rx_req_write rx_req_data* rx_req_mask* rx_req_seq*}]
set_input_delay {*}$outside -max [lindex $budget(request) $shift] $ports
set_input_delay {*}$outside -min $min_in(request) $ports

set ports [get_ports {tx_req_credit rx_req_credit}]
set_output_delay {*}$outside -max [lindex $budget(credit) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

# Response queues to the return chains and arbiters
set ports [get_ports {tx_rsp_announce tx_rsp_announce_seq* tx_rsp_cancel tx_rsp_valid tx_rsp_seq* tx_rsp_data*
                      rx_rsp_announce rx_rsp_announce_seq* rx_rsp_cancel rx_rsp_valid rx_rsp_seq* rx_rsp_data*}]
set_output_delay {*}$outside -max [lindex $budget(response) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

set ports [get_ports {tx_rsp_grant rx_rsp_grant}]
set_input_delay {*}$outside -max [lindex $budget(grant) $shift] $ports
set_input_delay {*}$outside -min $min_in(grant) $ports

# Counter events
set ports [get_ports {tx_hit tx_miss tx_evict rx_hit rx_miss rx_evict}]
set_output_delay {*}$outside -max [lindex $budget(event) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

# Fill link
set ports [get_ports {fl_req_avail fl_req_kind fl_req_qpn* fl_req_dirty* fl_req_data*}]
set_output_delay {*}$outside -max [lindex $budget(fill_message) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

set ports [get_ports {fl_req_grant}]
set_input_delay {*}$outside -max [lindex $budget(message_grant) $shift] $ports
set_input_delay {*}$outside -min $min_in(message_grant) $ports

set ports [get_ports {fl_rsp_valid fl_rsp_qpn* fl_rsp_data*}]
set_input_delay {*}$outside -max [lindex $budget(fill_response) $shift] $ports
set_input_delay {*}$outside -min $min_in(fill_response) $ports

# Configuration, status and reset
set ports [get_ports {cfg_field_owner*}]
set_input_delay {*}$outside -max [lindex $budget(configuration) $shift] $ports
set_input_delay {*}$outside -min $min_in(configuration) $ports

set ports [get_ports {init_done}]
set_output_delay {*}$outside -max [lindex $budget(status) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

set ports [get_ports {rst_n}]
set_input_delay {*}$outside -max [lindex $budget(reset) $shift] $ports
set_input_delay {*}$outside -min $min_in(reset) $ports

# Payload bus from and to the neighbouring slices
set ports [get_ports {pl_in_data* pl_in_side*}]
set_input_delay {*}$outside -max [lindex $budget(payload_in) $shift] $ports
set_input_delay {*}$outside -min $min_in(payload_in) $ports

set ports [get_ports {pl_out_data* pl_out_side*}]
set_output_delay {*}$outside -max [lindex $budget(payload_out) $shift] $ports
set_output_delay {*}$outside -min 0 $ports

# Scan
set ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [lindex $budget(scan) $shift] $ports
set_input_delay {*}$outside -min $min_in(scan) $ports

set ports [get_ports {scan_out*}]
set_output_delay {*}$outside -max [lindex $budget(scan) $shift] $ports
set_output_delay {*}$outside -min 0 $ports
