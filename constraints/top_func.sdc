# CORNER
# The views prepend the block's mean clock arrival at each corner (block_clock_arrival). The session
# names its corner in views_corner or, under sign-off, in SIGNOFF_CORNER.
if {[info exists ::views_corner]} {
  set corner $::views_corner
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  error "set views_corner to SS, TT or FF before reading these constraints"
}
set core_arrival [dict get $block_clock_arrival $corner clk]
set ahb_arrival [dict get $block_clock_arrival $corner hclk]

# CLOCKS
create_clock -name clk -period 1200 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
# The model's arcs count from its clock pins, which holds only with propagated clocks. With ideal clocks the
# timer takes the model's own insertion delay off its checks and clock-to-output arcs.
set_propagated_clock [all_clocks]

# TEST INPUTS
# test_mode and scan_en are low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 4 [all_outputs]
set_load 10 [get_ports {xbar_config* xbar_load}]

# PORT BUDGETS
# The block's budgets count from the mean clock arrival at its registers. The model times its ports from
# its clock pins, so input delays here add that arrival to the budget and output delays take it off.

# CONTROL LINKS
set link_inputs [get_ports {link_req_valid* link_req_output* link_req_class*}]
set_input_delay -clock clk -max [expr {$core_arrival + 480}] $link_inputs
set_input_delay -clock clk -min $core_arrival $link_inputs
set link_outputs [get_ports {link_gnt_valid* link_gnt_output* link_gnt_class*}]
set_output_delay -clock clk -max [expr {480 - $core_arrival}] $link_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $link_outputs

# CROSSBAR
set xbar_outputs [get_ports {xbar_config* xbar_load}]
set_output_delay -clock clk -max [expr {600 - $core_arrival}] $xbar_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $xbar_outputs

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay -clock hclk -max [expr {$ahb_arrival + 1800}] $ahb_inputs
set_input_delay -clock hclk -min $ahb_arrival $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay -clock hclk -max [expr {1800 - $ahb_arrival}] $ahb_outputs
set_output_delay -clock hclk -min [expr {-$ahb_arrival}] $ahb_outputs

# SCAN PORTS
# In this mode the chains keep 30% of their clock's period
set core_scan_inputs {}
set core_scan_outputs {}
for {set k 0} {$k < 16} {incr k} {
  lappend core_scan_inputs [get_ports "scan_in\[$k\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$k\]"]
}
set_input_delay -clock clk -max [expr {$core_arrival + 360}] $core_scan_inputs
set_input_delay -clock clk -min $core_arrival $core_scan_inputs
set_output_delay -clock clk -max [expr {360 - $core_arrival}] $core_scan_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $core_scan_outputs
set_input_delay -clock hclk -max [expr {$ahb_arrival + 1200}] [get_ports {scan_in[16]}]
set_input_delay -clock hclk -min $ahb_arrival [get_ports {scan_in[16]}]
set_output_delay -clock hclk -max [expr {1200 - $ahb_arrival}] [get_ports {scan_out[16]}]
set_output_delay -clock hclk -min [expr {-$ahb_arrival}] [get_ports {scan_out[16]}]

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
# The held snapshot reaches ahb_hrdata from clk registers. It changes only with the snapshot acknowledge and
# is read after that has crossed, so one hclk period bounds it, as inside the block.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The held snapshot is stable when read, so hold across the crossing means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
