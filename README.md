# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Detailed route: bank macros along the north and south edges, the crosspoint logic between them](runs/e7_route_layout.png)

The picture is the detailed route of run `e7_route` (commit b4ba349), 213.84 by 142.56 um of die, with signal and
clock wires on M2 to M7 and the supply grid left out, drawn by `make picture PICTURE_WIRES=1`.

## Targets

Timing is judged at SS (0.63 V, 100 C) with 5% OCV, and hold at FF and TT as well. Sign-off figures come from the
whole `signoff run` on the detailed route of `e7_route` (flow of b4ba349, finished without the routed repair), whose
recorded verdict was SIGNOFF OPEN with slack and clocks open (runs/e7_route.rst). The block is not signed off. Paths
through the register files and the power figures rest on their typical-only view and are estimates.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | b4ba349 | sign-off bench `test=workload` |
| Uncontended latency | at most 18 cycles | 15 | b4ba349 | sign-off bench `test=latency` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | not met: WNS -63.6 ps, TNS -2.96 ns, 175 endpoints | b4ba349 | sign-off, `e7_route` |
| Hold | 10 ps uncertainty | not met: -42.1 ps at SS, -44.6 ps at TT, -44.1 ps at FF | b4ba349 | sign-off, `e7_route` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met (only `clk` paths miss) | b4ba349 | sign-off, `e7_route` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; sign-off `sdc` and `constrained` pass | b4ba349 | sign-off, `e7_route` |
| Clock tree | sign-off's bars: pin slew at most 60 ps at TT, port registers within 60 ps of the mean | not met: slew 117.7 ps (248 pins), port registers 72.9 ps (24 of 1,109) | b4ba349 | sign-off, `e7_route` |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 313 to 446 ps at SS, 133 ps spread; 188 to 288 ps at FF | b4ba349 | `scripts/check_clock` on the sign-off parasitics |
| Global-route overflow | none | 1 gcell | 69ac845 | `e7_route` |
| Detailed route | no violations | 0 markers | b4ba349 | sign-off `routing`, `e7_route` |
| Layout rules | the kit's deck | no marker in 66 of 330 windows (sign-off's sample; the whole die not yet judged) | b4ba349 | sign-off `drc`, `e7_route` |
| Placed instances | specification's estimate about 50,000 plus 16 SRAMs; planned size corrected to the count at `ENGINES` = 1, about 82,000 synthesized and 91,000 placed, since no engine count comes nearer (doc/plan.rst, runs/synth_engines.rst) | 91,018 after routing | b4ba349 | sign-off, `e7_route` |
| Utilization | 47% at placement | 47.3% after placement repair; 50.8% routed (cells and macros over the core) | b4ba349 | `e5_nested_gates`, sign-off `e7_route` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 91,018 (LVT 27.7%, RVT 72.3%) | b4ba349 | `scripts/check_layout` on the final database |
| Static IR drop per rail | at most 3%, of which 1% is the block's share | 1.13% VDD, 1.24% VSS at the register files (estimate, register file power from its typical view); over the share | b4ba349 | sign-off, `e7_route` |
| Idle standard-cell power | at most 15% of the sustained run's | not met: 15.05%, 5.169 of 34.349 mW at TT (estimate) | b4ba349 | `scripts/idle_power` on the sign-off parasitics |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | b4ba349 | sign-off, `e7_route` |
| Coverage | 90% of lines and branches | 100%, 99.2% | b4ba349 | sign-off, `e7_route` |

## Build and test

`make` runs the flow stage by stage into `build/flow/`, one database per stage, and redoes a stage only when the
content of its inputs changes:

| Target | Stage |
|---|---|
| `make synth` | Yosys synthesis, clock gating and a cell count by unit |
| `make floorplan` | outline, macro rows, pins, taps |
| `make pdn` | power grid |
| `make place` | scan flop swap, placement, chain stitching, repair |
| `make grt` | global route and repair on its parasitics, layout and congestion pictures |
| `make cts` | clock gates copied to the leaves, clock tree, repair at both corners |
| `make route-global` | global route after the tree, and bounded repair on its parasitics |
| `make route` | fill and detailed route, stopped at a bound of iterations |
| `make eco` | repair of setup and hold on the extracted parasitics of the detailed route |
| `make eco-route` | detailed route of the nets that the repair changed, and extraction |
| `make final` | extraction, reports and the database, DEF, netlist and SPEF that sign-off reads |
| `make gds` | GDS streamed with KLayout |
| `make signoff` | the whole sign-off run and the own checks (`ROUTED_ECO=0` finishes the detailed route without the repair) |
| `make views` | the hand-off views of a revision, and `make views-check` reads them back |
| `make eco-source`, `eco-bench`, `eco-faults`, `eco-synth` | the class-priority revision's sources, bench, wrong designs and synthesis |
| `make class-eco` | the physical ECO of that revision on the routed base database |
| `make picture` | the layout picture of a database, with its wires for `PICTURE_WIRES=1` |
| `make ci-place` | the shorter flow through global placement that CI runs |

The test command, which CI runs, is

    signoff run signoff/hasp_arb.toml --only lock,design,bench,coverage,mutants -j 8

and `.ci/run` adds the bench with the snapshot probe, the flow through global placement, `signoff run --early` on
the placed database and the floorplan and scan check, and runs each own check once on a damaged input.

`make signoff` builds the design to GDS, runs the whole `signoff run signoff/hasp_arb.toml` in both modes and at
every corner, and then the project's own checks. These are

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | floorplan and scan targets on a placed database |
| `scripts/scan_shift` | a shift through every chain of the stitched netlist |
| `scripts/xcheck` | no control output unknown after reset, in a four-state Icarus simulation |
| `scripts/probe_bench` | the bench with a probe that fails when the held snapshot changes under a counter read |
| `scripts/check_layout` | SLVT share, utilization, outline and pin sides of the final database |
| `scripts/check_clock` | insertion delay and skew of both clocks, with the macro clock pins |
| `scripts/idle_power` | idle standard-cell power against the sustained run's, on the final netlist |

`scripts/path_excerpt` prints the worst path of each of sign-off's timing reports for the run records.

## Tools

- `signoff`, the installed command that is the project's sign-off tool (`signoff help`). Only its SIGNOFF PASS
  counts as signed off.
- Yosys 0.69, with `read_slang` built in
- OpenROAD (26Q2 build), with the ASAP7 platform under `$FLOW_HOME/platforms/asap7` and `PDK_ROOT=/opt/pdk`
- Verilator 5.046 for the testbench, Icarus Verilog 13.0 for the four-state and scan simulations
- KLayout 0.30.8, and Debian's `tcllib` for the Tcl scripts

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the kit's register file and clock gate |
| `tb/` | testbench and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts and the flow settings |
| `scripts/` | the project's own checks |
| `tests/` | inputs for the own checks, including damaged inputs that must fail |
| `signoff/` | sign-off configuration of both revisions, the locked limits and the pending list |
| `eco/` | the class-priority revision `hasp_arb_eco`: its RTL, model and bench patch, the physical ECO script and their make rules |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
| `design.json` | design description read by sign-off |

## Status

Not signed off. The RTL was frozen at commit b4bb6c6, and changed once since, at ba0a901, to take registers with
their own load enables out from behind the coarse clock gates (runs/e5_nested_gates.rst). The outline was fixed at
freeze. The last whole sign-off run, on the detailed route of `e7_route`, was SIGNOFF OPEN with 26 checks passed
(runs/e7_route.rst, runs/signoff.csv): routing, the kit's deck on its sample of windows and electrical pass, where
`e6_route` had failed them. Setup misses by 63.6 ps in the engine's accept step and hold by up to 44.6 ps, and the
clock tree misses the slew and port-register bars. Idle power reads 15.05% against 15%, and the static drop 1.24%
against the block's 1% share. Each stands in `signoff/pending` with its figure. The placed design is 1.8 times the
specification's size estimate; runs/synth_engines.rst gives the count by unit.

Commit 2ed0b10 changed the RTL (issue registers behind clock gates), the clock tree, the wire estimates and the
macro straps for the next run, `e8_gated_tree` (runs/e8_gated_tree.rst). Its detailed route left no marker, but
sign-off could not read its netlist, where the new tree's buffers and their nets shared names; df066ac fixes the
tree stage, which must run again with all after it. On
that RTL the CI's shorter placement, without repair, reads 45.9% utilization and leaves one bank's logic on the far
side of its macro, while the flow's placement passes both. The two items stand open in `signoff/pending`.
