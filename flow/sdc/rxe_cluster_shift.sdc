# CLOCK
# Test mode holds the divider's clock gate open, so scan_clk also clocks the control registers.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# TEST PINS
# Held high while shifting, so every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PARTITION OUTPUTS
# Each lane ties the reserved context bits 56:51 of ctx_req_data low, so its view has no arc to them.
# They are held at 0 here, because the store's flops behind them would otherwise have no arrival.
set_case_analysis 0 [get_pins {g_lane[*].u_lane/ctx_req_data[51] g_lane[*].u_lane/ctx_req_data[52] g_lane[*].u_lane/ctx_req_data[53]}]
set_case_analysis 0 [get_pins {g_lane[*].u_lane/ctx_req_data[54] g_lane[*].u_lane/ctx_req_data[55] g_lane[*].u_lane/ctx_req_data[56]}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 100 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port at half the scan period.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set outside 5000

set inputs [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tid* in_tuser* match_ready cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready scan_in*}]
set_input_delay {*}$scan_arrival -max $outside $inputs
set_input_delay {*}$scan_arrival -min 0 $inputs

set outputs [get_ports {in_tready match_valid match_data* ctl_phase cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq scan_out*}]
set_output_delay {*}$scan_arrival -max $outside $outputs
set_output_delay {*}$scan_arrival -min 0 $outputs

# RESETS
# Both resets are asynchronous and reach only the first stage of their synchronizers. The wire is
# bounded to one core period, and hold is cut because the pin has no clock to hold against.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
