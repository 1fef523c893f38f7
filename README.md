# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Detailed route: bank macros along the north and south edges, the crosspoint logic between them](runs/e20_signoff_layout.png)

The picture is the final layout of the base in run `e20_signoff` (commit 4cb79e9), 213.84 by 142.56 um of die,
with signal and clock wires on M2 to M7 and the supply grid left out, drawn by `make picture PICTURE_WIRES=1`.
The 56 groups of spare cells are hidden by the wires there; runs/e15_release_spares.png draws them over the cells
alone for release 1.1's layout (`make picture PICTURE_MARK='spare_*'`), and the spare placement step is the same.

## Releases

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | cecfd37 | `e12_clean` (runs/e12_release.rst) | SIGNOFF PASS `hasp_arb` (27 checks) and `hasp_arb_eco` (28); whole-die deck PASS on both |
| 1.1 | dfbb882 | `e16_release` (runs/e16_release.rst) | one `make signoff` from an empty build folder: SIGNOFF PASS `hasp_arb` (27 checks), `hasp_arb_eco` (28) and `hasp_arb_metal` (28), every own check passing; `signoff run --release` PASS on each (28, 29, 29); views of each built and read back; whole-die deck PASS on each layout |

Both releases hold the AHB bus (`ahb_hreadyout` low) for as long as `clk` stays stopped in core reset while a
`SNAPSHOT` write waits, or after a stopped `clk` has left the snapshot acknowledge set. The head mends it (Status)
and is not released: its run `e20_signoff` gives SIGNOFF OPEN on each revision, with the standard-cell power goal
of 17.4 mW the only item open (signoff/pending). Release 1.0 also lacks the metal-only revision and the spares.

## Targets

Every figure below comes from run `e20_signoff` (runs/e20_signoff.rst): `make signoff SIGNOFF_ARGS=--record` on a
fresh clone of 4cb79e9 with an empty build folder, which built the base, signed it off with its own checks, and
made the class-1 ECO from its final database and signed it off with its own checks. The metal-only revision was
made from the same base folder at 15deaac, whose base inputs are 4cb79e9's, and signed off with its own checks
(the metal-only ECO needs M4 on this base, which 15deaac allows). Timing is judged at SS (0.63 V, 100 C) with 5%
OCV, and hold at FF and TT as well. Paths through the register files and the power figures rest on their
typical-only view and are estimates.

Base revision `hasp_arb`: SIGNOFF OPEN, 27 checks passed (`lock` among them), the cell power goal open.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | 4cb79e9 | sign-off bench `test=workload`, `e20_signoff` |
| Uncontended latency | at most 18 cycles | 15 | 4cb79e9 | sign-off bench `test=latency`, `e20_signoff` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | met, WNS +7.0 ps | 4cb79e9 | sign-off, `e20_signoff` |
| Hold | 10 ps uncertainty | met, +20.8 ps at SS, +16.0 ps at TT, +7.3 ps at FF | 4cb79e9 | sign-off, `e20_signoff` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met | 4cb79e9 | sign-off, `e20_signoff` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; sign-off `sdc` and `constrained` pass | 4cb79e9 | sign-off, `e20_signoff` |
| Clock tree | sign-off's bars: pin slew at most 60 ps at TT, port registers within 60 ps of the mean | met, slew 36.7 ps, port registers within 30.6 ps | 4cb79e9 | sign-off, `e20_signoff` |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 292.2 to 351.7 ps at SS, 59.6 ps spread; 173.3 to 210.1 ps at FF | 4cb79e9 | `scripts/check_clock` on the sign-off parasitics, `e20_signoff` |
| Global-route overflow | none | none at the global route after the tree, which stops the flow on any overflow (`make grt-overflow-test`) | 4cb79e9 | flow, `e20_signoff` |
| Detailed route | no violations | 0 markers, 0 opens | 4cb79e9 | sign-off `routing`, `e20_signoff` |
| Layout rules | the kit's deck | sign-off: no marker in its 66 of 330 windows (26,780 in the 16 rules that stock blocks break). Whole die (own check): PASS, all 258 rules ran; the 17 rules with markers (8,281) are broken by the stock block or in sign-off's sample | 4cb79e9 | sign-off `drc`, `scripts/deck_drc` on the base GDS, `e20_signoff` |
| Placed instances | specification's estimate about 50,000 plus 16 SRAMs; planned size corrected to the count at `ENGINES` = 1, about 82,000 synthesized and 91,000 placed, since no engine count comes nearer (doc/plan.rst, runs/synth_engines.rst) | 87,711 after routing, 3,839 of them hold buffers and 840 spare cells (`make cell-count`) | 4cb79e9 | sign-off, `e20_signoff` |
| Utilization | 47% at placement | 47.0% at placement; 49.3% routed (cells and macros over the core) | 4cb79e9 | `make floorplan-check`, sign-off, `e20_signoff` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 87,711 (LVT 32.2%, RVT 67.8%) | 4cb79e9 | `scripts/check_layout` on the final database, `e20_signoff` |
| Static IR drop per rail | at most 3%, of which 1% is the block's share | 0.95% VDD, 0.92% VSS (estimate, register file power from its typical view) | 4cb79e9 | sign-off, `e20_signoff` |
| Standard-cell power, sustained window | goal at most 17.4 mW | 19.05 mW (11.53 combinational, 3.84 sequential, 3.68 clock network), missed (signoff/pending) | 4cb79e9 | sign-off goals, `e20_signoff` |
| Idle standard-cell power | at most 15% of the sustained run's | 11.0%, 3.246 of 29.620 mW at TT (estimate) | 4cb79e9 | `scripts/idle_power` on the sign-off parasitics, `e20_signoff` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 4cb79e9 | sign-off, `e20_signoff` |
| Coverage | 90% of lines and branches | 100%, 99.2% | 4cb79e9 | sign-off, `e20_signoff` |

Class-1 revision `hasp_arb_eco`, the ECO script on the base's final database in the same run: SIGNOFF OPEN, 28
checks passed, the cell power goal open.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Equivalence | the routed ECO netlist proved against the changed RTL | sign-off `equiv` passes | 4cb79e9 | sign-off, `e20_signoff` |
| Cells added or moved | at most 300 | 167 added, 0 moved, 0 removed, 0 resized; 383 nets rerouted | 4cb79e9 | sign-off `frozen` and goals, `e20_signoff` |
| Frozen floorplan, pins, clock tree, scan order | unchanged | sign-off `frozen` passes | 4cb79e9 | sign-off, `e20_signoff` |
| Setup and hold | as the base | +6.9 ps at SS; hold +22.0 SS, +16.0 TT, +9.3 FF | 4cb79e9 | sign-off, `e20_signoff` |
| Standard-cell power, sustained window | goal at most 17.4 mW | 19.07 mW, missed (signoff/pending) | 4cb79e9 | sign-off goals, `e20_signoff` |
| Other sign-off checks | as the base | all pass (clocks 36.7 ps and 30.6 ps, drop 0.95%, routing, deck sample, LVS, bench, coverage, mutants) | 4cb79e9 | sign-off, `e20_signoff` |
| Layout rules, whole die | as the base | own check PASS: all 258 rules ran; the 17 rules with markers (8,302) are broken by the stock block or in sign-off's sample | 4cb79e9 | `scripts/deck_drc` on the revision's GDS, `e20_signoff` |
| Own checks | as the base | x-check, scan shift, layout (SLVT 0%), clock pass; idle power 11.0% | 4cb79e9 | `e20_signoff` |

Metal-only revision `hasp_arb_metal`, spare cells of the base rewired by eco/read_only_error.tcl on the base's
final database: SIGNOFF OPEN, 28 checks passed, the cell power goal open.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Function | a write to a read-only register gets ERROR and has no effect, all else as the base | sign-off `bench` (the revision's read-only run among them), `gatesim` and `equiv` against the patched RTL pass | 15deaac | sign-off, `e20_signoff` |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 14 nets routed, 6 spare cells in use | 15deaac | sign-off `frozen` and goals, `make metal-spares`, `e20_signoff` |
| Masks | as few as the change allows, never M8, M9 or their vias | M1, V1, M2, V2, M3, V3 and M4 change; every other mask unchanged | 15deaac | `make metal-masks`, sign-off `frozen` with the unchanged layers, `e20_signoff` |
| Setup and hold | as the base | +7.0 ps at SS; hold +19.8 SS, +16.0 TT, +9.3 FF | 15deaac | sign-off, `e20_signoff` |
| Routing | no violations | 0 markers, 0 opens; every other net's wire equal to the base's, shape by shape | 15deaac | sign-off `routing`, the ECO's wire comparison, `e20_signoff` |
| Standard-cell power, sustained window | goal at most 17.4 mW | 19.05 mW, missed (signoff/pending) | 15deaac | sign-off goals, `e20_signoff` |
| Other sign-off checks | as the base | all pass (clocks, drop 0.95%, deck sample, LVS, coverage 100% and 99.2%, mutants 96.7% and 90.0%) | 15deaac | sign-off, `e20_signoff` |
| Layout rules, whole die | as the base | own check PASS: all 258 rules ran; the 17 rules with markers (8,280) are broken by the stock block or in sign-off's sample | 15deaac | `scripts/deck_drc` on the revision's GDS, `e20_signoff` |
| Own checks | as the base | x-check, scan shift, layout (SLVT 0%), clock pass; idle power 11.0% | 15deaac | `e20_signoff` |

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
| `make eco-route` | detailed route of every net again, along the guides of the repair's global route, and extraction |
| `make eco2` | a second round of the two on the first round's extracted parasitics (reports in `build/flow/reports/eco_round2/`) |
| `make access` | the nets that reach a cell pin through a V1 spot that the deck forbids (`ACCESS_BLOCKED`) routed again, the cell moved to the other track phase where the router finds no other access |
| `make final` | extraction, reports and the database, DEF, netlist and SPEF that sign-off reads |
| `make gds` | GDS streamed with KLayout |
| `make signoff` | the whole sign-off run and the own checks of the base, then of the class-priority revision (`make class-eco-signoff`), then of the metal-only revision (`make metal-signoff`); `ROUTED_ECO=0` finishes the base's detailed route without the repair |
| `make views` | the hand-off views of a revision, and `make views-check` reads them back |
| `make eco-source`, `eco-bench`, `eco-faults`, `eco-synth` | the class-priority revision's sources, bench, wrong designs and synthesis |
| `make class-eco` | the physical ECO of that revision on the routed base database |
| `make metal-source`, `metal-bench`, `metal-faults`, `metal-synth` | the metal-only revision's patched sources, bench, wrong designs and synthesis |
| `make metal-eco` | the metal-only ECO on the base's final database: spare cells rewired on M2 to M4 with every other net held to its base wire, checked and repaired in rounds (eco/read_only_error.tcl), then finishing and the GDS |
| `make metal-masks`, `metal-spares`, `metal-views`, `metal-deck-drc` | the revision's masks against the base's, its count of spares in use, its views and its whole-die deck |
| `make picture` | the layout picture of a database, with its wires for `PICTURE_WIRES=1` |
| `make deck-drc` | the flow's KLayout deck over the whole GDS, a copy per rule section, seven at a time (`make deck-stock` builds its stock reference; `make class-eco-deck-drc` for the revision) |
| `make cell-count` | placed cells by unit and origin, hold buffers on register-file inputs apart |
| `make mask-diff-test`, `wire-guard-test`, `grt-overflow-test` | the mask comparison failing on an M5 change, the ECO's wire comparison naming a destroyed wire and a wire moved onto another net (on a routed database), and each global route (at placement and after the tree) stopping the flow on its input with M2 to M7 blocked over a 4 um square (`tests/cases/overflow_block.tcl`) |
| `make ci-place` | CI's checks of the placed database in both modes: constraints that match nothing, unconstrained endpoints, macros and supply pins |

The test command, which CI runs, is

    signoff run signoff/hasp_arb.toml --only lock,design,bench,coverage,mutants -j 8

and `.ci/run` adds the bench with the snapshot probe, the sources of both revisions with sign-off's lock, design
and bench checks of each (`signoff/hasp_arb_eco.toml`, `signoff/hasp_arb_metal.toml`), and the flow through
placement as `make place` builds it. On that database it runs `make ci-place`, `signoff run --early` and the
floorplan and scan check, and it runs each own check once on a damaged input. The flow runs in the background on
4 threads while the benches take 8. Every step writes its log to `build/ci/` and prints one line.

`make signoff` builds the design to GDS, runs the whole `signoff run signoff/hasp_arb.toml` in both modes and at
every corner, and then the project's own checks, then the same for the class-1 and the metal-only revisions. The own
checks are

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | floorplan and scan targets on the flow's placed database, in CI and in `make signoff` (`make floorplan-check`) |
| `scripts/scan_shift` | a shift through every chain of the stitched netlist |
| `scripts/xcheck` | no control output unknown after reset, in a four-state Icarus simulation |
| `scripts/probe_bench` | the bench with a probe that fails when the held snapshot changes under a counter read |
| `scripts/check_layout` | SLVT share, utilization, outline and pin sides of the final database |
| `scripts/check_clock` | insertion delay and skew of both clocks, with the macro clock pins |
| `scripts/idle_power` | idle standard-cell power against the sustained run's, on the final netlist |
| `scripts/mask_diff` | the metal-only revision's GDS against the base's, mask by mask, every change within the allowed masks (`make metal-masks`) |
| `eco/wire_guard.tcl` | inside the metal-only ECO: every routed net outside the change keeps its base wire, shape by shape, at every round |
| `scripts/deck_drc` | the kit's deck on the whole die, each rule's markers held to the flow's stock block and to sign-off's sample; `make deck-drc` and `make class-eco-deck-drc`, run on their own, since the deck takes about 80 minutes on this die |

`scripts/path_excerpt` prints the worst path of each of sign-off's timing reports for the run records,
`scripts/marker_picture` draws a deck marker over the layout around it, and `scripts/view_margins` computes the
boundary margins of doc/integration.rst from the views' read-back tables.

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
| `signoff/` | sign-off configuration of the three revisions, the locked limits and the pending list |
| `eco/` | the class-priority revision `hasp_arb_eco` and the metal-only revision `hasp_arb_metal`: their RTL, model and bench patches, the physical ECO scripts and their make rules |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
| `design.json` | design description read by sign-off |

## Status

The head is not signed off. Run `e20_signoff` (runs/e20_signoff.rst) gives SIGNOFF OPEN on all three revisions:
every check passes but the standard-cell power goal, 19.05 mW for the base, 19.07 for the class-1 revision and
19.05 for the metal-only one against 17.4 mW, which signoff/pending lists. Power recovery is later work.

- The AHB slave no longer waits on `clk` once it sees the core in reset (3243aff): a waiting `SNAPSHOT` write ends
  with ERROR, or OKAY if the copy was taken, the request falls, and an acknowledge held by a stopped `clk` is left
  out of busy, so counter reads go on. The bench's core_reset run stops `clk` at 19 points across the handshake
  (91d2544); it fails on release 1.1's RTL with 95 messages. The interface and integration notes state the rules,
  among them the three `clk` edges that must pass with `rst_n` low before `clk` may stop (d58386a).
- Any overflow at either global route stops the flow, and `make grt-overflow-test` shows both stops on a blocked
  input (runs/e19_signoff.rst).
- The mended RTL's layout needed flow changes, each found on the way to sign-off (runs/e18_signoff.rst): the
  placement's second timing-driven round is dropped (0121199), the routed ECO has a second round with its own slew
  limit and repairs slew after its sizing (9a6384c, 5f06bdd, 14d898c), and pin access sends a listed cell whose own
  net keeps a marker to its second round (28d44b5).
- On the new base every net of `ahb_haddr[3]` and `ahb_haddr[4]` reaches M4, so the metal-only ECO works on M2 to
  M4 since 15deaac, and its masks are M1 to M4 with V1 to V3. In `e20_signoff` it was made at 15deaac on the
  run's base folder, since the run's own clone of 4cb79e9 still had M2 and M3 and stopped there.
- The base of `e20_signoff` has the same final DEF, byte for byte, as that of run `e19_signoff`, made at 14d898c
  from another run's detailed route.
- The whole-die deck (`scripts/deck_drc`) passed on the three layouts of `e20_signoff`, and the views of each
  were built and read back (VIEWS CHECK PASS; the three LEF files are equal). The integration notes' boundary
  margins, clock figures and drop come from them.
- `.ci/run` on a fresh clone of 8cbedbc with an empty HOME passed its 14 steps in 969 s. `signoff run --release`
  has not been run on the new layout.

Release 1.1 (dfbb882) added the spare cells and the metal-only revision. Its run `e16_release`
(runs/e16_release.rst), `make signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder, gave
SIGNOFF PASS for all three revisions with every own check passing; `signoff run --release` passed on each, the
views of each were built and read back, and the whole-die deck passed on each layout. Its class-1 ECO ordered two
nets of equal cost by handle and so was not repeatable; 7f8bfc5 orders them by name, and run `e16_class_fixed`
signed that revision off again. Release 1.0 (cecfd37, run `e12_clean`, runs/e12_release.rst) signed off the base
and the class-1 revision, the whole-die deck included.

Sign-off's `drc` judges the kit's deck on 66 of the die's 330 windows. `scripts/deck_drc` runs the whole deck over
each revision's whole GDS and holds each rule's markers to the flow's stock gcd and to sign-off's sample. Every rule
ran on the whole of each die; the latch-up rule ACTIVE.LUP.1 ran with its 30 um sizing in two steps, which give
the same region, and the V1 section tiled, since neither ended in hours as shipped, and the own tests in `make
deck-drc-test` hold both forms to the shipped ones on small cases only. On the layouts of `e20_signoff` all 17 rules with markers are broken by
the stock block or have markers in sign-off's sample. The three M1.S.4-5 markers of run `e11_deck` (the router's V1
cut onto pin A2 of three AO31x2 cells, runs/e11_deck_m1s45.png) are gone: the stage `make access`
(`flow/access.tcl`) routes again every net that reaches a pin through a V1 spot listed in `ACCESS_BLOCKED`, with
M1 and V1 blocked over the spot (runs/e12_access_m1s45.png), and where the router finds no other access it moves
the cell by a site to the other track phase and routes its nets again in a second session. In `e12_release` the
first round cleared all three pins; in `e12_clean` it cleared two, and the second moved `_099256_` one site left.

The RTL was frozen at commit b4bb6c6 and changed three times since: at ba0a901 and 2ed0b10 to put registers with
their own load enables behind clock gates (runs/e5_nested_gates.rst, runs/e8_gated_tree.rst), and at 3243aff to
mend the AHB slave for a `clk` stopped in core reset. The outline was
fixed at freeze. The placed design is 1.8 times the specification's size estimate; runs/synth_engines.rst gives
the count by unit. CI checks the flow's own placement (`make place`), so the floorplan and scan check judges what is built.
