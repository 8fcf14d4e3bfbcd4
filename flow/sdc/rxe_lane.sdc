# CLOCK
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# TEST PINS
# Held low in functional mode, so the clock gates follow their enables and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, which the slow and fast corners reuse, so it is derated 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DESIGN RULES
set_max_transition 100 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. The far side's clock-to-output or setup and the wire
# between partitions get 800 ps of the 1250 ps period, leaving 450 ps inside for the port's own
# flop, its wire and buffering. Two partitions then leave the top 310 ps of wire after uncertainty.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set outside 800

set inputs [get_ports {core_reset seg_write_* seg_stage_* ctx_rsp_* hit_credit tbl_req_*}]
set_input_delay {*}$core_arrival -max $outside $inputs
set_input_delay {*}$core_arrival -min 0 $inputs

set outputs [get_ports {seg_release_* seg_promote* seg_done* seg_saved* ctx_req_* hit_valid hit_data* tbl_rsp_* tbl_busy tbl_scanned}]
set_output_delay {*}$core_arrival -max $outside $outputs
set_output_delay {*}$core_arrival -min 0 $outputs

# Scan ports keep the same budget, as the chains run through the top's flops.
set_input_delay {*}$core_arrival -max $outside [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max $outside [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
