# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]

# The divider's clock gate passes every other core pulse, so ctl_clk rises on core edges 1 and 5
# and falls on edge 2. Defined on the gate's output, it stays a branch of the core tree. The tree
# builder may clone the gate for far-apart registers, and every copy drives ctl_clk.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins {*u_clock_divider.u_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# TEST PINS
# Held low in functional mode, so the clock gates follow their enables and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set control_arrival [at_mean_arrival ctl_clk]

# Ingress
set ingress [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tid* in_tuser*}]
set_input_delay {*}$core_arrival -max 440 $ingress
set_input_delay {*}$core_arrival -min 0 $ingress
set_output_delay {*}$core_arrival -max 500 [get_ports in_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports in_tready]

# Match link
set_input_delay {*}$core_arrival -max 500 [get_ports match_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports match_ready]
set_output_delay {*}$core_arrival -max 625 [get_ports {match_valid match_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {match_valid match_data*}]

# Control phase
set_output_delay {*}$core_arrival -max 625 [get_ports ctl_phase]
set_output_delay {*}$core_arrival -min 0 [get_ports ctl_phase]

# AXI4-Lite
set control_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set control_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]
set_input_delay {*}$control_arrival -max 1125 $control_inputs
set_input_delay {*}$control_arrival -min 0 $control_inputs
set_output_delay {*}$control_arrival -max 1125 $control_outputs
set_output_delay {*}$control_arrival -min 0 $control_outputs

# The control-reset copy that forces the ready, valid and interrupt outputs low changes only at a core
# edge that is also a ctl_clk edge, or while the divider is held, so its paths to these pins span a whole
# ctl_clk cycle. The testbench checks at every core edge that these pins change only after a ctl_clk edge.
set forced_outputs [get_ports {cfg_awready cfg_wready cfg_arready cfg_bvalid cfg_rvalid cfg_irq}]
set_multicycle_path -setup 2 -start -from [get_cells {u_reset_sync.ctl_reset$*}] -to $forced_outputs
set_multicycle_path -hold 1 -start -from [get_cells {u_reset_sync.ctl_reset$*}] -to $forced_outputs

# Scan ports carry nothing in functional mode. They get half the period so that no port is left untimed.
set_input_delay {*}$core_arrival -max 625 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 625 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous and reach only the first stage of their synchronizers. The wire is
# bounded to one core period, and hold is cut because the pin has no clock to hold against.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n ctl_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
