.. ======================================================================
.. first-pass.rst
.. First pass from synthesis to routing
.. ======================================================================

=====================================================
Run 4: first pass from synthesis to detailed routing
=====================================================

1 What was run
==============

The inputs of commit ``e391b27`` (RTL frozen at ``8ac1f84``, LANES = 4)
were built from an empty build folder with ``make place``, ``make grt``
and ``make route`` at 4, 6 and 8 threads. Every stage read the committed
scripts and constraints, and the stage stamps hold the content hashes of
those inputs. A development run on the older netlist (RTL of ``c5b6dd5``)
went ahead of it through global routing to find the faults of the new
stages; its figures are quoted below only where they explain a change.

Run 5 is ``signoff run --only lock,design,bench,coverage,mutants`` at
commit ``6eb1495``, the first with the RTL frozen. All five passed: the
bench's ten runs in 582 s, coverage 100% of lines and branches with one
exclusion (585 s), and mutants 26 of 30 and 17 of 20 in control logic
(1,044 s).

2 Stages
========

Timing in this table is the flow's own at SS (setup) and FF (hold), with
the SDC read again against the built tree and placement or global-route
estimates of the wires.

=========  ========  ========  ========  ===========  =====================================
Stage      Time      WNS (ps)  Hold      Area (um2)   Notes
=========  ========  ========  ========  ===========  =====================================
1_synth    2:13      --        --        20,916       93,730 cells, flat
4_gpl      16:58     --        --        --           spares, 17 chains stitched
5_place    1:40      +37.2     --        22,794 [1]_  TNS 0, ideal clocks
6_cts      26:00     +0.5      +0.8      23,853 [1]_  8,034 hold buffers, 14 SRAM taps
7_grt      10:06     -11.8     -3.8      23,910 [1]_  overflow 0, TNS -175.2 ps
8_route    3:17:14   --        --        --           7 DRC markers, 35 GB peak, 8 threads
9_final    3:09      +26.6     -10.1     23,910 [1]_  extracted, both corners
=========  ========  ========  ========  ===========  =====================================

.. [1] OpenROAD's design area, which counts the macros; the utilization of
   the specification (cells and taps over the core less the macros) was
   52.5% after placement and 56.8% after global routing.

3 Clock trees
=============

The SRAM taps came out within 14.3 ps of their target, 60 ps ahead of the
register mean of 353.3 ps at SS. The first tap of the development run, one
shared tree net to five SRAMs up to 76 um away, left the SRAM clocks
160 ps late instead, and hold repair then inserted 13,793 buffers and
still missed the SRAM inputs by 126 ps. With a BUFx4 for each SRAM the
same stage needed 7,963 hold buffers and met hold.

The hold misses that the development run's first tap left after repair
were 889 input registers (879 of them on ``xb_rsp_data``, which arrives at
zero external delay), 615 shift paths into a scan input and 503 SRAM
inputs. Those
classes are where the hold buffers of this run go as well, but this run's
buffers were not counted by class.

4 Global route
==============

Global routing had no overflow before or after repair. The usage by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              659933        309144           46.84%             0 /  0 /  0
   M3              955079        370430           38.79%             0 /  0 /  0
   M4              735107        166523           22.65%             0 /  0 /  0
   M5              803932         53313            6.63%             0 /  0 /  0
   M6              600591        100330           16.71%             0 /  0 /  0
   M7              641346          2225            0.35%             0 /  0 /  0
   Total          4395988       1001965           22.79%             0 /  0 /  0

Setup read -54.1 ps and hold -17.3 ps on the routed estimates before
repair, and -11.8 ps (TNS -175.2 ps) and -3.8 ps after it and a final
full route of the repaired netlist.

5 Detailed route
================

Fill and decap went in first (129,738 cells in the L, SL and R flavours,
since a gap takes only fill of the implant beside it). Detailed routing
took 3 hours 17 minutes on 8 threads and ended with 7 markers after 60
iterations; the last 50 iterations changed nothing.

=========  ==========
Iteration  Markers
=========  ==========
0          27,594
1          2,904
2          1,564
3          55
4 to 6     26, 22, 22
7 to 60    7
=========  ==========

All seven are the same fault, repeated down the tile-list column:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_list\[7\].list.memory.macro net:g_list\[6\].list.memory.rdata\[0\]
     bbox = (16.7540, 92.6880) - (16.7900, 92.7360) on Layer M4

The tile-list macros were placed abutting, so the M4 wire on each list's
``rdata[0]`` pin, the lowest pin, ran too close to the obstruction of the
macro below it. The floorplan now leaves a gap of 0.576 um between the
lists (commit after this run, not yet routed). check_antennas found no
net or pin violation (the kit has no antenna rules).

6 Final timing of the flow
==========================

After extraction (one RCX rule set, read at both corners), the flow's own
timer gave setup +26.6 ps at SS with TNS 0, and hold -10.1 ps at FF, with
10 hold endpoints below zero in the first report group. The worst hold
paths run from the staging entries, which sit behind a clock gate, into
the ungated write-data registers of bank 0:

.. code-block:: text

   Startpoint: datapath.staging.entry[1170]_reg     (gated leaf, clock at 182.4 ps)
   Endpoint:   datapath.staging.g_bank[0].low.wdata_reg[106]_reg  (clock at 236.8 ps)
   data arrival 245.3, required 251.4, slack -6.1 (FF)

The gated branch arrives 54 ps ahead of this ungated leaf at FF, whose
BUFx8 drives 20 sinks in 63.8 ps. Eight input pins of one buffered net
exceed the 320 ps slew limit by up to 16.3 ps. Both need a repair round on
the routed database.

7 Sign-off
==========

The whole configuration was run on the final database with
``signoff run signoff/oilbird_rsv.toml -j 8 --record`` from the checkout
of commit ``89e9422``, whose RTL, constraints and flow equal those of the
build. The checks and their verdicts:

The table below gives each check's verdict.

===========  ========  ==========================================================
Check        Verdict   Figure or failure
===========  ========  ==========================================================
lock         pass
design       pass
bench        pass      10 runs, tile_cycles 64.02
coverage     pass      100% of lines and branches
mutants      pass      26 of 30, 17 of 20 in control logic
gatesim      pass      20 of 20 (synthesized and final netlist)
size         pass      93,730 cells against 1.5 x 100,000
equiv        pass      final netlist equals the synthesized one
rtl          open      tool item: registers paired by name (see signoff/pending)
structure    pass
crossings    pass      timestamp synchronizers, resets, mode pins
placement    pass
macros       pass
grid         pass
routing      fail      7 M4 spacing markers at the tile-list pins
power        pass      workload run on the final netlist
ir           fail      17.4% on VDD, 10.3% on VSS (limit 3%)
drc          pass
lvs          pass
corners      pass
parasitics   pass
slack        fail      hold -6.1 ps at FF (13 endpoints), -0.69 ps at SS (1)
electrical   fail      slew 0.336 ns against 0.32 ns (8 pins); 5 scan ports
                       without a buffer
clocks       fail      clock-pin slew 136.9 ps at TT against 60 ps (3 pins);
                       latency 324 ps, skew 61.1 ps, port skew 36.5 ps
sdc          pass
constrained  pass
exceptions   pass      12 exceptions over 2,390 endpoints
antenna      n/a       the kit has no antenna rules
goals        pass      tile_rate 1.0003
record       n/a       17 figures written to runs/signoff.csv
===========  ========  ==========================================================

The verdict was SIGNOFF FAIL: 22 checks passed; routing, ir, slack,
clocks and electrical failed; rtl is open; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The run took 56 minutes,
most of it in the timing audits of the two modes. Setup slack is
+26.6 ps, hold slack -6.1 ps, power 114.1 mW on the sustained workload
(73.7 mW of it in the macros, 8.8 mW in the clock network), and cell area
14,652 um2. ``runs/signoff.csv`` holds the recorded figures; the command
wrote it with ``--record``.

The IR drop peaks at the tile-list macros of the west column, 122 mV on
VDD at (9.5, 125.8) um and 71.9 mV on VSS at (9.5, 113.4) um, far above
the rest of the core. Its cause is not confirmed. The first suspect is the
macro grid, which connects the macros' M4 bars to the core's M5 straps
but adds no straps of its own over the 64x28 macros.

8 Project's own checks
======================

=====================  ============  ====================================================
Check                  Result        Figures
=====================  ============  ====================================================
``make scan-shift``    Pass          17 chains on ``9_final`` (build 58 s, total 72 s)
``make xprop``         Pass          every control output known after reset
``make rtl-lockstep``  Pass          8 tile lists x 20,000 cycles, write master 48,000
``make figures``       1 miss        gpu_clk skew 65.6 ps against 47 ps
=====================  ============  ====================================================

The figure script measured the extracted ``9_final`` at SS without derate:
gpu_clk insertion 183 to 248 ps (mean 194 ps), the 1,700 south port
registers within 6.0 ps of each other, the SRAM clock pins 75.6 ps ahead
of the register mean, ref_clk skew 2.1 ps, utilization 56.8%, SLVT share
11.0% and spare share 1.8%. Its skew agrees with sign-off's (61.1 ps), but
its insertion delays are well below sign-off's clock latency of 324 ps and
below the FF clock arrivals in the flow's hold report (182 to 237 ps), so
its extraction path, first used on this run, may not annotate every clock
net. That is to be settled before its insertion bar is judged.

9 Open
======

The repair round on the routed database (hold, slew), buffers on the scan
ports, the routed tile-list gap, the grid over the tile lists, and a
synthesis that keeps register names are the next run's changes. Each miss
above has its row in ``signoff/pending``.
