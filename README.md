# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz with one matching engine, the engine count whose size lies nearest the specification's 50,000 placed
instances.

![Detailed route: bank macros along the north and south edges, the crosspoint logic between them](runs/e15_release_layout.png)

The picture is the final layout of the base in run `e15_release` (commit a926eb6), whose final database release
1.1's run `e16_release` rebuilt byte for byte, 213.84 by 142.56 um of die,
with signal and clock wires on M2 to M7 and the supply grid left out, drawn by `make picture PICTURE_WIRES=1`.
Its 56 groups of spare cells are hidden by the wires there, so they are drawn apart, over the cells alone, in
runs/e15_release_spares.png (`make picture PICTURE_MARK='spare_*'`).

## Releases

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | cecfd37 | `e12_clean` (runs/e12_release.rst) | SIGNOFF PASS `hasp_arb` (27 checks) and `hasp_arb_eco` (28); whole-die deck PASS on both |
| 1.1 | dfbb882 | `e16_release` (runs/e16_release.rst) | one `make signoff` from an empty build folder: SIGNOFF PASS `hasp_arb` (27 checks), `hasp_arb_eco` (28) and `hasp_arb_metal` (28), every own check passing; `signoff run --release` PASS on each (28, 29, 29); views of each built and read back; whole-die deck PASS on each layout (the class-1 GDS itself; the base and metal-only GDS have no mask difference from those of `e15_release`, whose decks passed) |

## Targets

The tables below are still those of release 1.1, whose RTL had the AHB slave's fault with `clk` stopped in core
reset (Status). The layout of the mended RTL is not signed off yet; its figures so far are in
runs/e18_signoff.rst, and the cell power row below is the only one taken from it.

Every figure below comes from run `e16_release` (runs/e16_release.rst), release 1.1: `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of dfbb882 with an empty build folder, which built the base, signed it off
with its own checks, made the class-1 and the metal-only ECO from its final database and signed each off with its
own checks. Timing is judged at SS (0.63 V, 100 C) with 5% OCV, and hold at FF and TT as well. Paths through the
register files and the power figures rest on their typical-only view and are estimates. The whole-die deck ran on
the class-1 GDS of `e16_release` by `scripts/deck_drc` on its own; the base and metal-only GDS have no mask
difference from those of `e15_release`, on which it ran.

Base revision `hasp_arb`: SIGNOFF PASS, 27 checks passed (`lock` not applicable in the clone; see Status).

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput | at least 32 grants per slot | 32.000 | dfbb882 | sign-off bench `test=workload`, `e16_release` |
| Uncontended latency | at most 18 cycles | 15 | dfbb882 | sign-off bench `test=latency`, `e16_release` |
| Core clock `clk` setup at SS | 1.2 ns, 30 ps uncertainty | met, WNS +13.7 ps | dfbb882 | sign-off, `e16_release` |
| Hold | 10 ps uncertainty | met, +24.0 ps at SS, +14.3 ps at TT, +3.7 ps at FF | dfbb882 | sign-off, `e16_release` |
| AHB clock `hclk` | 4.0 ns, 100 ps uncertainty | met | dfbb882 | sign-off, `e16_release` |
| Port budgets | 480 ps link, 600 ps crossbar, 1.8 ns AHB | in the SDC; sign-off `sdc` and `constrained` pass | dfbb882 | sign-off, `e16_release` |
| Clock tree | sign-off's bars: pin slew at most 60 ps at TT, port registers within 60 ps of the mean | met, slew 33.0 ps, port registers within 35.1 ps | dfbb882 | sign-off, `e16_release` |
| Clock insertion and skew | no figure given; reported with the macro clock pins | `clk` 288.6 to 353.6 ps at SS, 65.0 ps spread; 171.7 to 216.8 ps at FF | dfbb882 | `scripts/check_clock` on the sign-off parasitics, `e16_release` |
| Global-route overflow | none | none | dfbb882 | `e16_release` |
| Detailed route | no violations | 0 markers, 0 opens | dfbb882 | sign-off `routing`, `e16_release` |
| Layout rules | the kit's deck | sign-off: no marker in its 66 of 330 windows (27,754 in the 16 rules that stock blocks break). Whole die (own check): PASS, all 258 rules ran; the 16 rules with markers (9,983) are broken by the stock block or in sign-off's sample | dfbb882 (deck: a926eb6) | sign-off `drc`, `scripts/deck_drc` on the base GDS of `e15_release`, which has no mask difference from `e16_release`'s |
| Placed instances | specification's estimate about 50,000 plus 16 SRAMs; planned size corrected to the count at `ENGINES` = 1, about 82,000 synthesized and 91,000 placed, since no engine count comes nearer (doc/plan.rst, runs/synth_engines.rst) | 89,935 after routing, 3,760 of them hold buffers and 840 spare cells (`make cell-count`) | dfbb882 | sign-off, `e16_release` |
| Utilization | 47% at placement | 47.7% after placement repair; 49.9% routed (cells and macros over the core) | dfbb882 | `make floorplan-check`, sign-off, `e16_release` |
| Outline | 3:2, long edges north and south | die 213.84 x 142.56 um, core 209.52 x 138.24 um | b4bb6c6 | fixed at RTL freeze |
| SLVT cells | at most 35% | 0% of 89,935 (LVT 27.9%, RVT 72.1%) | dfbb882 | `scripts/check_layout` on the final database, `e16_release` |
| Static IR drop per rail | at most 3%, of which 1% is the block's share | 0.91% VDD, 0.92% VSS (estimate, register file power from its typical view) | dfbb882 | sign-off, `e16_release` |
| Standard-cell power, sustained window | goal at most 17.4 mW | 19.04 mW, missed (signoff/pending) | 28d44b5 | sign-off goals, `e18_signoff` |
| Idle standard-cell power | at most 15% of the sustained run's | 10.8%, 3.266 of 30.239 mW at TT (estimate) | dfbb882 | `scripts/idle_power` on the sign-off parasitics, `e16_release` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | dfbb882 | sign-off, `e16_release` |
| Coverage | 90% of lines and branches | 100%, 99.2% | dfbb882 | sign-off, `e16_release` |

Class-1 revision `hasp_arb_eco`, the ECO script on the base's final database in the same run: SIGNOFF PASS, 28
checks passed.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Equivalence | the routed ECO netlist proved against the changed RTL | sign-off `equiv` passes | dfbb882 | sign-off, `e16_release` |
| Cells added or moved | at most 300 | 165 added, 0 moved, 0 removed, 0 resized; 431 nets rerouted | dfbb882 | sign-off `frozen` and goals, `e16_release` |
| Frozen floorplan, pins, clock tree, scan order | unchanged | sign-off `frozen` passes | dfbb882 | sign-off, `e16_release` |
| Setup and hold | as the base | +13.7 ps at SS; hold +24.0 SS, +14.3 TT, +3.7 FF | dfbb882 | sign-off, `e16_release` |
| Other sign-off checks | as the base | all pass (clocks 33.0 ps and 35.1 ps, drop 0.92%, routing, deck sample, LVS, bench, coverage, mutants) | dfbb882 | sign-off, `e16_release` |
| Layout rules, whole die | as the base | own check PASS: all 258 rules ran; the 16 rules with markers (10,015) are broken by the stock block or in sign-off's sample | dfbb882 | `scripts/deck_drc` on the revision's GDS of `e16_release` |
| Own checks | as the base | x-check, scan shift, layout (SLVT 0%), clock pass; idle power 10.8% | dfbb882 | `e16_release` |

Metal-only revision `hasp_arb_metal`, spare cells of the base rewired by eco/read_only_error.tcl on the base's
final database in the same run: SIGNOFF PASS, 28 checks passed.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Function | a write to a read-only register gets ERROR and has no effect, all else as the base | sign-off `bench` (the revision's read-only run among them), `gatesim` and `equiv` against the patched RTL pass | dfbb882 | sign-off, `e16_release` |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 15 nets routed, 6 spare cells in use | dfbb882 | sign-off `frozen` and goals, `make metal-spares`, `e16_release` |
| Masks | as few as the change allows, never M8, M9 or their vias | M1, V1, M2, V2 and M3 change; every other mask unchanged | dfbb882 | `make metal-masks`, sign-off `frozen` with the unchanged layers, `e16_release` |
| Setup and hold | as the base | +13.7 ps at SS; hold +24.0 SS, +14.3 TT, +3.7 FF | dfbb882 | sign-off, `e16_release` |
| Routing | no violations | 0 markers, 0 opens; every other net's wire equal to the base's, shape by shape | dfbb882 | sign-off `routing`, the ECO's wire comparison, `e16_release` |
| Other sign-off checks | as the base | all pass (clocks, drop 0.92%, deck sample, LVS, coverage 100% and 99.2%, mutants 96.7% and 90.0%) | dfbb882 | sign-off, `e16_release` |
| Layout rules, whole die | as the base | own check PASS: all 258 rules ran; the 16 rules with markers are broken by the stock block or in sign-off's sample | 5b7b1e9 | `scripts/deck_drc` on the revision's GDS of `e15_release`, which has no mask difference from `e16_release`'s |
| Own checks | as the base | x-check, scan shift, layout (SLVT 0%), clock pass; idle power 10.8% | dfbb882 | `e16_release` |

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

The current RTL is not signed off.

- Release 1.1 held ahb_hreadyout low for as long as `clk` stayed stopped in core reset, if a `SNAPSHOT` write
  was waiting or a stopped `clk` had left the acknowledge set. 3243aff mends the AHB slave, the core_reset run
  of the bench stops `clk` at 19 points across the handshake (91d2544, failing on the earlier RTL), and the
  interface and integration notes state the rules (d58386a). Any global-route overflow now stops the flow.
- The new layout, run `e18_signoff` (runs/e18_signoff.rst), needed four flow changes: placement reweights
  timing-driven nets once (0121199), the routed ECO has a second round (9a6384c), the pin-access stage sends a
  listed cell whose own net keeps a marker to its second round (28d44b5), and the second round's slew limit
  (5f06bdd, 14d898c). On 28d44b5 the base gave SIGNOFF FAIL: setup +5.3 ps and hold +7.8 ps at FF pass, but
  three pins of one net read 322.1 ps of slew against 320 ps, and the cell power goal (19.04 mW against 17.4 mW)
  is open. On 14d898c, which repairs slew after the sizing, run `e19_signoff` (runs/e19_signoff.rst) gave SIGNOFF FAIL
  with 26 checks passed (setup +7.0 ps, hold +7.3 ps, electrical among them), `record` failed because
  runs/signoff.csv still holds release 1.1's figures, and the cell power goal is open (19.05 mW).
- The class-1 revision, made on 28d44b5's base by its script (167 cells added, none moved), failed sign-off
  only on the base's three slew pins. On 14d898c's base, in run `e19_signoff`'s folder, the metal-only
  ECO found every net of `ahb_haddr[3]` on M4, so it now works on M2 to M4 (masks M1 to M4 with V1 to V3). That
  revision gave SIGNOFF FAIL with 27 checks passed, `frozen` and routing among them, failing only `record` (the
  run lacked `--record`), with the cell power goal open at 19.05 mW, and every own check passed. The patched
  sources, bench and wrong designs of both pass.
- signoff/pending lists the cell power goal of each revision. `make grt-overflow-test` stops both global routes
  on a blocked input: at placement the router's GRT-0232, after the tree the flow's own count (83 congested
  cells), in 9 minutes on 14d898c's base (runs/e19_signoff.rst).
- `.ci/run` on a fresh clone of 0121199 with an empty HOME passed its 14 steps in 1,260 s.

Release 1.1 (spare cells in the base and the metal-only revision `hasp_arb_metal`) is released at dfbb882.

- Run `e16_release` (runs/e16_release.rst), `make signoff SIGNOFF_ARGS=--record` on a fresh clone of dfbb882 with
  an empty build folder, gave SIGNOFF PASS for `hasp_arb` (27 checks), `hasp_arb_eco` (28) and `hasp_arb_metal`
  (28), in both modes and at every corner, and every own check of the three passed, in 207 minutes. In the same
  folder, `signoff run --release` passed on each revision's databases (28, 29 and 29 checks), and the views of each
  were built and read back (VIEWS CHECK PASS; the three LEF files are equal). `signoff run --only lock` in the
  project's checkout passed for all three.
- The whole-die deck passed on the class-1 GDS of `e16_release` (258 rules, 16 with markers, 10,015 markers, none
  on a rule that neither reference shows). The run's base and metal-only GDS have no mask difference from those of
  `e15_release`, whose decks passed.
- The base's stage databases of `e16_release` are byte for byte those of `e15_release`, from synthesis to the
  final database, as in the earlier clean runs of runs/e15_repeat.rst. The metal-only revision's DEF is equal line
  for line and its GDS has no mask difference; its database differs in bytes that neither carries, not traced.
- The class-1 revision was not repeatable at dfbb882: `e15_release` and `e16_release` patched bank 15's operand on
  two different nets of equal cost, since the ECO script sorted net handles, whose order follows the addresses of
  each run. Both layouts are signed off by their own runs. 7f8bfc5, after the release, takes those nets in the order
  of their names; four runs of the changed script from the same base database gave byte-identical databases.
  Run `e16_class_fixed`, the class-1 stages of
  7f8bfc5 redone in a copy of `e16_release`'s folder, gave SIGNOFF PASS for `hasp_arb_eco` (29 checks with
  `record`) with its own checks passing; its whole-die deck
  passed (258 rules, 16 with markers, 10,035 markers, none on a rule that neither reference shows).
- The base flow's second pin-access round also orders a few nets by handle (flow/access.tcl). Three clean runs gave
  the same base, and it was left unchanged so as not to alter the released base.
- `.ci/run` on a fresh clone of 7f8bfc5 with an empty HOME passed its 14 steps in 1,025 s.
- `signoff/pending` had no rows at the release.

Release 1.0, below, stands at its own commit.

Release 1.0: both revisions are signed off from an empty build folder. Run `e12_clean` (runs/e12_release.rst), `make signoff
SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder, gave SIGNOFF PASS for both revisions, in both
modes and at every corner, and every own check of both passed, the kit's deck over each whole die included:

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    DECK DRC: PASS   (hasp_arb and hasp_arb_eco)

Synthesis through the routed ECO ran at commit 3bb7242. There the new access stage needed its second round and
stopped on two faults of that round (the router keeps the first round's blockages within its session, and the
second session was handed a database name that the flow reads as Verilog), which d1032c0 and 597ed38 fix; the
clone was moved to 597ed38, whose earlier stages have the same inputs, and the run went on in the same folder. In
the clone sign-off found no locked limits to compare against, so `lock` was not applicable there; `signoff run
--only lock` on the same files in the project's checkout passed for both.

Run `e12_release`, the same command at 3bb7242 on `e10_release`'s stage databases, gave another layout, and it
too passed sign-off for both revisions (27 and 28 checks), `signoff run --release` (28 and 29), the views' read-back
and the whole deck on both. The two runs differ from the tree stage on: the detailed placer mirrored one cell more
in the clean run, and its global route read -28.7 ps against -27.9. The cause was the mirroring pass, whose order
of equal-length nets followed their memory addresses; it runs in a session of its own since 7568a96, and a clean
rebuild now gives one base layout (runs/e15_repeat.rst), and one class-1 layout since 7f8bfc5 (runs/e16_release.rst). The ECO added 165 cells and moved, removed and resized
none in both.

Sign-off's `drc` judges the kit's deck on 66 of the die's 330 windows. `scripts/deck_drc` runs the whole deck over
each revision's whole GDS and holds each rule's markers to the flow's stock gcd and to sign-off's sample. Every rule
ran on the whole of each die; the latch-up rule ACTIVE.LUP.1 ran with its 30 um sizing in two steps, which give
the same region, and the V1 section tiled, since neither ended in hours as shipped, and the own tests in `make
deck-drc-test` hold both forms to the shipped ones on small cases only. All 16 rules with markers are broken by the
stock block or have markers in sign-off's sample. The three M1.S.4-5 markers of run `e11_deck` (the router's V1
cut onto pin A2 of three AO31x2 cells, runs/e11_deck_m1s45.png) are gone: the stage `make access`
(`flow/access.tcl`) routes again every net that reaches a pin through a V1 spot listed in `ACCESS_BLOCKED`, with
M1 and V1 blocked over the spot (runs/e12_access_m1s45.png), and where the router finds no other access it moves
the cell by a site to the other track phase and routes its nets again in a second session. In `e12_release` the
first round cleared all three pins; in `e12_clean` it cleared two, and the second moved `_099256_` one site left.

The RTL was frozen at commit b4bb6c6 and changed twice since, at ba0a901 and 2ed0b10, each time to put registers
with their own load enables behind clock gates (runs/e5_nested_gates.rst, runs/e8_gated_tree.rst). The outline was
fixed at freeze. The placed design is 1.8 times the specification's size estimate; runs/synth_engines.rst gives
the count by unit. CI now checks the flow's own placement (`make place`), so the floorplan and scan check judges what is built,
and `signoff/pending` has no rows.
