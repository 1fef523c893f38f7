# CLOCKS
# The tester shifts both domains at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST INPUTS
# test_mode is high while the chains shift, so the reset synchronizers pass rst_n and hresetn straight through
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {xbar_config* xbar_load}]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# CORE PORTS
set core_inputs [get_ports {link_req_valid* link_req_output* link_req_class*}]
set core_outputs [get_ports {link_gnt_valid* link_gnt_output* link_gnt_class* xbar_config* xbar_load}]
for {set k 0} {$k < 16} {incr k} {
  lappend core_inputs [get_ports "scan_in\[$k\]"]
  lappend core_outputs [get_ports "scan_out\[$k\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AHB PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[16]}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[16]}]
set_input_delay {*}$ahb_clock -max 3000 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 3000 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# RESETS
# With the synchronizers bypassed rst_n reaches the core flops directly. The tester holds it steady while it
# shifts, and one clk period bounds its delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so a removal or hold check against it means nothing
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches the AHB flops directly in the same way, bounded by one hclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no clock, so a removal or hold check against it means nothing
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# Chains never cross domains, so clk and hclk meet only on the functional crossings, whose D inputs scan_en
# deselects. They keep a bound of one destination period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The functional crossings are synchronized, so a hold check across them means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bound of one hclk period on the functional crossings into hclk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The functional crossings into hclk are synchronized or held, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
