# circle_lde, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# Mode
# The implementation flow sets FLOW_FREE_TEST_PORTS and leaves both ports free, so that it times and repairs the
# shift and reset-bypass paths too.
if {![info exists ::env(FLOW_FREE_TEST_PORTS)]} {
  # Functional mode holds scan shift off and uses the reset synchronizers
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_pclk]

# Input stream
set input_stream [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_edge -max 490 $input_stream
set_input_delay {*}$core_edge -min 0 $input_stream
set_output_delay {*}$core_edge -max 490 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Output stream
set output_stream [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_edge -max 355 $output_stream
set_output_delay {*}$core_edge -min 0 $output_stream
set_input_delay {*}$core_edge -max 355 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Test ports and resets
set core_side_inputs [get_ports {scan_en test_mode scan_in[*] core_rst_n}]
set_input_delay {*}$core_edge -max 177.8 $core_side_inputs
set_input_delay {*}$core_edge -min 0 $core_side_inputs
set_output_delay {*}$core_edge -max 177.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$apb_edge -max 2000 [get_ports apb_presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_presetn]

# A scan input can start its chain on either clock's registers, so each has a delay on both clocks. The pairing
# of one clock's delay with the other clock's registers is no synchronous path. Scan inputs only shift, at 10 ns,
# so such a pairing is bounded at one shift period and has no hold check.
# Before the chains are stitched the scan inputs drive nothing, and these exceptions would match no path.
set scan_ports [get_ports {scan_in[*]}]
set_input_delay {*}$apb_edge -max 2000 -add_delay $scan_ports
set_input_delay {*}$apb_edge -min 0 -add_delay $scan_ports
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]] > 0} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $scan_ports -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks core_clk] -through $scan_ports -to [get_clocks apb_pclk]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -through $scan_ports -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks apb_pclk] -through $scan_ports -to [get_clocks core_clk]
}

# Left free, scan_en and test_mode reach the registers of both clocks
if {[info exists ::env(FLOW_FREE_TEST_PORTS)]} {
  set test_ports [get_ports {scan_en test_mode}]
  set_input_delay {*}$apb_edge -max 2000 -add_delay $test_ports
  set_input_delay {*}$apb_edge -min 0 -add_delay $test_ports
  # Both ports are static in every mode, so each clock times only its own registers from them
  set_false_path -from [get_clocks core_clk] -through $test_ports -to [get_clocks apb_pclk]
  set_false_path -from [get_clocks apb_pclk] -through $test_ports -to [get_clocks core_clk]

  # With scan_en free, the chains' steps from one clock's registers to the other's would be timed as functional
  # paths between asynchronous clocks. Shift mode times them at one tester edge through the lockup latch.
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs] > 0} {
    set_false_path -from [get_clocks core_clk] -through $scan_inputs -to [get_clocks apb_pclk]
    set_false_path -from [get_clocks apb_pclk] -through $scan_inputs -to [get_clocks core_clk]
  }
}

# Crossings between the clocks
# Each crossing is bounded at one core clock period and has no hold check: the APB to core signals are the
# synchronizer inputs and the configuration that job_req holds, and the core to APB ones the synchronizer inputs
# and the status that job_done holds, so no path between the clocks is timed as synchronous.
set apb_to_core [get_cells {u_apb_registers/apb_ready$* u_apb_registers/job_req$* u_apb_registers/done_ack$*
  u_apb_registers/job_cfg_*}]
set core_to_apb [get_cells {u_job_control/core_ready$* u_job_control/job_ack$* u_job_control/job_done$*
  u_job_control/job_done_*}]
set_max_delay 889 -ignore_clock_latency -from $apb_to_core -to [get_clocks core_clk]
set_false_path -hold -from $apb_to_core -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from $core_to_apb -to [get_clocks apb_pclk]
set_false_path -hold -from $core_to_apb -to [get_clocks apb_pclk]

# Asynchronous resets
# Both resets are asserted without regard to the clocks and reach only the first stage of their synchronizer
# here, so that path gets a bound of one period of its own clock and no hold check.
set core_reset_sync [get_pins {u_core_reset/u_sync/first_stage$*/D}]
set apb_reset_sync [get_pins {u_apb_reset/u_sync/first_stage$*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_sync

# Scan lockup latches
# A lockup latch feeds only a scan input, which this mode never selects, so its path into core_clk gets the
# crossings' bound instead of a synchronous check.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 889 -ignore_clock_latency -from $lockup_latches -to [get_clocks core_clk]
  set_false_path -hold -from $lockup_latches -to [get_clocks core_clk]
}
