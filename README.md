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

![Routed oilbird_rsv of run 4: the staging and bitmap SRAMs along the north edge, the tile lists in the west column](runs/pictures/route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (`runs/index.rst`). Implementation
figures come from run 4, built from an empty build folder with the inputs
of commit `e391b27` (RTL frozen at `8ac1f84`); function figures come from
run 5, the sign-off command's function checks at commit `6eb1495`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 943 ps | WNS >= 0 at sign-off | met in both modes at SS and FF; +26.6 ps by the flow's own extracted timing | run 4, `signoff` slack |
| Hold | >= 0 at sign-off | -6.1 ps at FF (13 endpoints), -0.69 ps at SS (1) | run 4, `signoff` slack |
| Throughput, tile_cycles x lanes / 256 | at most 1.05 | 1.000 (64.02 cycles a tile, LANES = 4) | run 5, `+test=workload` |
| Throughput at LANES = 8 | at most 1.05 | 1.009 (32.29 cycles a tile) | `make bench-lanes8` |
| Cells | about 50,000, limit 100,000 | 93,730 after synthesis (flat) | run 4 |
| SLVT share of cells | at most 32% | 11.0% after routing | run 4, `make figures` |
| Utilization | 52% at the floorplan, at most 60% later | 51.8% at the floorplan, 56.8% after routing | run 4, `make figures` |
| Scan | 16 gpu_clk chains of equal length, one ref_clk chain | 16 x 1,109 to 1,110 flops, 1 x 130 | run 4, `make figures` |
| Spare cells | 1.5% to 2.5% of cell area | 1.8% | run 4, `make figures` |
| Routing | no overflow, no marker, signals on M2 to M7 | overflow 0 at global route; 7 M4 spacing markers after detailed routing | run 4, `signoff` routing |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | run 5 |
| Mutants | 26 of 30, 14 of 20 in control logic | passes both bars | run 5 |
| Four-state reset check | no unknown control output after reset | passes on the synthesized netlist | `make xprop` |
| Static IR drop | at most 3% a rail | 17.4% on VDD, 10.3% on VSS, at the tile lists | run 4, `signoff` ir |
| DRC, LVS | clean | both pass | run 4, `signoff` drc, lvs |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; routing, ir, slack, clocks, electrical fail; rtl open | run 4 |
| Gate-level simulation | every run on both netlists | 20 of 20 | run 4, `signoff` gatesim |
| Equivalence and structure | final = synthesized netlist | pass; the rtl check is open as a tool item | run 4, `signoff` |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers in the skew window | port skew 36.5 ps passes; slew 136.9 ps at 3 pins, the worst a ref_clk pin; latency 324 ps, skew 61.1 ps | run 4, `signoff` clocks |
| Clock skew (own script) | at most 47 ps | gpu_clk 65.6 ps, ref_clk 2.1 ps; south port registers 6.0 ps | run 4, `make figures` |
| Power on the sustained workload | reported | 114.1 mW (73.7 mW in the macros) | run 4, `signoff` power |
| Scan shift, four-state, lockstep | own checks pass | all three pass on run 4's netlists | `make scan-shift`, `xprop`, `rtl-lockstep` |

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
  routing with fill, extraction, GDS and the hand-off views
  (`make handoff`).

Open, each with its row in `signoff/pending` where the sign-off command
judges it:
- Hold: 13 endpoints miss by up to 6.1 ps at FF and one scan input by
  0.69 ps at SS, and 8 pins of one net exceed the slew limit by up to
  16 ps. The routed database has had no repair round yet; a scripted
  repair stage on it is the next step.
- Routing: 7 M4 spacing markers at the abutting tile-list macros. The
  floorplan gap that removes their cause (`29ece13`) is not yet routed.
- Scan ports: five scan ports meet logic without a port buffer, because the
  chains are stitched after the port buffers are placed.
- Clock-pin slew: 136.9 ps at TT against 60 ps at three pins, the worst on
  the ref_clk reset synchronizer.
- Static IR drop: 17.4% on VDD and 10.3% on VSS at the tile lists against
  3%; cause not confirmed.
- The rtl check (final netlist against the RTL) is open as a `tool:` item:
  the command pairs registers by name where synthesis reused names.
  `make rtl-lockstep` stands in and passes. The next synthesis keeps the
  names (`memory -nowiden`, `-nofsm`).
- The project's own clock figures miss the specification's 47 ps skew bar
  for gpu_clk (65.6 ps at SS, extracted); sign-off timing itself passes
  setup.
- Detailed routing took 3 hours 17 minutes on 8 threads, so `make
  signoff` takes about four and a half hours.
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
--only lock,design,bench,coverage,mutants`, the flow through global
placement with the floorplan and scan check, and `signoff run --early` on
the placed database. The sign-off command is required: only its SIGNOFF
PASS signs the design off, and the project neither wraps nor repeats its
checks. Where the command cannot judge an item, its pending row starts with
`tool:` and names the project's own check that stands in.

`make signoff` rebuilds every result from a clean checkout to GDS (about
four and a half hours on 8 threads, three of them in detailed routing), runs
the whole sign-off command and then the project's own scripts, and fails
if any of them does. It runs outside CI.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make bench-lanes8` | The same at LANES = 8 |
| `make model` | Runs both Murphi models |
| `make synth floorplan pdn gpl place cts grt route final` | The flow, one checkpoint a stage in `build/oilbird_rsv/`, `9_final.gds` last |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make scan-shift` | Shift simulation through all 17 chains (`SCAN_STAGE` picks the database) |
| `make xprop` | Four-state reset check of the control outputs (Icarus) |
| `make figures` | Utilization, SLVT and spare share, chains, clock skew and insertion (`STAGE`) |
| `make rtl-lockstep` | Gate-by-gate lockstep of the tile lists and write master against the RTL |

`build/` is a link to a folder outside the checkout. Each stage is redone
when the content of its inputs changes.
