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

![Routed oilbird_rsv of run 7: the staging and bitmap SRAMs along the north edge, the tile lists in the west column, the signal pins on the south and west edges](runs/pictures/final-small.png)

The picture is `make picture-final`'s 64-colour copy of run 7's final
layout.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Implementation
figures come from run 7 (`runs/closing-run.rst`), built in an empty build
folder with the inputs of commit `dd7f18d`, whose sign-off run, which also
made the function figures, ran at the same commit. The `make figures`
figures come from the script as of `89feb57`, which reads the RVT views
too. Stepping B0 has no routed database yet, so the table has no B0
column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 943 ps | WNS >= 0 at sign-off | +30.0 ps, every mode and corner met | run 7, `signoff` slack |
| Hold | >= 0 at sign-off | +1.5 ps at FF, every mode and corner met | run 7, `signoff` slack |
| Throughput, tile_cycles x lanes / 256 | at most 1.05 | tile_rate 1.0003 (64.02 cycles a tile, LANES = 4) | run 7, `signoff` goals |
| Throughput at LANES = 8 | at most 1.05 | 1.009 (32.29 cycles a tile) | `make bench-lanes8` at `dd7f18d` |
| Cells | about 50,000 (estimate), limit 100,000 | 93,686 after synthesis (flat), the planned size | run 7 |
| Die area | at most 36,900 um2 | 36,894 um2 (269.514 x 136.890 um) | run 7, `signoff` goals |
| SLVT share of cells | at most 32% | 10.15% after routing | run 7, `make figures` |
| Utilization | 52% at the floorplan, at most 60% later | 51.71% at the floorplan, 56.82% after routing | run 7, `make figures` |
| Scan | 16 gpu_clk chains of equal length, one ref_clk chain | 16 x 1,109 to 1,110 flops, 1 x 130 | run 7, `make figures` |
| Spare cells | 1.5% to 2.5% of cell area | 1.8% (2,128 cells, 304 flops) | run 7, `make figures` |
| Routing | no overflow, no marker, signals on M2 to M7 | overflow 0, no marker | run 7, `signoff` routing |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | run 7, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | run 7, `signoff` mutants |
| Four-state reset check | no unknown control output after reset | passes on the synthesized netlist | run 7, `make xprop` |
| Power on the sustained workload | reported | 88.6 mW | run 7, `make ir-standin` |
| Static IR drop | at most 3% a rail | VDD 0.79%, VSS 2.18% (command's own check, stand-in limits) | run 7, `make ir-standin` |
| DRC, LVS | clean | both pass | run 7, `signoff` drc, lvs |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 25 pass, clocks fails, power and ir open under tool rows | run 7 |
| Gate-level simulation | every run on both netlists | 20 of 20 | run 7, `signoff` gatesim |
| Equivalence | final = synthesized netlist = RTL | equiv and rtl pass | run 7, `signoff` equiv, rtl |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers in the skew window | slew 61.1 ps at TT on 3 pins, fails; port registers within 26.0 ps at SS; latency 343 ps at SS | run 7, `signoff` clocks |
| Clock skew (own script) | at most 47 ps, south port registers 30 ps | gpu_clk 56.5 ps and south 30.9 ps, both miss; ref_clk 15.9 ps | run 7, `make figures` |
| Scan shift | every chain shifts | 17 of 17 chains | run 7, `make scan-shift` |

## Status

The design is not signed off. Run 7, the closing run of stepping A0 at
`dd7f18d`, gave SIGNOFF FAIL: the clocks check failed on three clock pins,
and the power and ir checks are open under rows that name a fault of the
command. Closed at this commit:
- Specification, interface, unit interfaces, test plan, protocol model,
  design review table and integration notes (`doc/`).
- Murphi models of the write, response, bitmap and fence protocol
  (`make model`, outside CI), each invariant seen to fail on a broken rule.
- Bit-exact Python reference model with its tests (`make refmodel-test`).
- Full RTL with all 14 macros behind wrappers, frozen at `8ac1f84`, with
  one change after freeze (`3d2d00f`): the fence's W beat now leaves
  within 6 cycles of the bitmap's last response, as its AW does, and the
  testbench times both (worst 4 and 6 cycles). LANES = 4, with LANES = 8
  also passing the bench.
- Top-level testbench of ten runs: 100% of lines and branches, mutants
  26 of 30 and 18 of 20 in control logic.
- The flow from synthesis to GDS, with a repair stage of flavour swaps on
  the routed database, and the hand-off views (`make handoff`).
- Run 7 meets setup (+30.0 ps) and hold (+1.5 ps) in every mode and
  corner, routes with no marker, and passes drc, lvs, electrical, equiv,
  rtl, gatesim, coverage and mutants.
- Static IR drop within 3% on both rails: VDD 0.79%, VSS 2.18% on run 7,
  from the command's own ir check run by `make ir-standin`. Each bump's
  pad now lands on the straps under it, and a VDD bump column stands over
  the tile lists (specification, section 4.2).
- ref_clk skew 15.9 ps against 47 ps (run 7, `make figures`): the buffer
  of the far ref_clk sinks is fed from the tree by latency.
- Stepping B0's RTL and test patches (`eco/`) pass its function checks on
  the patched copy (12 runs, 100% of lines and branches, mutants 26 of 30
  and 18 of 20), and CI runs them.

Open:
- Clock-pin slew at TT: 61.1 ps against 60 ps on three sinks of one gated
  leaf in run 7. The repair stage's faster flavour of its buffer took it
  from 62.9 ps; the rest is the leaf's wire, so the clock tree stage is to
  split such a leaf before routing. Listed in `signoff/pending`.
- The power and ir checks of signoff 1.6d stop on the limits' 0.0 mW
  macro power for the 64x28 lists ("must be a macro of the layout, with a
  power above zero"). Their rows start with `tool:`, and `make
  ir-standin`, which runs the command's own power and ir checks with
  0.001 mW in its place, stands in (88.6 mW on the workload, VDD 0.79%,
  VSS 2.18%). The analysis still takes about 2.9 mW for each 64x28, the
  Liberty power, against the requirement's 1 mW, which is a property of
  the command's power model (specification, section 4.2).
- gpu_clk skew 56.5 ps against 47 ps, and the south port registers 30.9 ps
  against 30 ps, by `make figures` on run 7 (run 6: 36.5 and 24.8 ps).
  Sign-off's own port-skew window passes (26.0 ps at SS against 47 ps).
  Listed in `signoff/pending` under the figures key.
- The SRAM tap search left `g_list[5]` to `g_list[7]` 30 ps earlier than
  its target (run 7 record, section 3).
- Stepping B0's change has been made only as a trial on a copy of run 7's
  final database (run 8, `runs/b0-trial.rst`): 26 and 21 spare and tie
  cells for the two changes, 103 nets rerouted and nothing else moved,
  and frozen, equiv, structure, lvs and drc pass. Its timing, clocks,
  electrical, power and ir sign-off, the B0 build inside `make signoff`,
  the hand-off views of both steppings and release 1.0 are not done. The
  B0 hold rule of the Murphi model is patched only in the B0 copy, so
  `make model` at the root still checks the earlier B0 rule.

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

CI aims at 20 minutes. `.ci/run` took 16 min 10 s on a fresh clone of
`89feb57` with an empty HOME, all five steps passing: synthesis, floorplan
and grid took 2:42, global placement 12:05 and the early check 1:22,
while the function checks of both steppings ran beside them one after
the other, because placement ran 2.5 times slower with more threads than
cores. A second dry run, of `40e406f` with clock tree trials running
beside it, took 22 min 25 s and also passed. An earlier landing took 32
minutes. In a timed copy of
the placement stage on run 7's grid, 13 of its 17 minutes went to the
placer's first timing-driven reweighting, whose rebuffering runs on one
thread and removed 6,692 buffers, 5,883 of them from synthesis. Removing
synthesis's buffers before placement cut the stage to 6:16 there, but left
4.5 ps of placement slack instead of 36.9 ps, so the flow, and CI with it,
takes that change only after a full run to routing has shown its timing.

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
