# ============================================================================
# shift.sdc : gcr_part scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_smp
# Scan shift runs the partition clock at 25 MHz
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.20 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the asynchronous reset inactive during shift
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- port budgets
# A quarter of the shift period outside, with the same skew allowance as in
# functional mode
set outside [at_mean_arrival clk_smp]

set input_max   10.0
set input_min  -0.15
set output_max  10.0
set output_min -0.35

# Scan chains
set_input_delay  {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Functional ports, which still reach flops and outputs in shift
set_input_delay  {*}$outside -max $input_max [get_ports {rst_smp_n smp_valid smp_data[*] seq_* rr_offset[*] cfg_* lnk_credit}]
set_input_delay  {*}$outside -min $input_min [get_ports {rst_smp_n smp_valid smp_data[*] seq_* rr_offset[*] cfg_* lnk_credit}]
set_output_delay {*}$outside -max $output_max [get_ports {lnk_valid lnk_data[*] sts_*}]
set_output_delay {*}$outside -min $output_min [get_ports {lnk_valid lnk_data[*] sts_*}]
