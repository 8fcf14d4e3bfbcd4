# CLOCK
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# TEST PINS
# Held high while shifting, so every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The functional split holds in shift mode too: 64% of the period outside.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set outside 6400

set inputs [get_ports {core_reset seg_write_* seg_stage_* ctx_rsp_* hit_credit tbl_req_* scan_in*}]
set_input_delay {*}$scan_arrival -max $outside $inputs
set_input_delay {*}$scan_arrival -min 0 $inputs

set outputs [get_ports {seg_release_* seg_promote* seg_done* seg_saved* ctx_req_* hit_valid hit_data* tbl_rsp_* tbl_busy tbl_scanned scan_out*}]
set_output_delay {*}$scan_arrival -max $outside $outputs
set_output_delay {*}$scan_arrival -min 0 $outputs
