# Hasp-ARB

Hasp-ARB is the crossbar matching scheduler of a 32-port cell switch with 400 Gb/s per port. In every 4.8 ns slot it
takes one request per port, keeps per-class queue counts in 16 SRAM banks, finds an input-to-output matching with
pipelined round-robin engines, and sends the grants and the crossbar configuration. It is built flat in ASAP7 at
833.33 MHz, at about 50,000 placed instances.

Layout picture: `runs/layout.png`, added with the first placed run.

## Targets

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Core clock `clk` | 1.2 ns (833.33 MHz) | not yet measured | | |
| AHB clock `hclk` | 4.0 ns | not yet measured | | |
| Setup uncertainty | 30 ps `clk`, 100 ps `hclk` | not yet measured | | |
| Hold uncertainty | 10 ps | not yet measured | | |
| Link input and output delay | 480 ps | not yet measured | | |
| Crossbar output delay | 600 ps | not yet measured | | |
| AHB input and output delay | 1.8 ns | not yet measured | | |
| SLVT cells | at most 35% | not yet measured | | |
| Idle standard-cell power | at most 15% of the sustained run's | not yet measured | | |
| Static IR drop per rail | at most 3% (block share 1%) | not yet measured | | |
| Global-route overflow | none | not yet measured | | |
| Throughput | at least 32 grants per slot | not yet measured | | |
| Uncontended latency | at most 18 cycles | not yet measured | | |
| Placed instances | near 50,000, plus 16 SRAMs | not yet measured | | |
| Utilization | 47% | not yet measured | | |
| Outline | 3:2, long edges north and south | not yet measured | | |

## Build and test

The Makefile is not in the repository yet. Its planned targets are:

- `make synth`, synthesis
- `make place`, floorplan, power grid, placement and scan stitching
- `make signoff`, both revisions from a clean checkout to GDS, then sign-off and the project's own checks

CI runs

    signoff run signoff/hasp_arb.toml --only lock,design,bench

Build output goes to `build/`, a link to a local cache that is never committed.

## Tools

- `signoff`, the installed command that is the project's sign-off tool (`signoff help`)
- Yosys 0.69, with `read_slang` built in
- OpenROAD (26Q2 build), with the ASAP7 platform under `$FLOW_HOME/platforms/asap7` and `PDK_ROOT=/opt/pdk`
- Verilator 5.046 for the testbench
- Icarus Verilog 13.0 for the four-state reset simulation
- KLayout 0.30.8

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the kit's register file and clock gate |
| `tb/` | testbench and reference model |
| `sim/` | smoke simulation |
| `tests/cases/` | test inputs written here |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, design review and integration notes |
| `design.json` | design description read by sign-off |

`runs/` (run table and records) and `eco/` (the class-1 rule) are added as that work lands.

## Status

Not signed off. No run has been recorded in `runs/` yet.
