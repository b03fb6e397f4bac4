# circle_lde, scan shift mode (ps, fF)

# Clocks
# Both clocks come from the same tester edge in this mode, so the paths between them are timed as synchronous
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# Mode
# Scan shift with the reset synchronizers bypassed from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts. With test_mode set, each reset reaches the registers
# directly, so a reset pulse would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_presetn]

source constraints/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_pclk]

# Ports on the core clock
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready scan_en test_mode scan_in[*] core_rst_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[*]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on the APB clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] apb_presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
