# ============================================================================
# func.sdc : gcr_top functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_smp
# Converter rate divided by four, from the west edge. The partition and unit
# clock gates pass it on, so their outputs need no clocks of their own.
create_clock -name clk_smp -period 7.5 [get_ports clk_smp]
set_clock_uncertainty -setup 0.20 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

# ---------------------------------------------------------------- hclk
# AHB-Lite bus clock from the north edge
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.20 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test pins
# Sign-off holds the test pins at their functional values. The flow's own
# sessions leave them free, so that shift paths are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # No scan shift in functional mode, so every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # Both asynchronous resets act in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- clk_smp interfaces
set smp_clock [at_mean_arrival clk_smp]

# Samples from the deserializer at the west edge
set_input_delay  {*}$smp_clock -max 3.00 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$smp_clock -min 0.00 [get_ports {smp_valid smp_data[*]}]

# Detection output at the east edge
set_input_delay  {*}$smp_clock -max 3.75 [get_ports det_ready]
set_input_delay  {*}$smp_clock -min 0.00 [get_ports det_ready]
set_output_delay {*}$smp_clock -max 3.75 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$smp_clock -min 0.00 [get_ports {det_valid det_data[*]}]

# Laser code select and trigger at the east edge
set_output_delay {*}$smp_clock -max 3.40 [get_ports {las_code_sel las_trigger}]
set_output_delay {*}$smp_clock -min 0.00 [get_ports {las_code_sel las_trigger}]

# ---------------------------------------------------------------- hclk interface
set bus_clock [at_mean_arrival hclk]

# AHB-Lite at the north edge. hresetn is released in step with hclk, so its
# recovery and removal are timed like the bus inputs.
set_input_delay  {*}$bus_clock -max 4.00 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$bus_clock -min 0.00 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$bus_clock -max 4.00 [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$bus_clock -min 0.00 [get_ports {hreadyout hrdata[*] hresp}]

# ---------------------------------------------------------------- scan and test
# scan_en and test_mode are static in functional operation and change only
# while the clocks are stopped. One nanosecond outside keeps the flow from
# rebuilding their fan-out for a speed at which it never switches. Their
# hclk registers are reached across the clock crossing bound below.
set_input_delay  {*}$smp_clock -max 1.00 [get_ports {scan_en test_mode}]
set_input_delay  {*}$smp_clock -min 0.00 [get_ports {scan_en test_mode}]

# Chains 0 to 18 run through clk_smp registers and chain 19 through the
# hclk registers, each with half its clock's period outside
set smp_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set smp_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$smp_clock -max 3.75 $smp_chain_in
set_input_delay  {*}$smp_clock -min 0.00 $smp_chain_in
set_output_delay {*}$smp_clock -max 3.75 $smp_chain_out
set_output_delay {*}$smp_clock -min 0.00 $smp_chain_out
set_input_delay  {*}$bus_clock -max 5.00 [get_ports {scan_in[19]}]
set_input_delay  {*}$bus_clock -min 0.00 [get_ports {scan_in[19]}]
set_output_delay {*}$bus_clock -max 5.00 [get_ports {scan_out[19]}]
set_output_delay {*}$bus_clock -min 0.00 [get_ports {scan_out[19]}]

# ---------------------------------------------------------------- reset input
# rst_smp_n is asserted asynchronously and reaches only the two stages of
# the reset synchronizer. Its release is bounded to one clk_smp period, and
# the synchronizer takes the place of a hold requirement.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# ---------------------------------------------------------------- clock crossings
# clk_smp and hclk are asynchronous. Every path between them ends at a
# two-stage synchronizer or at a snapshot register that a synchronized
# request qualifies, so each is bounded to one period of the faster clock
# without clock latency, and has no hold requirement.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
