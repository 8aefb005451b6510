# ============================================================================
# func.sdc                   Functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports apb_pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan off: the chains and the clock-gate test enables are idle in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Boundary and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# ACK bus
set ack_inputs [get_ports {ack_valid ack_flow[*] ack_seq[*] ack_snd_nxt[*] ack_hops[*] ack_hop[*]}]
set_input_delay  {*}$core_edge -max 445 $ack_inputs
set_input_delay  {*}$core_edge -min 0   $ack_inputs
set_output_delay {*}$core_edge -max 445 [get_ports ack_ready]
set_output_delay {*}$core_edge -min 0   [get_ports ack_ready]

# Rate-update bus
set update_outputs [get_ports {upd_valid upd_flow[*] upd_window[*]}]
set_output_delay {*}$core_edge -max 445 $update_outputs
set_output_delay {*}$core_edge -min 0   $update_outputs

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb_edge [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_edge -max 2500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In functional use scan_in has no effect and scan_out no defined value
# (Ferrara-CCE Interface Specification, section 7, Scan), so the scan ports
# have no interface budget in this mode. Like the resets, they are bounded to
# one core clock period and have no hold check; the shift mode times them
# with the tester's budgets.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1111 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing enters a two-flop synchronizer
# or is data held stable by its handshake, so its delay is only bounded, to
# one core clock period, and it has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and reach only their two-flop
# synchronizers, so their delay is bounded to one core clock period and
# they have no hold check.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
