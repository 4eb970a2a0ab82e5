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

![Routed oilbird_rsv of run 6: the staging and bitmap SRAMs along the north edge, the tile lists in the west column](runs/pictures/route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Implementation
figures come from run 6, built from an empty run folder with the inputs of
commit `c05adaf` (RTL frozen at `8ac1f84`). Its sign-off run, which also
made the function figures, ran at commit `1811cec`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 943 ps | WNS >= 0 at sign-off | +25.0 ps, every mode and corner met | run 6, `signoff` slack |
| Hold | >= 0 at sign-off | +0.1 ps at FF, every mode and corner met | run 6, `signoff` slack |
| Throughput, tile_cycles x lanes / 256 | at most 1.05 | tile_rate 1.0003 (64.02 cycles a tile, LANES = 4) | run 6, `signoff` goals |
| Throughput at LANES = 8 | at most 1.05 | 1.009 (32.29 cycles a tile) | `make bench-lanes8` |
| Cells | about 50,000, limit 100,000 | 93,731 after synthesis (flat) | run 6 |
| SLVT share of cells | at most 32% | 9.4% after routing | run 6, `make figures` |
| Utilization | 52% at the floorplan, at most 60% later | 51.7% at the floorplan, 56.7% after routing | run 6, `make figures` |
| Scan | 16 gpu_clk chains of equal length, one ref_clk chain | 16 x 1,109 to 1,110 flops, 1 x 130 | run 6, `make figures` |
| Spare cells | 1.5% to 2.5% of cell area | 1.8% | run 6, `make figures` |
| Routing | no overflow, no marker, signals on M2 to M7 | overflow 0, no marker | run 6, `signoff` routing |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | run 6, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | passes both bars | run 6, `signoff` mutants |
| Four-state reset check | no unknown control output after reset | passes on the synthesized netlist | run 6, `make xprop` |
| Static IR drop | at most 3% a rail | 4.19% on VDD at the tile lists, VSS 1.78% | run 6, `signoff` ir |
| DRC, LVS | clean | both pass | run 6, `signoff` drc, lvs |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 pass, and ir, the one miss, is on the pending list | run 6 |
| Gate-level simulation | every run on both netlists | 20 of 20 | run 6, `signoff` gatesim |
| Equivalence | final = synthesized netlist = RTL | equiv and rtl pass | run 6, `signoff` equiv, rtl |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers in the skew window | slew 44.2 ps at TT; gpu_clk port registers within 11.3 ps at TT; latency 318 ps at SS | run 6, `signoff` clocks |
| Clock skew (own script) | at most 47 ps, south port registers 30 ps | gpu_clk 36.5 ps, south 24.8 ps; ref_clk 60.5 ps misses | run 6, `make figures` |
| Power on the sustained workload | reported | 113.6 mW (73.7 mW in the macros) | run 6, `signoff` power |
| Scan shift, four-state, lockstep | own checks pass | all three pass on run 6's netlists | `make scan-shift`, `xprop`, `rtl-lockstep` |

## Status

The design is not signed off. Closed at this commit:
- Specification, interface, unit interfaces, test plan, protocol model
  and design review table (`doc/`).
- Murphi models of the write, response, bitmap and fence protocol
  (`make model`, outside CI), each invariant seen to fail on a broken rule.
- Bit-exact Python reference model with its tests (`make refmodel-test`).
- Full RTL with all 14 macros behind wrappers, frozen at `8ac1f84`;
  LANES = 4, with LANES = 8 also passing the bench.
- Top-level testbench of ten runs: 100% of lines and branches, mutants at
  both bars.
- The flow from synthesis to GDS: floorplan, power grid, scan, spare
  cells, placement, clock trees with SRAM taps, global and detailed
  routing with fill, a repair stage of threshold-voltage swaps on the
  routed database, extraction, GDS and the hand-off views (`make
  handoff`).
- Run 6 meets setup and hold in every mode and corner, routes with no
  marker, and passes drc, lvs, electrical, clocks' slew, rtl and equiv.

Open, each with its row in `signoff/pending`:
- Static IR drop: 4.19% on VDD at the tile lists against 3%. The limits'
  macro power is added to the macros' own Liberty power, so the check
  takes 4 mW for each 64x28 macro where the specification takes 1 mW
  (section 4.2 of the specification). On run 4's layout, a trial grid
  with M7 at 10.8 um gave 2.9% with the specification's figures. This is
  listed as a limit that misstates the requirement, and moving the tile
  lists nearer a VDD bump row is the next step.
- ref_clk skew by the project's figure script: 60.5 ps against 47 ps. The
  buffer that mends the reset synchronizer's clock-pin slew makes its
  three sinks 52 ps late. It is to be fed from an earlier tree net.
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
--only lock,design,bench,coverage,mutants` and the same function checks of
stepping B0 on its patched copy, the flow through global placement with
the floorplan, scan and bump-point checks, and `signoff run --early` on the
placed database.

CI aims at 20 minutes and does not reach it. Its serial path is the flow to
global placement and the early sign-off, about 22 minutes on an idle
machine: synthesis 1:27, floorplan and grid 1:29 and global placement
16:33 in run 7, and the early check 1:53 on run 7's placed database. The
function checks of both steppings run beside it, one after the other,
because placement ran 2.5 times slower with more threads than cores. In a
timed copy of the placement stage on run 7's grid, 13 of its 17 minutes
went to the placer's first timing-driven reweighting, whose rebuffering
runs on one thread and removed 6,692 buffers, 5,883 of them from
synthesis. Removing synthesis's buffers before placement cut the stage to
6:16 there, but left 4.5 ps of placement slack instead of 36.9 ps. The
flow, and CI with it, takes that change only after a full run to routing
has shown its timing.

The sign-off command is required: only
its SIGNOFF PASS signs the design off, and the project neither wraps nor
repeats its checks. Where the command cannot judge an item, its pending
row starts with `tool:` and names the project's own check that stands in;
where a locked limit misstates the specification, the row starts with
`limit:`.

`make signoff` rebuilds every result from a clean checkout to GDS (about
three hours, 1 h 40 min of it in detailed routing on 12 threads), checks
the bump points of the sign-off configuration against the grid, runs the
whole sign-off command and then the project's own scripts, and fails if
any of them does. It runs outside CI.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make bench-lanes8` | The same at LANES = 8 |
| `make model` | Runs both Murphi models |
| `make synth floorplan pdn gpl place cts grt route eco final` | The flow, one checkpoint a stage in `build/oilbird_rsv/`, `9_final.gds` last; `THREADS` (8) and `ROUTE_THREADS` (12) pin the thread counts |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make scan-shift` | Shift simulation through all 17 chains (`SCAN_STAGE` picks the database) |
| `make xprop` | Four-state reset check of the control outputs (Icarus) |
| `make figures` | Utilization, SLVT and spare share, chains, clock skew and insertion (`STAGE`) |
| `make rtl-lockstep` | Gate-by-gate lockstep of the tile lists and write master against the RTL |

`build/` is a link to a folder outside the checkout. Each stage is redone
when the content of its inputs changes.
