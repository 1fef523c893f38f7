# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Detailed route: bank macros along the north and south edges, the crosspoint logic between them](runs/e12_release_layout.png)

The picture is the final layout of the base in run `e12_release` (commit 3bb7242), 213.84 by 142.56 um of die,
with signal and clock wires on M2 to M7 and the supply grid left out, drawn by `make picture PICTURE_WIRES=1`.

## Targets

Every figure below comes from run `e12_release` (runs/e12_release.rst): one `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit 3bb7242 whose build folder held `e10_release`'s stage databases up to the routed ECO, whose
inputs are unchanged since that run (`e10_release` was the same command on a fresh clone of cd76641 with an empty
build folder). It ran the pin access stage, finishing, the GDS, the whole sign-off of the base and its own checks,
the class-1 ECO on the base's final database, and the whole sign-off of the revision and its own checks; then
`scripts/deck_drc` on each revision's whole GDS. Timing is judged at SS (0.63 V, 100 C) with 5% OCV, and hold at FF
and TT as well. Paths through the register files and the power figures rest on their typical-only view and are
estimates.

Base revision `hasp_arb`: SIGNOFF PASS, 27 checks passed (`lock` not applicable in the clone; see Status).

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | 3bb7242 | sign-off bench `test=workload`, `e12_release` |
| Uncontended latency | at most 18 cycles | 15 | 3bb7242 | sign-off bench `test=latency`, `e12_release` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | met, WNS +7.7 ps | 3bb7242 | sign-off, `e12_release` |
| Hold | 10 ps uncertainty | met, +24.5 ps at SS, +15.3 ps at TT, +6.0 ps at FF | 3bb7242 | sign-off, `e12_release` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met | 3bb7242 | sign-off, `e12_release` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; sign-off `sdc` and `constrained` pass | 3bb7242 | sign-off, `e12_release` |
| Clock tree | sign-off's bars: pin slew at most 60 ps at TT, port registers within 60 ps of the mean | met, slew 32.4 ps, port registers within 36.6 ps | 3bb7242 | sign-off, `e12_release` |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 290.7 to 357.8 ps at SS, 67.1 ps spread; 173.4 to 218.2 ps at FF | 3bb7242 | `scripts/check_clock` on the sign-off parasitics, `e12_release` |
| Global-route overflow | none | none | 3bb7242 | `e12_release` |
| Detailed route | no violations | 0 markers, 0 opens | 3bb7242 | sign-off `routing`, `e12_release` |
| Layout rules | the kit's deck | sign-off: no marker in its 66 of 330 windows (27,664 in the 16 rules that stock blocks break). Whole die (own check): PASS, every rule ran; the 16 rules with markers are broken by the stock block or in sign-off's sample; the 3 M1.S.4-5 markers of `e11_deck` are gone (runs/e12_release.rst) | 3bb7242 | sign-off `drc`, `scripts/deck_drc`, `e12_release` |
| Placed instances | specification's estimate about 50,000 plus 16 SRAMs; planned size corrected to the count at `ENGINES` = 1, about 82,000 synthesized and 91,000 placed, since no engine count comes nearer (doc/plan.rst, runs/synth_engines.rst) | 89,056 after routing, 3,722 of them hold buffers (runs/e10_release.rst) | 3bb7242 | sign-off, `e12_release` |
| Utilization | 47% at placement | 47.4% after placement repair; 49.6% routed (cells and macros over the core) | 3bb7242 | `make floorplan-check`, sign-off, `e12_release` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 89,056 (LVT 28.0%, RVT 72.0%) | 3bb7242 | `scripts/check_layout` on the final database, `e12_release` |
| Static IR drop per rail | at most 3%, of which 1% is the block's share | 0.91% VDD, 0.92% VSS (estimate, register file power from its typical view) | 3bb7242 | sign-off, `e12_release` |
| Idle standard-cell power | at most 15% of the sustained run's | 10.6%, 3.195 of 30.151 mW at TT (estimate) | 3bb7242 | `scripts/idle_power` on the sign-off parasitics, `e12_release` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 3bb7242 | sign-off, `e12_release` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 3bb7242 | sign-off, `e12_release` |

Class-1 revision `hasp_arb_eco`, the ECO script on the base's final database in the same run: SIGNOFF PASS, 28
checks passed.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Equivalence | the routed ECO netlist proved against the changed RTL | sign-off `equiv` passes | 3bb7242 | sign-off, `e12_release` |
| Cells added or moved | at most 300 | 165 added, 0 moved, 0 removed, 0 resized; 437 nets rerouted | 3bb7242 | sign-off `frozen` and goals, `e12_release` |
| Frozen floorplan, pins, clock tree, scan order | unchanged | sign-off `frozen` passes; new flops on existing leaves and chains 2 and 16 | 3bb7242 | sign-off, `e12_release` |
| Setup and hold | as the base | +7.7 ps at SS; hold +24.5 SS, +15.3 TT, +6.0 FF | 3bb7242 | sign-off, `e12_release` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met, worst slew 0.264 ns against 0.32 | 3bb7242 | sign-off `electrical`, `e12_release` |
| Other sign-off checks | as the base | all pass (clocks 32.4 ps and 36.7 ps, drop 0.92%, routing, deck sample, LVS, bench, coverage, mutants) | 3bb7242 | sign-off, `e12_release` |
| Layout rules, whole die | as the base | own check PASS: every rule ran; the 16 rules with markers are broken by the stock block or in sign-off's sample | 3bb7242 | `scripts/deck_drc`, `e12_release` |
| Own checks | as the base | x-check, scan shift, layout (SLVT 0%), clock pass; idle power 10.6% | 3bb7242 | `e12_release` |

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
| `make access` | the nets that reach a cell pin through a V1 spot that the deck forbids (`ACCESS_BLOCKED`) routed again, the cell moved to the other track phase where the router finds no other access |
| `make final` | extraction, reports and the database, DEF, netlist and SPEF that sign-off reads |
| `make gds` | GDS streamed with KLayout |
| `make signoff` | the whole sign-off run and the own checks of the base, then of the class-priority revision (`make class-eco-signoff`); `ROUTED_ECO=0` finishes the base's detailed route without the repair |
| `make views` | the hand-off views of a revision, and `make views-check` reads them back |
| `make eco-source`, `eco-bench`, `eco-faults`, `eco-synth` | the class-priority revision's sources, bench, wrong designs and synthesis |
| `make class-eco` | the physical ECO of that revision on the routed base database |
| `make picture` | the layout picture of a database, with its wires for `PICTURE_WIRES=1` |
| `make deck-drc` | the flow's KLayout deck over the whole GDS, a copy per rule section, seven at a time (`make deck-stock` builds its stock reference; `make class-eco-deck-drc` for the revision) |
| `make cell-count` | placed cells by unit and origin, hold buffers on register-file inputs apart |
| `make ci-place` | the shorter flow through global placement that CI runs |

The test command, which CI runs, is

    signoff run signoff/hasp_arb.toml --only lock,design,bench,coverage,mutants -j 8

and `.ci/run` adds the bench with the snapshot probe, the flow through global placement, `signoff run --early` on
the placed database and the floorplan and scan check, and runs each own check once on a damaged input.

`make signoff` builds the design to GDS, runs the whole `signoff run signoff/hasp_arb.toml` in both modes and at
every corner, and then the project's own checks, then the same for the class-1 revision. The own checks are

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | floorplan and scan targets on a placed database: CI's shorter placement, and the flow's placement in `make signoff` (`make floorplan-check`) |
| `scripts/scan_shift` | a shift through every chain of the stitched netlist |
| `scripts/xcheck` | no control output unknown after reset, in a four-state Icarus simulation |
| `scripts/probe_bench` | the bench with a probe that fails when the held snapshot changes under a counter read |
| `scripts/check_layout` | SLVT share, utilization, outline and pin sides of the final database |
| `scripts/check_clock` | insertion delay and skew of both clocks, with the macro clock pins |
| `scripts/idle_power` | idle standard-cell power against the sustained run's, on the final netlist |
| `scripts/deck_drc` | the kit's deck on the whole die, each rule's markers held to the flow's stock block and to sign-off's sample; `make deck-drc` and `make class-eco-deck-drc`, run on their own, since the deck takes about 80 minutes on this die |

`scripts/path_excerpt` prints the worst path of each of sign-off's timing reports for the run records, and
`scripts/marker_picture` draws a deck marker over the layout around it.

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

Both revisions are signed off, and the kit's whole deck passes on both. Run `e12_release` (runs/e12_release.rst)
gave SIGNOFF PASS for both revisions, in both modes and at every corner, and every own check of both passed,
the whole-die deck included:

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    DECK DRC: PASS   (hasp_arb and hasp_arb_eco)

The run is `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit 3bb7242 whose build folder held the
stage databases of `e10_release` up to the routed ECO; those stages' inputs are unchanged since `e10_release`, which
was the same command on a fresh clone of cd76641 with an empty build folder (runs/e10_release.rst). A run of
3bb7242 from an empty build folder did not give the same layout: from the tree stage on, the flow is not
repeatable to the byte (one cell more mirrored by the detailed placer, -28.7 ps against -27.9 at global route), and
on its layout the access stage needed its second round, which stopped on faults of the stage that d1032c0 and
597ed38 fix (runs/e12_release.rst). That run goes on at 597ed38; until it ends, the flow from an empty folder to a signed-off
layout with this stage rests on `e10_release` and on this run. In the clone sign-off found no locked limits to compare against, so
`lock` was not applicable there; `signoff run --only lock` on the same files in the project's checkout passed for
both. `signoff run --release` on the same databases gave SIGNOFF PASS with 28 checks for the base and 29 for the
revision, with the figures held to the record of `e10_release`. The ECO added 165 cells and moved, removed and
resized none.

Sign-off's `drc` judges the kit's deck on 66 of the die's 330 windows. `scripts/deck_drc` runs the whole deck over
each revision's whole GDS and holds each rule's markers to the flow's stock gcd and to sign-off's sample. Every rule
ran on the whole of both dies; the latch-up rule ACTIVE.LUP.1 ran with its 30 um sizing in two steps, which give
the same region, and the V1 section tiled, since neither ended in hours as shipped, and the own tests in `make
deck-drc-test` hold both forms to the shipped ones on small cases only. All 16 rules with markers are broken by the
stock block or have markers in sign-off's sample. The three M1.S.4-5 markers of run `e11_deck` (the router's V1
cut onto pin A2 of three AO31x2 cells, runs/e11_deck_m1s45.png) are gone: the new stage `make access`
(`flow/access.tcl`) routes again every net that reaches a pin through a V1 spot listed in `ACCESS_BLOCKED`, with
M1 and V1 blocked over the spot, and on this die round 1 cleared all three (runs/e12_access_m1s45.png). Its second
round moves a cell to the other track phase where the router finds no other access; since d1032c0 it runs in a
session of its own, since the router keeps round 1's blockages in its session.

The RTL was frozen at commit b4bb6c6 and changed twice since, at ba0a901 and 2ed0b10, each time to put registers
with their own load enables behind clock gates (runs/e5_nested_gates.rst, runs/e8_gated_tree.rst). The outline was
fixed at freeze. The placed design is 1.8 times the specification's size estimate; runs/synth_engines.rst gives
the count by unit. On the gated RTL the CI's shorter placement, without repair, reads 45.9% utilization and leaves
one bank's logic on the far side of its macro, while the flow's placement passes the same check in `make signoff`.
The two items stand open in `signoff/pending`.
