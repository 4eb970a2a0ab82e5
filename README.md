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

![Routed oilbird_rsv of run 13: the staging and bitmap SRAMs along the north edge, the tile lists in the west column, the signal pins on the south and west edges](runs/pictures/final-small.png)

The picture is `make picture-final`'s 64-colour copy of run 13's final
layout of stepping A0.

Release 1.5 is commit `a513401` (`runs/release-1.5.rst`). The commits
after it tidy the hand-off model scripts and correct the documents, and
change no result or figure, apart from the bench run `passes`, which now
starts from random state (see Status). Release 1.5 follows release
1.4 (`be61fa0`, run 14), release 1.3 (`eba5df9`, run 13), release 1.2
(`d5dde8e`, run 11), release 1.1 (run 10) and release 1.0 (run 9,
`eedd4ca`). Release 1.5 hands over Liberty timing models that match the
block's own port timing, a late and an early library a corner, and adds
the crossbar to the message model. Nothing that builds the layout
changed: its views were made from run 14's build folder, whose stage
outputs still have run 14's SHA-256. The sign-off command gives SIGNOFF
PASS on both steppings of run 14 in their sign-off runs and in release
1.5's release runs, and the project's own design figures pass on both,
so both steppings are signed off. The figures below are run 14's, which equal run 13's.

## Targets and results

The table gives each target of the specification against the figures of
run 14 (`runs/release-1.4.rst`, `runs/index.rst`), which built both
steppings in an empty build folder from a fresh clone of commit
`2743813` by one `make signoff SIGNOFF_ARGS=--record`, alone on the
machine. Its databases, sign-off figures and design figures equal run
13's (`runs/release-1.3.rst`), so the run 13 column of earlier releases
carries over unchanged. Against run 11, run 13 added the scan order by
clock arrival, a setup margin in hold repair and a setup check in the
repair stage's scan swaps (`runs/hold-recovery.rst`). The function
figures (bench, coverage, mutants) are those of each stepping's sign-off
run.

| Target | Specification | A0 (run 14) | B0 (run 14) |
|---|---|---|---|
| gpu_clk setup at SS, 943 ps | WNS >= 0 at sign-off | +29.0 ps, every mode and corner met (run 11: +27.1 ps) | +29.0 ps, every mode and corner met (run 11: +24.7 ps) |
| Hold | >= 0 at sign-off | +3.3 ps at FF, every mode and corner met (run 11: +0.2 ps) | +2.9 ps at FF, every mode and corner met (run 11: +0.4 ps) |
| Throughput, tile_cycles x lanes / 256 | at most 1.05 | tile_rate 1.0003 (64.02 cycles a tile, LANES = 4) | tile_rate 1.0003 (64.02 cycles a tile), with the two-slot read rule |
| Throughput at LANES = 8 | at most 1.05 | 1.009 (32.29 cycles a tile), `make bench-lanes8` at `dd7f18d` | not run |
| Cells | about 50,000 (estimate), limit 100,000 | 93,672 after synthesis (flat), the planned size | 93,574 for the patched RTL (the reference of equiv); no cell added to A0 |
| Die area | at most 36,900 um2 | 36,894 um2 (269.514 x 136.890 um) | the same die |
| Cell area | reported | 14,068 um2 on the final database (run 11: 14,549 um2) | 14,068 um2, as A0 (spares are A0's cells) |
| Hold buffers | reported | 2,697, 275 um2, 0.34 mW (run 11: 7,420, 758 um2, 0.47 mW), `make hold-buffers` | as A0 |
| SLVT share of cells | at most 32% | 10.81% after routing | 10.81% |
| Utilization | 52% at the floorplan, at most 60% later | 51.71% at the floorplan, 54.54% after routing | 54.54%, as A0 |
| Scan | 16 gpu_clk chains of equal length, one ref_clk chain | 16 x 1,109 to 1,110 flops, 1 x 130, shift order by clock arrival; shift passes on all 17 | the same chains; shift passes on all 17 |
| Spare cells | 1.5% to 2.5% of cell area | 1.87% (2,128 cells, 304 flops) | 47 of them taken, 1,930 left (`runs/b0-spare-cells.txt`) |
| Routing | no overflow, no marker, signals on M2 to M7 | overflow 0, no marker, 593,404 um (run 11: 574,189 um) | no marker; 103 nets rerouted (102 touched by the change, one freed for a marker), no other wire changed, clock trunks' rule spacing kept; 595,190 um |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | 100% and 100%, one exclusion (12 runs) |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Four-state reset check | no unknown control output after reset | passes on the synthesized netlist | passes on the patched synthesis |
| Power on the sustained workload | reported | 88.83 mW (run 11: 88.85 mW) | 88.83 mW (run 11: 88.85 mW) |
| Static IR drop | at most 3% a rail | VDD 0.82%, VSS 2.18% (run 11: 0.79%, 2.18%) | VDD 0.82%, VSS 2.18% |
| DRC, LVS | clean | both pass | both pass |
| Gate-level simulation | every run on both netlists | 20 of 20 | 24 of 24 |
| Equivalence | final = synthesized netlist = RTL | equiv and rtl pass | equiv (B0 netlist against the patched synthesis) and rtl (against the patched RTL) pass |
| Frozen layers (B0) | placement, base layers, pins, pin order, outline and clock tree as A0's | does not apply | frozen passes: 0 changes to ports, placement, base layers, pins, pin order, outline, clock tree, V7 to M9 |
| Spare and tie cells a change (B0) | at most 30 | does not apply | 26 (read rule), 21 (error flag) |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers in the skew window | slew 44.9 ps at TT, port registers within 23.2 ps at SS | slew 44.9 ps at TT, port registers within 23.3 ps at SS |
| Clock skew (own script) | at most 47 ps, south port registers 30 ps | gpu_clk 46.3 ps, south 26.1 ps, ref_clk 16.3 ps (run 11: gpu_clk 48.5 ps, missed) | gpu_clk 46.3 ps, south 25.8 ps, ref_clk 16.3 ps |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 28 passed | SIGNOFF PASS: 29 passed |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS: 29 passed (release 1.5, as run 14) | SIGNOFF PASS: 30 passed (release 1.5, as run 14) |
| Hand-off timing models (own check) | within 2.0 ps of the block's port timing | late and early libraries within 0.66 ps at SS and 0.35 ps at FF, at 0 and 8 fF (release 1.5) | within 0.66 ps at SS and 0.35 ps at FF (release 1.5) |

## Status

Both steppings are signed off (run 14, as run 13). Closed at this commit:
- Specification, interface, unit interfaces, test plan, protocol model,
  design review table and integration notes (`doc/`). At power-up
  `gpu_rst_n` must be held low until the ref_clk domain's reset has acted,
  as the integration notes, section 3.2, require.
- Murphi models of the write, response, bitmap and fence protocol
  (`make model`, outside CI), each invariant seen to fail on a broken
  rule; the B0 model is taken from the patched tree.
- Bit-exact Python reference model with its tests (`make refmodel-test`).
- Full RTL with all 14 macros behind wrappers, frozen at `8ac1f84`, with
  one change after freeze (`3d2d00f`): the fence's W beat leaves within 6
  cycles of the bitmap's last response, as its AW does, and the testbench
  times both. LANES = 4, with LANES = 8 also passing the bench.
- Top-level testbench of ten runs, under the sign-off command's lock
  check: 100% of lines and branches, mutants
  26 of 30 and 18 of 20 in control logic. The run `passes` starts the
  RTL from Verilator's random state with seed 1, so that a register
  without its reset can show at the ports, as the bitmap clear's row
  counter does (test plan, sections 1 and 3). Run 14 and the
  releases made their bench, coverage and mutant figures with that run
  starting from zeros; CI's function checks at the commit that changed
  it give the same figures on both steppings (100% and 100%, 26 of 30
  and 18 of 20), and sign-off's gate-level check passed every run from
  all four starts on the synthesized netlist, rebuilt with run 14's
  SHA-256. The final netlist was not simulated, and no sign-off run or
  layout was made at that commit.
- The flow from synthesis to GDS with a repair stage of flavour swaps on
  the routed database, the B0 metal-only stage from spare and tie cells,
  and the hand-off views of both steppings (`make handoff`).
- Run 13 of A0 meets setup (+29.0 ps) and hold (+3.3 ps) in every mode
  and corner, meets the clock-pin slew (44.9 ps at TT), routes with no
  marker, and passes drc, lvs, electrical, equiv, rtl, gatesim, coverage,
  mutants, power, ir and the goals. Its sign-off gives SIGNOFF PASS with
  28 checks passed, and its release run SIGNOFF PASS with 29.
- Power on the sustained workload 88.83 mW (run 11: 88.85 mW), and static
  IR drop within 3% on both rails (VDD 0.82%, VSS 2.18%), from the
  sign-off command's own power and ir checks on run 13. The analysis
  takes 4.1 mW for each 256x128 macro and each 64x28 list's Liberty power
  (2.98 mW, against the requirement's 1 mW), as section 4.2 of the
  specification says.
- The project's design figures on run 13 pass all 24, among them the
  gpu_clk skew (46.3 ps against 47 ps), the south port registers' skew
  (26.1 ps against 30 ps) and the ref_clk skew (16.3 ps against 47 ps).
- Hold buffers: 2,697 in run 13 against run 11's 7,420 (275 um2 against
  758 um2, 0.34 mW against 0.47 mW of the workload power), counted by
  `make hold-buffers`. Scan shift hops need 542 (run 11: 5,397) since
  the clock tree stage orders each chain by clock arrival
  (`runs/hold-recovery.rst`, `runs/release-1.3.rst`, section 3).
- Stepping B0 built on run 13's A0 database. Its sign-off gives SIGNOFF
  PASS with 29 checks passed and its release run SIGNOFF PASS with 30;
  frozen finds no change, 26 and 21 spare and tie cells serve the two
  changes, and scan shift, the reset check, figures and spare count pass
  on it. Its function checks run in CI.
- The Murphi message model checks the B0 hold with an invariant that no
  tile of the younger pass leaves its list while the older pass on its
  surface waits for its fence's response, and the rule of two free
  staging slots against a doubled burst from the crossbar's next
  stepping. `make model` finds no error (B0 model 1,788,579 states, A0
  3,810,043), and the properties fail with the hold removed or released
  early or with one free slot needed (`make model-faults`).
- The hand-off of run 14's layout (`make handoff` at `d6b661b`,
  `runs/release-1.5.rst`), listed with sizes, SHA-256 and passed checks
  in `runs/handoff-manifest.txt` with no fault (see Hand-off below).
  Its timing models, a late and an early library at SS and at FF for
  each stepping, agree with the block's own port timing within 0.66 ps
  at 0 and 8 fF on every output, for setup, hold, late and early
  clock-to-output at all 1,486 interface ports. Its constraint files
  stand alone, one a mode and corner, each naming the register that
  sign-off picks there; all 12 picks equal sign-off's, and the files of
  every corner, TT now included, time every endpoint as their source
  files do.
- The model check's block side now carries the load it sets: the timer
  keeps each driver's reduced net from its first delay calculation, so
  the block's parasitics are read again after each `set_load` (`make
  model-load-probe`). Release 1.4's models as written are exact at 0 fF
  and up to 5.56 ps early at 8 fF, because they leave out the wire's delay
  at the top's load, and hold no early value (`make model-written-check`,
  `runs/release-1.5.rst`, section 3).
- `make -n signoff` lists the steps and runs none: on an empty build
  folder with `SIGNOFF_ARGS=--record` it left the folder empty and
  `runs/signoff.csv` unchanged. Run in full as `make signoff
  SIGNOFF_ARGS=--release` at `917175f` on run 14's layout, it rebuilt no
  stage and passed every step in 1 h 10 min: both release runs give
  SIGNOFF PASS (29 and 30 passed, record 19 of 19 each), and scan shift,
  the reset check, the design figures and B0's spare count pass.
- Run 14, from a fresh clone of `2743813` with an empty build folder:
  one `make signoff SIGNOFF_ARGS=--record` took 4 h 25 min alone on the
  machine and passed every step, and its final databases of both
  steppings have run 13's SHA-256. Its sign-offs give SIGNOFF PASS with
  28 (A0) and 29 (B0) checks passed and leave `runs/signoff.csv`
  unchanged, and its release runs SIGNOFF PASS with 29 and 30; scan shift (17 of 17 chains), the reset check and the design
  figures (24 of 24, 17 of 17) pass on both. Each stage output is written
  down as digests in `runs/stage-digests-run14-a0.txt` and `-b0.txt`, so
  that a later run can be compared with run 14 without its build folder
  (`scripts/compare_builds.py --against`).
- `make signoff` runs B0's stages once A0's final stage is built and
  then both steppings' sign-offs side by side, which took 1 h 38 min
  after A0's GDS in run 14, against about 2 h 50 min one after the other
  in its first attempt (`runs/release-1.4.rst`, section 3).
- The 2.2 ps of gpu_clk skew between runs 11 and 13 is traced to named
  clock nets and one gate delay buffer (`make skew-trace`,
  `runs/release-1.4.rst`, section 7).
- No cell input is left undriven in either stepping's final database
  (`make input-drivers`), although synthesis warns of undriven read
  multiplexer wires for the staging slots' unused indices 14 and 15
  (run 11's record, section 7).

Open:
- The gpu_clk skew meets 47 ps by 0.7 ps only. The 2.2 ps gained since
  run 11 come from routing on the clock nets of two subtrees and from one
  gate delay buffer placed 3.4 um nearer its gate, not from a change
  aimed at the skew, so a later run can lose it.
- Power fell by 0.023 mW only (0.03%): the hold buffers take 0.12 mW
  less, but the chains' longer hops add 3.3% of wire, on which switching
  and clock power rose by 0.04 mW. The worst VDD drop rose from 0.79% to
  0.82%, at a bitmap SRAM clock tap buffer that the repair stage makes
  SLVT; the worst rail (VSS, 2.18%) is unchanged.
- 1,452 hold buffers stay in front of the xb_rsp input registers (0.26
  mW), from the derates, uncertainty and margin at a register clocked at
  the mean. A branch of its own for the south port registers and clones
  of the widely spread clock gates were tried at the clock tree stage and
  not taken (`runs/hold-recovery.rst`, section 3). Run 13's worst setup
  path still ends in two hold buffers on a D-pin path that a short path
  shares.
- The register-to-register hold buffers rose from 493 to 621 with the
  setup margin in hold repair; its effect was not separated from that of
  the scan order.
- The message model checks the rule of two free staging slots with a
  doubled burst whose second tile's worth frees its slot when the burst
  ends. The specification does not say what that part holds, and the B0
  RTL would stage it as a tile, which one spare slot does not cover once
  two reads wait at the crossbar (protocol model, section 8). The
  doubled burst has to be defined with the fabric team.
- The timing models were read in OpenSTA only (`read_liberty -max` and
  `-min`). An input's setup and hold are single values found with an
  ideal input transition, so a slow transition at the top lengthens the
  block's first stage beyond what the models show.
- The scan chain list has two writers: global placement writes it, and
  the clock tree stage rewrites it in its order by clock arrival, so a
  list read between the two stages is not the final one.
- `make figures STAGE=6_cts` estimates clock wires with the figure
  script's own setting, not the flow's M5 clock wire setting, so its
  skew at that stage is a placement estimate only
  (`runs/hold-recovery.rst`, section 3).
- Only the bench run `passes` starts the RTL from random state, from one
  seed, and the values it draws are Verilator's (5.046 here), so a lost
  reset that only another run or another start would show is not caught
  at RTL. The bitmap clear's row counter without its reset is caught
  with seeds 1 to 12, but a start at or below the first pass's lowest
  bitmap row, or all ones, would hide it (test plan, section 3).
- The list of RVT views stands in seven scripts (`route_load.tcl` for the
  repair and final stages, B0's repair, the design figures, the hold
  classes, the skew trace, the hand-off sessions' shared procedures and
  the model check, which keeps its own on purpose), because moving the
  flow's into a shared file would change the inputs of every stage
  from the clock tree on.

## Hand-off

`make handoff` builds, for each stepping, a hand-off folder from the
final database, and `runs/handoff-manifest.txt` lists what is in it, as
made from run 14's layout at `d6b661b`, with each file's size, SHA-256
and the checks it passed, and no fault (integration notes, section 11).
A chip team gets, for A0 and for B0:

- the final database and the GDS, which sign-off passed (the SRAM macros
  are empty cells in the GDS, since the kit gives them as abstracts);
- the abstract LEF, read back with the same pins as the database;
- a late and an early Liberty model at SS and at FF, for setup and for
  hold (`read_liberty -max` and `-min`), whose output tables give the
  block's own arrival with the top's load added to its output net and
  agree with the block's port timing within 0.66 ps;
- the netlist without taps, fill and decap, and its SPEF, read back
  together with every constraint file;
- six constraint files, one for each of the modes func and scan_shift
  at SS, TT and FF, which source no file, name the register that
  sign-off picks at that corner, and time every endpoint as sign-off's
  own constraints do;
- from A0's run folder and the repository, the scan chain list (both
  steppings), the transcribed south pin order and B0's spare list.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off
command, which judges every check), Verilator 5, Yosys with `read_slang`,
OpenROAD, OpenSTA, Icarus Verilog, Python 3, and `rumur` for `make model`.
The ASAP7 platform files are read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the B0 scripts' own checks on bad
inputs (`make script-tests`), `signoff run signoff/oilbird_rsv.toml
--only lock,design,bench,coverage,mutants` and the same function checks of
stepping B0 on its patched copy, the flow through global placement with
the floorplan, scan and bump-point checks, and `signoff run --early` on the
placed database.

CI aims at 20 minutes and now misses it. `.ci/run` took 28 min 51 s on a
fresh clone of `08b62bf` (release 1.5's candidate) with an empty HOME,
all six steps passing, with only a four-thread model run beside its first
four minutes; global placement took 20 min 49 s of it (12 min 5 s in the
dry run below). It took 19 min 0 s on a fresh clone of `e95fee3`, with
a sign-off run of 8 threads beside it. An earlier dry run, of `89feb57` on an idle machine,
took 16 min 10 s: synthesis, floorplan and grid took 2:42,
global placement 12:05 and the early check 1:22, while the function
checks of both steppings ran beside them one after the other, because
placement ran 2.5 times slower with more threads than cores. An earlier
landing took 32 minutes. In a timed copy of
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

`make signoff` rebuilds every result from a clean checkout to GDS (2 h
47 min for A0 in run 14, 3 h 15 min in run 13, half or more of it in
detailed routing on 12 threads), checks the bump points of the sign-off
configuration against the grid, builds stepping B0 from A0's final
database (28 minutes in run 14), and then runs both steppings' sign-off
commands side by side with 7 threads each, followed by the project's own
scripts on each (`make b0-signoff-steps` for B0). Run 14's took 4 h 25
min in all, alone on the machine, with a peak of 37.8 GiB in detailed
routing. It fails if any step does, and runs outside CI. Under `make -n`
it lists its steps and runs none.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make bench-lanes8` | The same at LANES = 8 |
| `make model` | Runs both Murphi models |
| `make synth floorplan pdn gpl place cts grt route eco final` | The flow, one checkpoint a stage in `build/oilbird_rsv/`, `9_final.gds` last; `THREADS` (8) and `ROUTE_THREADS` (12) pin the thread counts |
| `make handoff` | For each stepping, after `make signoff`: database, GDS, abstract LEF, a late and an early Liberty model at SS and FF (handed over only if they match the block's port timing within 2.0 ps at 0 and 8 fF), netlist, SPEF, and one stand-alone SDC a mode and corner, timed against its source |
| `make handoff-manifest RUN=NAME` | Writes `runs/handoff-manifest.txt`: each view's size, SHA-256 and passed checks |
| `make handoff-sdc-refusal`, `make handoff-model-test` | The constraint and model checks on copies with one budget, one input arc, one late and one early output table moved, which each must refuse |
| `make model-written-check`, `make model-load-probe` | The model check on `write_timing_model`'s own libraries; and the path to one output of A0 (`PROBE_PORT`) with 0, 4, 0 and 8 fF set on it, before and after the parasitics are read again |
| `make stage-digests RUN=N` | Writes each stage output's SHA-256, with and without dates, to `runs/stage-digests-runN-{a0,b0}.txt`, for `scripts/compare_builds.py --against` |
| `make skew-trace` | The gpu_clk skew figure's ends in two runs, with their clock paths cell by cell (`SKEW_BEFORE`, `SKEW_AFTER`) |
| `make b0-final` | Stepping B0 from A0's final database, in `build/oilbird_rsv_b0/` |
| `make b0-signoff` | B0's sign-off and the project's scripts on it |
| `make b0-spare-list` | Writes `runs/b0-spare-cells.txt` from B0's database |
| `make script-tests` | The spare count, the hold-buffer count's power table, the excerpt writer of the run records, the hand-off manifest, the build comparison and its digests, the model table writer, the model check, the B0 splice check and the B0 rule-spacing check, each on a bad input |
| `make scan-shift` | Shift simulation through all 17 chains (`SCAN_STAGE` picks the database) |
| `make xprop` | Four-state reset check of the control outputs (Icarus) |
| `make figures` | Utilization, SLVT and spare share, chains, clock skew and insertion (`STAGE`) |
| `make input-drivers` | Loaded nets without a driver and cell inputs on no net (`STAGE`, the final database by default) |
| `make hold-buffers` | Hold buffers by endpoint class, with area, skew and power share; the final database needs the sign-off run's FF parasitics and power table, an earlier one (`HOLD_STAGE=6_cts`) uses placement estimates |
| `make rtl-lockstep` | Gate-by-gate lockstep of the tile lists and write master against the RTL |

`build/` is a link to a folder outside the checkout. Each stage is redone
when the content of its inputs changes.
