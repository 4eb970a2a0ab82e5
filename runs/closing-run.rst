.. ======================================================================
.. closing-run.rst
.. Closing run of stepping A0 from a clean checkout
.. ======================================================================

==============================================
Run 7: closing run of A0 from a clean checkout
==============================================

1 What was run
==============

Run 7 was built in a fresh clone with an empty build folder, by ``make
final`` and then ``make signoff SIGNOFF_ARGS=--record`` with the default
8 threads and 12 for detailed routing. It started at ``5856349`` and was
brought forward by ``git pull`` in the same clone, so that only the
stages whose inputs changed were made again:

============  ============================================================
Commit        What it changed for the run
============  ============================================================
``efc04d4``   The sign-off configuration's bump points, written from this
              run's own ``3_pdn`` (the grid itself did not change)
``375395c``   Global route stage, after the first try stopped (section 4);
              the run went on from ``7_grt``
``6826714``   Repair stage and pending list, after the repair left hold
              and slew misses (section 5); the run went on from ``8_eco``
``8c0c0d6``   The power check joins the stand-in and the pending list,
              after a first sign-off run (section 8)
``dd7f18d``   Repair stage, after that first sign-off run failed the
              clock-pin slew; the run went on from ``8_eco``
============  ============================================================

Every stage of the run therefore read the inputs of ``dd7f18d``. The RTL
is the one frozen at ``8ac1f84`` with the fence fix of ``3d2d00f``, at
LANES = 4. Each change of this run answers a miss of run 6
(``second-pass.rst``) or a check added for this run, as listed below.

=====================================  ==========================================
Change                                 Miss or item
=====================================  ==========================================
Locked limits copied in                macro power of 1.15 mW and 0 mW, die-area
                                       goal of 36,900 um2
Write tracker steps the pass on the    fence W beat 7 cycles after the bitmap's
retiring response                      last response, against 6
Remote clock-sink buffers fed from     ref_clk skew 60.5 ps against 47 ps
the tree by latency
Bump pads on every strap under them,   static drop on VDD 4.19% against 3%
VDD column over the tile lists
Repair without the incremental router  GRT-0229 in this run's first try
Scan registers and slew loads swapped  49 shift paths under 0 ps of hold, 18
in the repair stage                    pins over the slew limit in this run
=====================================  ==========================================

Before this run, the ir check was run alone on run 6's final database
with the new limits (``signoff run signoff/oilbird_rsv.toml --only ir``,
678 s). It gave no figure: the command stopped with ``power.macro_mw:
fakeram7_64x28 must be a macro of the layout, with a power above zero``.
The same message came back on this run's routed database with signoff
1.6d, so the check stays on the pending list as a tool fault (section 6).

2 Stages
========

Timing in the table below is the flow's own at SS (setup) and FF (hold),
with the SDC read again against the built tree, placement or global-route
estimates up to ``7_grt``, and extracted parasitics from ``8_eco`` on.

=============  ========  ========  ========  ===================================
Stage          Time      WNS (ps)  Hold      Notes
=============  ========  ========  ========  ===================================
1_synth        1:27      --        --        93,686 cells, flat
3_pdn          1:19      --        --        grid unchanged from run 6
4_gpl          16:33     --        --        spares, 16 chains of 1,109 to
                                             1,110 flops and one of 130
5_place        1:35      +36.9     --        TNS 0, ideal clocks, 13,537 um2
6_cts          30:12     -13.7     -12.6     8,217 hold buffers [1]_, 14 SRAM taps
7_grt          6:37      -0.7      +1.5      overflow 0, 436 hold buffers
                                             (second try)
8_route        1:41:37   --        --        0 markers, 40.0 GB peak,
                                             12 threads
8_eco          4:45      +30.0     +1.5      1,026 swaps (second pass)
9_final        2:30      +20.5     +2.1      extracted, both corners
=============  ========  ========  ========  ===================================

.. [1] Counted in this run's ``6_cts`` database. The repair's own log line
   gave 441, because the installed OpenROAD restarts that count each time
   the hold repair undoes an insertion. The count of ``7_grt`` (436) is
   right: the database holds 8,653 hold buffers from then on.

The placed area comes from the flow's placement summary, written by
``flow/report.tcl`` on a copy of this run's ``5_place`` after the run had
moved on.

3 Clock trees
=============

The SRAM taps came out between 10.4 ps early and 12.5 ps late against
their target, 60 ps ahead of the register mean of 338.2 ps at SS, except
for ``g_list[5]`` to ``g_list[7]``, which the three tries of the tap
search left 29.5 to 31.5 ps early. That puts their clocks 90 ps ahead of
the registers, which takes setup from the paths into those lists and gives
it to the paths out of them. The tap search stops after three tries,
and for these three lists none of them came nearer the target.

The ref_clk reset synchronizer and the counter's first reset flop, which
run 6 fed from a buffer on their own leaf 52 ps late, now hang on a
buffer fed from ``clknet_1_1_0_ref_clk``, chosen by the same latency
search as the SRAM taps. The synchronizer's first stage came out at
207.8 ps, 21.4 ps after the ref_clk register mean, at placement
estimates.

4 Routing
=========

The first try of the global route stage stopped during setup repair:

::

    272* |  3 |  52 | 14 | 4 | 3 | +0.0% | -16.096 | -14385.7 | -47.3 | 196 | counter.count\[9\]_reg/SE
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (280, 52) usage=65535 limit=3400

A usage of 65535 is an underflow of the router's own edge count during
incremental rerouting, not a real demand. The stage now repairs without
the incremental router, on the routed parasitics of the nets it leaves
alone and placement estimates of those it changes, and routes the
repaired netlist again in full, as it already did for its overflow and
guides. The second try repaired setup from -75.9 ps to +0.4 ps and hold
with 436 buffers, and routed with no overflow.

Detailed routing followed run 6's course (22,182 markers after the first
iteration against 22,318, 2,102 after the second against 2,036) and
ended with none, in 1 h 42 min on 12 threads with a 40.0 GB peak.

5 Repair stage
==============

The first pass of the repair stage, at ``375395c``, met setup (+30.0 ps)
but left hold and slew as below:

::

    hold endpoints after the swaps: 49 under 0 ps, 995 under 8 ps
    worst slack min -5.4
    _162107_/A2                           320.00  327.76   -7.76 (VIOLATED)

Every one of the 49 hold misses was a shift path from a register's QN
straight to the next register's SI, such as ``spare_038_flop_0/QN`` to
``decoder.slot_bitmap_base[25]_reg/SI`` (-5.4 ps at FF). Such a path has
no cell between the registers, so the stage's swaps, which leave
registers alone, had nothing to slow down. The 18 slew misses were loads
of one 97-pin net behind a ``BUFx24_ASAP7_75t_SL`` placement buffer,
already the fastest driver, 2 to 8 ps over the 320 ps limit after
detailed routing.

The stage now moves the register that launches such a shift path to the
next slower flavour (``SDFHx1_ASAP7_75t_L`` to ``_R``), where the setup
slack at its output is at least 25 ps, and moves the loads of a net still
over its slew limit to the next slower flavour, whose input capacitance
is lower (0.569 fF to 0.548 fF on an ``AO21x1`` input), where setup
allows. A flavour swap keeps footprint and pins, so no wire changes. The
second pass gave the figures below.

====================================  ============  ============
Figure                                First pass    Second pass
====================================  ============  ============
Setup at SS                           +30.0 ps      +30.0 ps
Hold at FF                            -5.4 ps       +1.5 ps
Hold endpoints under 0 ps             49            0
Hold endpoints under 8 ps             995           171
Pins over the slew limit              18            0
Swaps                                 71            1,026
Registers swapped for shift hold      --            859
Loads swapped for slew                --            96
====================================  ============  ============

6 Power grid and IR drop
========================

The grid is run 6's. What changed is the supply model of the analysis,
which the integration notes now state as a requirement on the package:

- Each bump's pad lands on every M9 strap of its net under it. The
  sign-off configuration gives each bump its points every 2 um along the
  chord that a 14 um pad covers on each strap, where run 6 gave one point
  a bump, snapped to the nearest strap. The pad is half the 28.3 um
  between neighbouring VDD and VSS bumps.
- The bump lattice's phase puts a VDD column over the tile lists and a
  VDD row 3 um below the north edge, where run 6's map left the lists
  20 um west and up to 37 um north of the nearest VDD bump.

``scripts/bump_sources.py`` wrote the 327 VDD and 222 VSS points from
this run's grid, and its check found them all on the straps (``bump
sources: 0 faults``). With the limits' macro power the command's power
and ir checks stop on the zero given the 64x28 lists (section 1), so
``make ir-standin`` ran the command's own power and ir checks with 1 uW
in its place. The figures are listed below against run 6, whose sign-off
took 7 mW for each 256x128 macro and 4 mW for each 64x28.

======  ====================  ============================================
Rail    Run 6 (old model)     Run 7
======  ====================  ============================================
VDD     4.19% (29.3 mV at     0.79% (5.5 mV at ``g_list[3]``)
        ``g_list[0]``)
VSS     1.78%                 2.18% (15.3 mV at ``g_list[0]``)
======  ====================  ============================================

VSS is now the worse rail, since the VSS lattice sits half a pitch from
the VDD column, 25 um east and 17 um south of ``g_list[0]``. The power
of the sustained workload in the same run was 88.6 mW, against 113.6 mW
in run 6, whose limits added 2.85 mW more to each of the six 256x128
macros and 1 mW more to each of the eight lists, 25.1 mW in all.

7 Hold margin
=============

Hold at FF is +1.5 ps in sign-off, set by the same class of paths as in
run 6: shift paths from one scan register's QN straight to the next
register's SI, with no cell between them. The worst is
``spare_038_flop_0/QN`` to ``decoder.slot_bitmap_base[25]_reg/SI``, and
in sign-off's ten worst hold paths at FF one endpoint lies within 2 ps,
the next at +3.8 ps, and all ten are SI pins. The flow's own timer, with
the same extraction, counted 0 endpoints under 0 ps and 172 under 8 ps
after the repair stage. 39 of those are shift paths whose launching
register is already at its slowest flavour or has too little setup slack
to slow, and the rest are data and SRAM input pins. The B0 reroute, or
any later swap, can
therefore take a shift path below zero. A shift path that does has no
cell to slow, so its fix is a delay cell on the SI net, which needs an
incremental route, or a slower launching register where it still has a
faster flavour.

8 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` ran at ``dd7f18d``. Its first
step, the bump-point check, passed (``bump sources: 0 faults``). The whole
sign-off command ran in 32 minutes on 8 threads. The verdict line was:

::

    SIGNOFF FAIL oilbird_rsv (not signed off): 25 passed; failed: clocks; open: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks are listed below with their figures.

===========  ========  ==========================================================
Check        Verdict   Figure or failure
===========  ========  ==========================================================
lock         pass      the limits equal the locked copy
design       pass
bench        pass      ten runs, tile_rate 1.0003
coverage     pass      100% of lines and branches, one exclusion
mutants      pass      26 of 30 (bar 26), 18 of 20 in control logic
gatesim      pass      20 of 20 on the synthesized and final netlists
size         pass      87,494 cells, buffers and ties aside
structure    pass
equiv        pass
rtl          pass      7 of 7 items
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass      no marker
drc          pass
lvs          pass
power        open      tool fault, pending; stand-in 88.6 mW on the workload
ir           open      tool fault, pending; stand-in VDD 0.79%, VSS 2.18%
corners      pass
parasitics   pass
slack        pass      setup +30.0 ps at SS, hold +1.5 ps at FF
clocks       fail      clock-pin slew 61.1 ps at TT (limit 60 ps) on 3 pins
electrical   pass      worst data slew 294 ps at SS (limit 320 ps)
sdc          pass
constrained  pass
exceptions   pass      12 exceptions, each with its reason
goals        pass      tile_rate 1.0003, die 36,894 um2
===========  ========  ==========================================================

The clocks failure is new in this run. Its three pins are the far sinks
of the gated leaf ``g_entry[8].entry_clk`` in the staging buffer, 20
registers over 35 x 17 um behind one ``BUFx8``. A first sign-off run on
the database before the last repair read 62.9 ps at 4 pins; the repair
stage then moved the leaf's buffer to SLVT, which left 61.1 ps at 3 pins,
because most of the slew comes from the leaf's wire. A swap can do no
more, so the pins stand in the pending list with their figure, and the
fix belongs in the clock tree stage, which sees only SS and FF: a leaf
whose sinks exceed 66 ps at SS (60 ps at TT on this leaf) is to be split
before routing. ``runs/signoff.csv`` was renewed from this run.

9 Own scripts
=============

The project's scripts of ``make signoff`` gave the results below on run
7's final database.

===================  ========  ==================================================
Script               Result    Figures
===================  ========  ==================================================
Bump points          pass      327 VDD and 222 VSS points, all on the M9 straps
``ir-standin``       pass      power 88.6 mW; VDD 0.79%, VSS 2.18% (limit 3%)
``scan-shift``       pass      17 of 17 chains, 16 of 1,109 to 1,110 flops and
                               one of 130
``xprop``            pass      no control output unknown after reset
``figures``          fail      gpu_clk skew 56.5 ps (limit 47 ps), south port
                               registers 30.9 ps (limit 30 ps)
===================  ========  ==================================================

The first ``figures`` run also failed ``flop clock pins on a clock`` with
17,024 of 17,883, because the script read only the LVT and SLVT views and
the repair stage had moved 859 scan registers to RVT. It now reads the
RVT views as well, and its second run, whose figures are given here,
passed that item with 17,883 of 17,883. The other figures were the same
in both runs: SLVT share 10.15%, spare cells 1.8% of cell area,
utilization 51.71% at the floorplan and 56.82% after routing, gpu_clk
insertion 311 / 342 / 367 ps, SRAM clock pins 94.5 ps ahead of the
register mean, ref_clk skew 15.9 ps and insertion 167 / 175 / 183 ps.

The ref_clk skew, which run 6 missed with 60.5 ps, now passes. The
gpu_clk skew rose from run 6's 36.5 ps. The latest sinks, at 367 ps, are
among the south port registers, and the sign-off command's own window for
those registers passes (26.0 ps at SS against 47 ps). The middle 98% of
the 17,751 gpu_clk flops lie within 44 ps of each other (315 to 359 ps).
The skew comes from the tails: 598 sinks under 320 ps, the earliest the
decoder's fence-address registers at 310.9 ps, and 134 over 360 ps, the
latest the ingress port registers at 367.3 ps. The leaves of those two
groups are where the next clock tree has to balance, and the figures of
this section come from ``build/figures/9_final/clock.txt``.

10 What failed or went unchecked
================================

- The sign-off verdict is FAIL on clocks (section 8). With the rows now
  in the pending list, the same results would read OPEN, but that was
  not run.
- power and ir were judged only through the stand-in, since signoff 1.6d
  refuses the limits' zero macro power for the 64x28 lists.
- gpu_clk skew and the south port registers' skew miss the project's own
  figures (section 9).
- The ir stand-in's figures come from the command, which reports the drop
  at each instance's supply pins only, so the split of the drop between
  the layers of the grid was not measured.
- The clock tree, routing and the first repair pass were made at earlier
  commits of the run (section 1); the stages after them were made again
  as their inputs changed, so every stage read the inputs of ``dd7f18d``.
  The last repair, the final stage and the sign-off ran in the main
  checkout against the run's build folder, so that the lock check could
  compare the limits with the locked copy, which the fresh clone could
  not reach.
- CI was not run on this commit before it landed.
- ``make rtl-lockstep`` and ``make handoff`` were not run on this
  database.

11 Clock tree trials for the next run
=====================================

After the run, the clock tree stage was run again on a copy of run 7's
``5_place`` with changed copies of its scripts, to find the cause of the
gpu_clk skew and the leaf slew. These trials were judged at placement
parasitics only, and none was routed. The unchanged stage reproduced run
7's tree exactly.

- The early tail is gated. The tree builder puts the 27 clock gates on a
  separate 3-level tree and pads it against the 7-level register tree
  with too few buffers: the decoder's 414 slot registers come at 311 to
  331 ps against an ungated mean of 349 ps.
- The late tail is ungated. All 134 sinks over 360 ps sit on 9 register
  leaves, 120 of them ingress ``port_data``, whose leaf delays run from
  30 to 51 ps.
- The SRAM tap buffers, placed beside their SRAMs, hang on tree nets 100
  to 160 um away, six of them on the register tree's root net. That load
  raised the slew at the first-level buffers from 26 ps to 62 ps after
  routing, made half the register tree late and left the SRAMs 94.5 ps
  ahead of the registers instead of 60 ps.
- The failing leaf holds 20 of the 266 registers of ``g_entry[8]``, which
  are spread over 103 x 84 um among other entries' registers.

The trials are listed below with skew over all gpu_clk flops, the middle
98%, the south port registers, the worst register clock-pin slew, the
worst SRAM tap error and the stage's own final setup, hold and hold
buffers, all at SS.

==================================  =======  =======  =====  =====  =====  =======  ======  =====
Trial                               Skew     Mid 98%  South  Slew   Tap    Setup    Hold    Hold
                                                                    error                   bufs
==================================  =======  =======  =====  =====  =====  =======  ======  =====
Run 7's stage                       95.2     74.7     25.1   64.7   31.5   -13.7    -12.6   8,217
Cluster diameter 25 um              96.4     73.1     30.4   49.7   30.9   -7.7     -11.4   8,383
Leaves over 45 ps split in two      75.4     68.6     49.4   47.1   10.7   -2.9     -14.1   7,985
Split, repeater taps, gate delays   42.2     35.5     32.1   47.1   11.5   -12.3    -3.7    7,040
Split, repeater taps only           55.9     42.3     30.5   47.1   13.6   -10.1    -0.4    7,527
==================================  =======  =======  =====  =====  =====  =======  ======  =====

Placement parasitics overstate the routed skew of run 7's own tree (95.2
against 56.5 ps), so the columns compare trials, not sign-off figures.
The candidate for the next run splits long leaves after the remote-sink
pass, feeds each SRAM tap through a repeater chain from its tree net
(six tries, the offset learned afresh for each SRAM), and delays each
clock gate whose registers run at least 5 ps ahead of the ungated mean.
The hold-buffer column counts the hold buffers in each trial's database.
The repair's log line, which this record first quoted (441, 205, 114,
2,400 and 158), counts only from the repair's last undo of an insertion,
and the same restart made the repair of the last trial stop early at
-0.7 ps. The gate delays therefore took 487 fewer hold buffers, not more.
Run 9 (``release-run.rst``) took the split and the repeater taps without
the gate delays, on the log's wrong count.
