# Oilbird-RSV

Oilbird-RSV is the tile resolve and fence unit of a phone GPU. At the end of
a rendering pass it takes the dirty 16x16 tiles of the eight shader cores
from their tile lists, fetches each tile over a 1,024-bit crossbar ingress,
averages four RGBA8 samples per pixel, compresses every 4x4 block per
channel, and writes the result with its descriptor and CRC-32 through a
256-bit AXI4 write master. When every tile of a pass is acknowledged, it
writes the pass's bitmap of written tiles and then its fence record. The
block is flat (`oilbird_rsv`), in ASAP7, with 14 SRAM macros, for 943 ps
at SS, 0.63 V, 100 C.

![Placed oilbird_rsv, placement density with the macros in dark red](runs/pictures/place.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Placement
figures come from run 2, a clean checkout of commit `c368fce`, timed by
the flow at SS before the clock tree; function figures come from the
sign-off command at commit `c5b6dd5`, whose RTL is the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 943 ps | WNS >= 0 at sign-off; >= -47 ps after placement | +53.0 ps, TNS 0, after detailed placement, ideal clocks | run 2, `make place` |
| Throughput, tile_cycles x lanes / 256 | at most 1.05 | 1.000 (64.02 cycles a tile, LANES = 4) | `signoff` bench, run `+test=workload` |
| Throughput at LANES = 8 | at most 1.05 | 1.009 (32.29 cycles a tile) | `make bench-lanes8` |
| Cells | about 50,000, limit 100,000 | 93,629 after synthesis (flat), 94,456 after placement | run 2 |
| SLVT share of cells | at most 32% | 12.4% | run 2 |
| Utilization | 52% starting figure | 52.5% with taps | run 2 |
| Outline | 2:1 | core 265.2 x 132.6 um, ratio 2.000 | run 2, `make check-floorplan` |
| Scan | 16 gpu_clk chains of equal length, one ref_clk chain | 16 x 1,109 to 1,110 flops, 1 x 130; shift simulation passes on all 17 | run 2, `make scan-shift` |
| Spare cells | about 2% of cell area | 152 groups, 2.0% | run 2 |
| Four-state reset check | no unknown control output after reset | passes on the synthesized netlist of run 2; failed on `axi_wlast` before commit `0ba20b4` | run 2, `make xprop` |
| Sign-off function checks | lock, design, bench, mutants pass | lock, design, bench pass; mutants open | run 3 |
| Clock tree, hold, routing, IR drop, power, DRC, LVS, sign-off timing | see the specification | not run yet | |

## Status

The design is not signed off. Closed at this commit:
- Specification, interface, unit interfaces, test plan, protocol model
  and design review table (`doc/`).
- Murphi models of the write, response, bitmap and fence protocol
  (`make model`, outside CI), each invariant seen to fail on a broken rule.
- Bit-exact Python reference model with its tests (`make refmodel-test`).
- Full RTL with all 14 macros behind wrappers; LANES = 4, chosen after
  the first synthesis as the value nearer 50,000 cells, and LANES = 8 also
  passing the bench.
- Top-level testbench of eight runs, passing at both sizes.
- Synthesis, floorplan, power grid, scan insertion and stitching, spare
  cells, global and detailed placement meeting setup at SS.

Open, each with its entry in `signoff/pending` where the sign-off command
judges it:
- Mutants: the bench fails on the RTL as Yosys reads it flat, although the
  RTL and each unit read alone pass (`runs/signoff-function.rst`). No
  mutant has been drawn yet.
- Coverage, gate-level simulation, equivalence, structure and crossings
  have not been run.
- Clock tree, routing, GDS and the full sign-off run have not started, so
  hold, IR drop, power, DRC and LVS have no figures.
- Global placement takes about 20 minutes, so CI takes about 32 against an
  aim of 20.
- The stepping B0 has not started.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off
command, which judges every check), Verilator 5, Yosys with `read_slang`,
OpenROAD, OpenSTA, Icarus Verilog, Python 3, and `rumur` for `make model`.
The ASAP7 platform files are read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/oilbird_rsv.toml
--only lock,design,bench,mutants`, the flow through global placement with
the floorplan and scan check, and `signoff run --early` on the placed
database. The sign-off command is required: only its SIGNOFF PASS signs
the design off, and the project neither wraps nor repeats its checks.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make bench-lanes8` | The same at LANES = 8 |
| `make model` | Runs both Murphi models |
| `make synth floorplan pdn gpl place report` | The flow, one checkpoint a stage in `build/oilbird_rsv/` |
| `make scan-shift`, `make xprop` | The scan shift simulation and the four-state reset check |

`build/` is a link to a folder outside the checkout. Each stage is redone
when the content of its inputs changes.
