include = "signoff/hasp_arb_metal.limits.toml"
design = "$metal/source/design.json"

# make metal-source writes the patched sources and their design.json under the revision's build folder
[vars]
metal = "build/metal"

[files]
synth = "$metal/synth/hasp_arb.v"
odb = "$metal/final.odb"
gds = "$metal/final.gds"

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
from = ["u_ahb.control_enable_reg", "u_ahb.port_enable[*]_reg"]
gated_by = ["core_reset_reg"]
reason = "CONTROL.enable and PORT_ENABLE are levels that take effect at a slot boundary, and each bit reaches clk through its own two-flop synchronizer, whose clock gate closes in core reset"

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
files = ["$metal/source/tb/hasp_arb_model.sv", "$metal/source/tb/hasp_arb_scoreboard.sv",
         "$metal/source/tb/hasp_arb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=overflow"]

# FROZEN LAYOUT
# A metal-only change on the base's final database. Every cell stands where it stood in the base, fill included,
# and only the wiring of the nets whose pins change is new. The layers below are the masks that it leaves as
# they were.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the read-only term is built from spare cells of the base, rewired on M2 to M4 with their cuts and M1 landings, so no cell is added, removed, moved or resized"

# No cell added, removed, moved or resized, and only the nets of the six spares and their ties routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
