# ============================================================================
# shift.sdc : gcr_top scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
# Scan shift runs both clocks at 25 MHz from the tester
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.20 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.20 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode holds both asynchronous resets inactive during shift
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- port budgets
# A quarter of the shift period outside, on every port
set smp_clock [at_mean_arrival clk_smp]
set bus_clock [at_mean_arrival hclk]

set input_max  10.0
set input_min   0.0
set output_max 10.0
set output_min  0.0

# Scan chains; chain 19 runs through the hclk registers
set smp_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set smp_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$smp_clock -max $input_max  $smp_chain_in
set_input_delay  {*}$smp_clock -min $input_min  $smp_chain_in
set_output_delay {*}$smp_clock -max $output_max $smp_chain_out
set_output_delay {*}$smp_clock -min $output_min $smp_chain_out
set_input_delay  {*}$bus_clock -max $input_max  [get_ports {scan_in[19]}]
set_input_delay  {*}$bus_clock -min $input_min  [get_ports {scan_in[19]}]
set_output_delay {*}$bus_clock -max $output_max [get_ports {scan_out[19]}]
set_output_delay {*}$bus_clock -min $output_min [get_ports {scan_out[19]}]

# clk_smp ports, which still reach flops and outputs in shift
set_input_delay  {*}$smp_clock -max $input_max  [get_ports {smp_valid smp_data[*] det_ready}]
set_input_delay  {*}$smp_clock -min $input_min  [get_ports {smp_valid smp_data[*] det_ready}]
set_output_delay {*}$smp_clock -max $output_max [get_ports {det_valid det_data[*] las_code_sel las_trigger}]
set_output_delay {*}$smp_clock -min $output_min [get_ports {det_valid det_data[*] las_code_sel las_trigger}]

# hclk ports
set_input_delay  {*}$bus_clock -max $input_max  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$bus_clock -min $input_min  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$bus_clock -max $output_max [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$bus_clock -min $output_min [get_ports {hreadyout hrdata[*] hresp}]

# ---------------------------------------------------------------- reset input
# rst_smp_n stays asynchronous in every mode. test_mode holds the
# synchronizer out of reset here, so the bound acts only in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# ---------------------------------------------------------------- clock crossings
# The tester runs the two clocks from separate sources, and no chain passes
# between them, so they stay asynchronous with the functional bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
