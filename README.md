# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Detailed route: bank macros along the north and south edges, the crosspoint logic between them](runs/e9_routed_repair_layout.png)

The picture is the final layout of run `e9_routed_repair` (flow of commit df066ac), 213.84 by 142.56 um of die,
with signal and clock wires on M2 to M7 and the supply grid left out, drawn by `make picture PICTURE_WIRES=1`.

## Targets

Timing is judged at SS (0.63 V, 100 C) with 5% OCV, and hold at FF and TT as well. Sign-off figures come from
`make signoff` on run `e9_routed_repair` (flow of df066ac, run at d4b95b5), whose `signoff run` gave SIGNOFF PASS
with 28 checks passed, and whose own checks all passed (runs/e9_routed_repair.rst). Paths through the register files
and the power figures rest on their typical-only view and are estimates.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | d4b95b5 | sign-off bench `test=workload` |
| Uncontended latency | at most 18 cycles | 15 | d4b95b5 | sign-off bench `test=latency` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | met, WNS +8.1 ps | d4b95b5 | sign-off, `e9_routed_repair` |
| Hold | 10 ps uncertainty | met, +19.4 ps at SS, +13.4 ps at TT, +5.0 ps at FF | d4b95b5 | sign-off, `e9_routed_repair` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met | d4b95b5 | sign-off, `e9_routed_repair` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; sign-off `sdc` and `constrained` pass | d4b95b5 | sign-off, `e9_routed_repair` |
| Clock tree | sign-off's bars: pin slew at most 60 ps at TT, port registers within 60 ps of the mean | met, slew 31.1 ps, port registers within 35.5 ps | d4b95b5 | sign-off, `e9_routed_repair` |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 291 to 353 ps at SS, 62 ps spread; 174 to 216 ps at FF | d4b95b5 | `scripts/check_clock` on the sign-off parasitics |
| Global-route overflow | none | none | df066ac | `e9_routed_repair` |
| Detailed route | no violations | 0 markers | d4b95b5 | sign-off `routing`, `e9_routed_repair` |
| Layout rules | the kit's deck | no marker in 66 of 330 windows (sign-off's sample; the whole die not judged) | d4b95b5 | sign-off `drc`, `e9_routed_repair` |
| Placed instances | specification's estimate about 50,000 plus 16 SRAMs; planned size corrected to the count at `ENGINES` = 1, about 82,000 synthesized and 91,000 placed, since no engine count comes nearer (doc/plan.rst, runs/synth_engines.rst) | 89,059 after routing | d4b95b5 | sign-off, `e9_routed_repair` |
| Utilization | 47% at placement | 47.4% after placement repair; 49.6% routed (cells and macros over the core) | df066ac | `e8_gated_tree`, sign-off `e9_routed_repair` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 89,059 (LVT 28.1%, RVT 71.9%) | d4b95b5 | `scripts/check_layout` on the final database |
| Static IR drop per rail | at most 3%, of which 1% is the block's share | 0.91% VDD, 0.92% VSS (estimate, register file power from its typical view) | d4b95b5 | sign-off, `e9_routed_repair` |
| Idle standard-cell power | at most 15% of the sustained run's | 10.6%, 3.196 of 30.152 mW at TT (estimate) | d4b95b5 | `scripts/idle_power` on the sign-off parasitics |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | d4b95b5 | sign-off, `e9_routed_repair` |
| Coverage | 90% of lines and branches | 100%, 99.2% | d4b95b5 | sign-off, `e9_routed_repair` |

The class-1 revision `hasp_arb_eco` (run `e9_class_eco`, `make class-eco-signoff` at 5cb2ff3, runs/e9_class_eco.rst)
is the ECO script on the final database of `e9_routed_repair`:

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Equivalence | the routed ECO netlist proved against the changed RTL | sign-off `equiv` passes | 5cb2ff3 | sign-off, `e9_class_eco` |
| Cells added or moved | at most 300 | 164 added, 0 moved, 0 removed, 0 resized; 448 nets rerouted | 5cb2ff3 | sign-off `frozen` and goals |
| Frozen floorplan, pins, clock tree, scan order | unchanged | sign-off `frozen` passes; new flops on existing leaves and chains 2 and 16 | 5cb2ff3 | sign-off, `e9_class_eco` |
| Setup and hold | as the base | +8.1 ps at SS; hold +19.2 SS, +13.4 TT, +5.0 FF | 5cb2ff3 | sign-off, `e9_class_eco` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | not met: slew 0.412 ns against 0.32 on the six loads of the new synchronizer's output | 5cb2ff3 | sign-off `electrical` |
| Other sign-off checks | as the base | 28 of 29 pass (clocks, drop 0.92%, routing, deck sample, LVS, bench, coverage, mutants) | 5cb2ff3 | sign-off, `e9_class_eco` |
| Own checks | as the base | x-check, scan shift, layout, clock pass; idle power 10.6% | 5cb2ff3 | `e9_class_eco` |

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
| `make signoff` | the whole sign-off run and the own checks of the base, then of the class-priority revision (`make class-eco-signoff`); `ROUTED_ECO=0` finishes the base's detailed route without the repair |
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
| `scripts/check_floorplan.tcl` | floorplan and scan targets on a placed database: CI's shorter placement, and the flow's placement in `make signoff` (`make floorplan-check`) |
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

Release 1.0 is not signed off. The base revision `hasp_arb` is: `make signoff` on run `e9_routed_repair` gave
SIGNOFF PASS with every own check passing, and `signoff run --release` on the same layout gave SIGNOFF PASS with 29
checks (runs/e9_routed_repair.rst). The class-1 revision `hasp_arb_eco` gave SIGNOFF FAIL on one check, electrical,
where the new synchronizer's flop drives 180 um of wire to the banks' buffers (runs/e9_class_eco.rst). The ECO script
now buffers that net beside the flop, and that run has not been routed and signed off. Both revisions' verdicts come
from separate `make` runs on this checkout (base at d4b95b5, ECO at 5cb2ff3), not from one `make signoff` on a clean
checkout.

The RTL was frozen at commit b4bb6c6 and changed twice since, at ba0a901 and 2ed0b10, each time to put registers
with their own load enables behind clock gates (runs/e5_nested_gates.rst, runs/e8_gated_tree.rst). The outline was
fixed at freeze. The kit's deck judged sign-off's sample of 66 of the die's 330 windows, and the whole die has not
been run through it. The placed design is 1.8 times the specification's size estimate; runs/synth_engines.rst gives
the count by unit. On the gated RTL the CI's shorter placement, without repair, reads 45.9% utilization and leaves
one bank's logic on the far side of its macro, while the flow's placement passes the same check in `make signoff`.
The two items stand open in `signoff/pending`.
