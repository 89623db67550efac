# ============================================================================
# func.sdc : gcr_part functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_smp
# The gated sample clock from the top's clock root
create_clock -name clk_smp -period 7.5 [get_ports clk_smp]
set_clock_uncertainty -setup 0.20 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Sign-off holds the test pins at their functional values. The flow's own
# sessions leave them free, so that shift paths are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # No scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # The asynchronous reset acts in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Every port but the clock is registered on both sides of the boundary, and
# each side takes half the period. The minimums allow for 0.3 ns of clock
# skew between the top's boundary registers and this block's.
set outside [at_mean_arrival clk_smp]

set input_max   3.75
set input_min  -0.15
set output_max  3.75
set output_min -0.35

# Reset from the top's synchronizer, timed for recovery and removal
set_input_delay  {*}$outside -max $input_max [get_ports rst_smp_n]
set_input_delay  {*}$outside -min $input_min [get_ports rst_smp_n]

# Samples
set_input_delay  {*}$outside -max $input_max [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$outside -min $input_min [get_ports {smp_valid smp_data[*]}]

# Shot control and range-rate offsets
set_input_delay  {*}$outside -max $input_max [get_ports {seq_* rr_offset[*]}]
set_input_delay  {*}$outside -min $input_min [get_ports {seq_* rr_offset[*]}]

# Configuration
set_input_delay  {*}$outside -max $input_max [get_ports cfg_*]
set_input_delay  {*}$outside -min $input_min [get_ports cfg_*]

# Credit link and status
set_input_delay  {*}$outside -max $input_max [get_ports lnk_credit]
set_input_delay  {*}$outside -min $input_min [get_ports lnk_credit]
set_output_delay {*}$outside -max $output_max [get_ports {lnk_valid lnk_data[*] sts_*}]
set_output_delay {*}$outside -min $output_min [get_ports {lnk_valid lnk_data[*] sts_*}]

# Scan and test
set_input_delay  {*}$outside -max $input_max [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min $input_min [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
