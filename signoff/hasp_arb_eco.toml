include = "signoff/hasp_arb_eco.limits.toml"
design = "$eco/source/design.json"

# make eco-source writes the patched sources and their design.json under the ECO build folder
[vars]
eco = "build/eco"

# The routed ECO database and its GDS, written by make class-eco
[files]
synth = "$eco/synth/hasp_arb.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports have no function outside shift, and the specification gives them no budget there. They are held to
# the shift budget's share of the clk period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are put in by the flow after floorplan and global placement, and the scan ports stand in the RTL with scan_out tied low"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.control_enable_reg", "u_ahb.control_class_priority_reg", "u_ahb.port_enable[*]_reg"]
gated_by = ["core_reset_reg"]
reason = "CONTROL.enable, CONTROL.class_priority and PORT_ENABLE are levels, and each bit reaches clk through its own two-flop synchronizer, whose clock gate closes in core reset. The enables take effect at a slot boundary and class_priority at the class choice of each grant"

[[crossing]]
scheme = "synchroniser"
from = ["ready_reg", "core_reset_reg"]
reason = "STATUS.ready and the core reset state are levels, each reaching hclk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.snapshot_request_reg", "u_counters.snapshot_acknowledge_reg"]
reason = "the snapshot request and acknowledge are the levels of a four-phase handshake, each crossing through a two-flop synchronizer, and the request also falls once the core is seen in reset"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data[*]_reg"]
to = ["ahb_hrdata"]
reason = "the held snapshot is loaded only at the edge at which the acknowledge rises with the counters out of reset, and the AHB read mux passes it only while busy is 0, that is while the request is 0 and the synchronized acknowledge is 0 or the core is seen in reset, in which no copy is taken"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_done_reg"]
reason = "the done flag changes only at the edge at which the acknowledge changes, and the AHB side loads it into the response only once the synchronized acknowledge is 1"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight to the flops and holds them steady while it shifts"

# The design.json of the revision holds twelve runs, the most a bench may have, so the second random seed stands
# here. The overflow run drives 65,536 arrivals into one VOQ class, about 262,000 cycles, which is too long to
# repeat in every gate-level start.
[[extra_bench]]
top = "hasp_arb_tb"
files = ["$eco/source/tb/hasp_arb_model.sv", "$eco/source/tb/hasp_arb_scoreboard.sv", "$eco/source/tb/hasp_arb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=overflow"]

# FROZEN LAYOUT
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ahb.control_class_priority_reg", "u_class_priority_sync.stage1_reg", "class_priority_sync_reg"]
reason = "the three new flops are sinks on existing leaf nets of the tree (the register gate of CONTROL and PORT_ENABLE, and the enable synchronizers' gate), and no clock cell is added, moved or resized"

# The physical ECO adds or moves at most 300 cells
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 300
