# CLOCKS
create_clock -name clk -period 1200 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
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
# test_mode is low in functional operation, so the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {xbar_config* xbar_load}]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# CONTROL LINKS
set link_inputs [get_ports {link_req_valid* link_req_output* link_req_class*}]
set_input_delay {*}$core_clock -max 480 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set link_outputs [get_ports {link_gnt_valid* link_gnt_output* link_gnt_class*}]
set_output_delay {*}$core_clock -max 480 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# CROSSBAR
set xbar_outputs [get_ports {xbar_config* xbar_load}]
set_output_delay {*}$core_clock -max 600 $xbar_outputs
set_output_delay {*}$core_clock -min 0 $xbar_outputs

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_clock -max 1800 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 15 shift on clk and chain 16 on hclk. In this mode they reach only scan inputs that scan_en
# deselects, and they keep the shift budget's share of the period (30%).
set core_scan_inputs {}
set core_scan_outputs {}
for {set k 0} {$k < 16} {incr k} {
  lappend core_scan_inputs [get_ports "scan_in\[$k\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$k\]"]
}
set_input_delay {*}$core_clock -max 360 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 360 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ahb_clock -max 1200 [get_ports {scan_in[16]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ahb_clock -max 1200 [get_ports {scan_out[16]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[16]}]

# RESETS
# rst_n is asynchronous and reaches only its reset synchronizer, so its delay is bounded by one clk period
set_max_delay 1200 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so a removal check against it means nothing
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and reaches only its reset synchronizer, so its delay is bounded by one hclk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no clock, so a removal check against it means nothing
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# hclk to clk carries CONTROL, PORT_ENABLE and the snapshot request level into two-flop synchronizers. Their
# delay is bounded by one clk period so that a bit change reaches the first stage within a cycle.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizers resolve metastability, so a hold check across the crossing means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk carries STATUS.ready, the core reset state and the snapshot acknowledge into synchronizers. The held
# snapshot and the snapshot done flag change only with the acknowledge and are read only after it has crossed, so
# one hclk period bounds them all.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizers resolve metastability, and the held snapshot and done flag are stable when read, so hold means
# nothing here
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
