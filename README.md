# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Globally routed layout: bank macros along the north and south edges, the crosspoint logic between them](runs/e5_route_global_layout.png)

The picture is the globally routed design of run `e5_nested_gates` (commit ba0a901), 213.84 by 142.56 um of die,
drawn by `make picture`.

## Targets

Timing is judged at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well. Figures marked as estimates rest on
placement or global-route parasitics, or on the typical-only SRAM view, not on a sign-off run.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | ba0a901 | bench `test=workload` |
| Uncontended latency | at most 18 cycles | 15 | ba0a901 | bench `test=latency` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | WNS -39.1 ps, TNS -1.46 ns at global route (estimate) | ba0a901 | `e5_nested_gates` |
| Hold at FF | 10 ps uncertainty | -42.3 ps at global route after bounded repair (estimate) | ba0a901 | `e5_nested_gates` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met at global route (estimate) | ba0a901 | `e5_nested_gates` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; `signoff --early` passes with the built tree | ba0a901 | `e5_nested_gates` global route |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 348 to 465 ps at SS with the macro pins, 117 ps spread (estimate) | ba0a901 | `scripts/check_clock -estimate` on the global route |
| Global-route overflow | none | 0 | ba0a901 | `e5_nested_gates` |
| Placed instances | near 50,000 plus 16 SRAMs | 82,634 after placement, 88,497 after the clock tree | ba0a901 | `e5_nested_gates` |
| Utilization | 47% | 47.3% after placement repair, taps and macros included | ba0a901 | `e5_nested_gates` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 90,613 (LVT 28.2%, RVT 71.8%) | ba0a901 | `scripts/check_layout` on the global route |
| Static IR drop per rail | at most 3% | 1.14% (estimate, placement, default activity) | b4bb6c6 | `e4_frozen` |
| Idle standard-cell power | at most 15% of the sustained run's | 14.2%, 4.67 of 32.90 mW (estimate, placement parasitics, typical) | ba0a901 | `scripts/idle_power -estimate` on the global route |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | ba0a901 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100%, 98.8% | ba0a901 | `signoff --only coverage` |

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
| `make final` | extraction, reports and the database, DEF, netlist and SPEF that sign-off reads |
| `make gds` | GDS streamed with KLayout |
| `make signoff` | the whole sign-off run and the own checks |
| `make picture` | the layout picture of a database |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
| `design.json` | design description read by sign-off |

## Status

Not signed off. The RTL was frozen at commit b4bb6c6, and changed once since, at ba0a901, to take registers with
their own load enables out from behind the coarse clock gates (runs/e5_nested_gates.rst). The outline was fixed at
freeze. The design is routed globally with no overflow, 39 ps short of setup and 42 ps short of hold on
global-route parasitics (estimates). Detailed routing did not converge in the time it had (174 violations after 34 iterations), so GDS and the whole
sign-off run are not done yet, and every check that
needs them is open in `signoff/pending`. The placed design is 1.7 times the specification's size estimate;
runs/synth_engines.rst gives the count by unit.
