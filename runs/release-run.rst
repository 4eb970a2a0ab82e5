.. ======================================================================
.. release-run.rst
.. Run of both steppings from a clean checkout for release 1.0
.. ======================================================================

=========================================================
Run 9: both steppings from a clean checkout, release 1.0
=========================================================

1 What was run
==============

Run 9 was built in a fresh clone of ``ec80902`` with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--record`` with the default 8
threads and 12 for detailed routing. It was brought forward by ``git
pull`` in the same clone, so that only the stages whose inputs changed
were made again:

============  ============================================================
Commit        What it changed for the run
============  ============================================================
``768cc01``   Stepping B0 in ``make signoff``, the hand-off views of both
              steppings, the B0 model from the patched tree (no input of
              an A0 stage), pulled during detailed routing
``f91b4f9``   Final stage renames nets that carry an instance's name,
              after the first sign-off run stopped in equiv (section 4);
              the run went on from ``9_final``
``36cfe90``   Repair stage renames them ahead of its extraction and moves
              the bitmap SRAMs' tap chains to SLVT, after the second
              sign-off run failed hold (section 4); the run went on from
              ``8_eco``
``58799a8``   The pending list loses the clock-pin slew rows, which the
              third sign-off run found nothing under
``83b87c5``   The pending list gains B0's power and ir tool rows
============  ============================================================

Every A0 stage therefore read the inputs of ``36cfe90``, and the stages up
to ``8_route`` those of ``ec80902``, which are the same. The RTL is the
one frozen at ``8ac1f84`` with the fence fix of ``3d2d00f``, at LANES = 4.
The last ``make signoff SIGNOFF_ARGS=--record`` started at ``36cfe90``
and ran A0's sign-off, the project's scripts on A0 and then B0's step
(``make b0-signoff``). To save time, B0 itself was built beside A0's
sign-off by ``make b0-final`` in the same clone and build folder, so
that B0's step found it made. B0's sign-off read the pending list of
``83b87c5``. The release runs of section 8 ran beside them.

The changes against run 7 (``closing-run.rst``) are listed below.

=====================================  ==========================================
Change                                 Miss or item of run 7
=====================================  ==========================================
Register leaves whose worst sink       clock-pin slew 61.1 ps at TT against
slew exceeds 45 ps at SS at            60 ps on three sinks of one gated leaf
placement estimates are split in two
SRAM tap buffers are fed through a     tap wires of 100 to 160 um on the first
repeater chain from the nearest pin    tree level, SRAMs 94.5 ps ahead of the
of their tree net, six tries each      registers instead of 60 ps
Nets named as an instance renamed      found in this run (section 4)
SRAM tap chains to SLVT where an       found in this run (section 4)
SRAM input misses hold
=====================================  ==========================================

2 Stages
========

Timing in the table below is the flow's own at SS (setup) and FF (hold),
as in run 7's record. The final stage reads no RVT view, so its setup
figure leaves the swapped RVT cells untimed and is not comparable.

=============  ========  ========  ========  ===================================
Stage          Time      WNS (ps)  Hold      Notes
=============  ========  ========  ========  ===================================
1_synth        1:41      --        --        93,672 cells, flat
3_pdn          1:43      --        --        grid unchanged from run 7
4_gpl          16:59     --        --        spares, 16 chains of 1,109 to
                                             1,110 flops and one of 130
5_place        1:20      +36.9     --        ideal clocks
6_cts          21:56     -10.1     -0.4      51 leaves split, 14 SRAM taps,
                                             7,527 hold buffers
7_grt          7:53      +6.8      +2.1      overflow 0, 404 hold buffers
8_route        1:17:40   --        --        0 markers, 39.1 GB peak,
                                             12 threads
8_eco          5:22      +6.4      +2.9      1,171 swaps (third pass)
9_final        3:04      --        +4.3      extracted, both corners
=============  ========  ========  ========  ===================================

The hold buffers are counted in the databases, since the installed
OpenROAD's log line restarts its count at every undone insertion (run 7's
record, section 2). Global route used 26.5% of the routing resource with
no overflow on any layer (``release-run/congestion.txt``), and detailed
routing reached zero markers in its seventh iteration
(``release-run/detail_route.txt``).

3 Clock trees
=============

The clock tree stage split 51 register leaves, most of them gated leaves
of the staging entries with 18 to 20 sinks over about 35 x 18 um. The
worst register clock-pin slew at sign-off is 47.4 ps at TT, against 60 ps
and run 7's 61.1 ps. The SRAM taps came out between 13.6 ps early and
11.4 ps late against their target at placement estimates, with no list
left 30 ps early as in run 7. At SS on the final database, ``make
figures`` measures the SRAM clocks 66.1 ps ahead of the register mean,
against the target of 60 ps (run 7: 94.4 ps).

``make figures`` gives the gpu_clk insertion as 288 to 336 ps at SS, a
skew of 48.6 ps against the specification's 47 ps (run 7: 56.5 ps). The
south port registers lie within 23.8 ps (run 7: 30.9 ps), and sign-off's
own port-skew window reads 14.8 ps against 47 ps (run 7: 26.0 ps). The
early end is the gated staging entries, the late end a group of ungated
leaves under one overloaded buffer near the tile lists (run 7's record,
section 11).

Two further steps were tried and are not in this run. The gate delay
buffers of the clock tree stage were left off on a wrong count of hold
buffers (run 7's record, section 11, now corrected). A skew trim in the
repair stage, which moves a clock buffer's flavour while skew falls, was
run on a copy of run 7's routed database. It kept one swap (56.4 to
52.4 ps) in its first rounds, and every other candidate either cost hold
below the stage's starting -5.4 ps or gained under 0.2 ps, so it was
dropped.

4 Repair stage and the SRAM taps
================================

The first sign-off run stopped in equiv, rtl, structure and crossings:

::

    ERROR: Cannot add cell `\sram_clock_buffer_0_repeater_0' because a signal
    with the same name was already created

The tap repeater chains of the clock tree stage name each repeater's output
net as the repeater itself, 22 nets in all. The final stage now renames
such a net with a suffix, and the second sign-off run passed those checks
but failed hold at FF, with 5 endpoints under 0 ps, the worst -5.6 ps at
``tracker.g_bitmap[0].bitmap.macro/we_in``. The repair stage had seen
+2.9 ps there: with the clashing names its SPEF read had not matched the
tap nets, so it timed the SRAM clocks wrong. Renamed ahead of the repair
stage's extraction, the same database showed 49 endpoints under 0 ps at
the two bitmap SRAMs' inputs (worst -3.0 ps), which need 50 ps of hold and
whose clocks ran only 3 ps ahead of the worst path's register at FF. The
stage's hold rounds left them at that figure, so the stage now moves the
cells of such an SRAM's tap chain to SLVT, from the SRAM up, where setup
allows.
Four swaps on each bitmap SRAM took them to +6.9 and +7.4 ps, and the
stage ended with setup +6.4 ps and hold +2.9 ps, which sign-off then
matched exactly.

5 Sign-off of A0
================

The sign-off command's lines are in ``release-run/signoff_checks.txt``.
Its verdict was:

::

    SIGNOFF FAIL oilbird_rsv (not signed off): 25 passed; failed: clocks;
    open: power, ir; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Clocks failed only on the two pending rows of run 7's clock-pin slew, with
nothing under them: every item of the check itself passed (slew 47.4 ps
at TT, port skew 14.8 ps at SS). The rows were removed at ``58799a8``, and
the release run of section 8 read that list. Power and ir stay open under
their tool rows: signoff 1.6d still stops them on the limits' 0 mW macro
power for the 64x28 lists, as it did when the rows were tried again at the
start of this run on run 7's final database. The worst paths are in
``release-run/worst_paths.txt``.

==========================  ===============================================
Figure                      Run 9 (sign-off)
==========================  ===============================================
Setup at SS                 +6.4 ps, ``datapath.staging.read_index[0]_reg``
                            to the staging SRAM's write data register
Hold at FF                  +2.9 ps, ``datapath.ingress.port_data[220]_reg``
                            to ``datapath.ingress.entry_data[1244]_reg``
Clock-pin slew at TT        47.4 ps (limit 60)
Port skew at SS             14.8 ps (limit 47)
Cell area                   14,601 um2
Routing, drc, lvs           no marker, pass, pass
equiv, rtl, gatesim         pass, pass, 20 of 20
Coverage, mutants           100% and 100%, 26 of 30 and 18 of 20
Goals                       tile_rate 1.0003, die 36,894 um2
==========================  ===============================================

6 Project scripts on A0
=======================

The project's scripts of ``make signoff`` gave the results below.

=====================  ========  =============================================
Script                 Result    Figures
=====================  ========  =============================================
Bump points            pass      327 VDD and 222 VSS points on the M9 straps
IR stand-in            pass      88.9 mW on the workload, VDD 0.83% (5.8 mV
                                 at ``sram_clock_buffer_13_repeater_2``),
                                 VSS 2.18% (15.3 mV at ``g_list[0]``)
Scan shift             pass      17 of 17 chains
Four-state reset       pass      no unknown control output after reset
Design figures         fail      gpu_clk skew 48.6 ps against 47 ps; the
                                 other 23 figures pass
=====================  ========  =============================================

The design figures are in the table below against run 7.

=================================  ==========  ==========
Figure                             Run 7       Run 9
=================================  ==========  ==========
gpu_clk skew (limit 47 ps)         56.5 ps     48.6 ps
South port skew (limit 30 ps)      30.9 ps     23.8 ps
ref_clk skew (limit 47 ps)         15.9 ps     16.2 ps
gpu_clk insertion, max             367 ps      336 ps
SRAM clocks ahead of registers     94.4 ps     66.1 ps
Utilization after routing          56.82%      56.59%
SLVT share of cells                10.15%      10.25%
=================================  ==========  ==========

7 Stepping B0
=============

B0 was built by ``flow/b0.mk`` on run 9's final A0 database. The
connection step took the nearest free spare and tie cells for each
change, proved the 712 changed cones against the patched synthesis and
touched 102 nets. These were routed in the stage's four strips (36, 10,
23 and 33 nets, 3.5 to 5.7 minutes and 4.3 to 5.7 GB each, no marker),
and the wire comparison found new wires on the 102 touched nets and on no
other. The spare and tie cells that each change took are listed below
(``release-run/spare_count_b0.txt``). The groups, their places and the
cells each change took are in ``b0-spare-cells.txt``, written again from
this database (152 groups, 47 cells taken, 1,930 left).

==========  =====  =====  ====  =====  =====
Change      Gates  Flops  Ties  Total  Limit
==========  =====  =====  ====  =====  =====
issue_rule  25     0      1     26     30
error_flag  18     3      0     21     30
==========  =====  =====  ====  =====  =====

B0's sign-off run (``release-run/signoff_checks_b0.txt``) gave:

::

    SIGNOFF OPEN oilbird_rsv_b0 (not signed off): 27 passed; open: power,
    ir; not applicable: antenna, rebuilt, levels, faults, record

Power and ir are open under B0's own tool rows, added at ``83b87c5`` for
the same fault of the command as A0's. Every other check passed, among
them frozen with no change to ports, pins, pin order, outline, placement,
base layers or clock tree, and none on V7 to M9.

=============================  ======================  ======================
Figure                         A0                      B0
=============================  ======================  ======================
Setup at SS                    +6.4 ps                 +6.4 ps
Hold at FF                     +2.9 ps                 +2.4 ps
Clock-pin slew at TT           47.4 ps                 47.4 ps
Port skew at SS                14.8 ps                 14.8 ps
Wire length                    574,704 um              576,484 um
Bench runs, gate-level runs    10, 20                  12, 24
Coverage                       100%, 100%              100%, 100%
Mutants                        26 of 30, 18 of 20      26 of 30, 18 of 20
tile_rate                      1.0003                  1.0003
IR stand-in, power             88.9 mW                 88.9 mW
IR stand-in, VDD and VSS       0.83%, 2.18%            0.83%, 2.18%
Scan shift, reset check        pass, pass              pass, pass
gpu_clk skew (limit 47 ps)     48.6 ps                 48.6 ps
=============================  ======================  ======================

B0's own scripts ran in ``make b0-signoff``: the bump points, the IR
stand-in, the scan shift through A0's chain list on B0's database, the
reset check on the patched synthesis, the design figures and the spare
count. All passed except the design figures, which miss the gpu_clk
skew as A0's do. B0's figures measure ref_clk's insertion 10 ps later
than A0's (175 to 191 ps against 165 to 181 ps) with the same skew; the
change rerouted no ref_clk net, and the cause was not looked into
during the run. It was found later (``release-1.1.rst``, section 7): two
B0 wires beside ref_clk's port net at half its non-default rule's
spacing.

8 Hand-off and release runs
===========================

``make handoff`` ran in the same clone after both sign-off runs and wrote
and read back every view of both steppings: GDS, abstract, Liberty at SS
and FF, netlist, SPEF, both SDC files and the database. The abstract
check now allows M8 the mesh's own share of 66.7%.

``signoff run --release`` ran on both configurations beside the sign-off
runs, with its own output folder. A0's release run read the pending list
of ``58799a8`` (``release-run/release_a0.txt``):

::

    SIGNOFF FAIL oilbird_rsv (not signed off): 27 passed; failed: power,
    ir; not applicable: frozen, antenna, rebuilt, levels, faults

It passed clocks with the slew rows gone, and a release admits no open
row, so power and ir fail there.

B0's first release run was stopped by the kernel's out-of-memory killer
after 28 minutes (a python process of 8 GB), while it ran beside A0's
release run and B0's sign-off run. It had passed every check it reached
(lock, design, size, structure, grid, lvs, crossings, frozen, equiv,
placement, electrical, parasitics, slack, corners, bench and macros), and
power and ir gave errors there. It was started again alone with 6
threads; its verdict is given below.

The second run (``release-run/release_b0.txt``) took 33 minutes:

::

    SIGNOFF FAIL oilbird_rsv_b0 (not signed off): 28 passed; failed: power,
    ir; not applicable: antenna, rebuilt, levels, faults

Every check but power and ir passed, frozen and record among them.

9 Before and after
==================

=================================  ================  ================
Figure                             Run 7             Run 9 (A0)
=================================  ================  ================
Verdict                            FAIL: clocks;     FAIL: stale rows
                                   open: power, ir   only; open:
                                                     power, ir
Setup at SS                        +30.0 ps          +6.4 ps
Hold at FF                         +1.5 ps           +2.9 ps
Clock-pin slew at TT               61.1 ps           47.4 ps
Port skew at SS                    26.0 ps           14.8 ps
gpu_clk skew (figures)             56.5 ps           48.6 ps
South port skew (figures)          30.9 ps           23.8 ps
Hold buffers                       8,653             7,931
Cell area                          14,662 um2        14,601 um2
Detailed route                     1:41:37, 40.0 GB  1:17:40, 39.1 GB
IR stand-in, VDD and VSS           0.79%, 2.18%      0.83%, 2.18%
=================================  ================  ================

Setup fell from +30.0 to +6.4 ps. The worst path now runs from the
staging read index to a staging SRAM's write data register. The repair
stage left setup at +32.2 ps after its setup rounds and at +6.4 ps after
its hold rounds; which swap took it there was not traced.

10 What failed or went unchecked
================================

- The gpu_clk skew misses the specification's 47 ps by 1.6 ps on both
  steppings. It stays on the pending list under the figures key, with
  the gate delay buffers of the clock tree stage as the next step.
- Power and ir of both steppings stay open under tool rows. The stand-in
  passes on both.
- A0's whole sign-off run read the two mended slew rows and gave FAIL on
  them. No whole run of A0 with the corrected list was made other than
  the release run.
- ``make signoff`` did not run as one command from start to end: it was
  started three times, the first two stopped at the faults of section 4,
  and B0 was built by a separate ``make b0-final`` beside the third.
- ``make rtl-lockstep``, ``make check-floorplan`` and ``make
  bench-lanes8`` were not run on this run.
- After the run, the only change to an input of a flow stage is the
  comment on the gate delay option in ``flow/route_settings.tcl``, which
  corrects its hold-buffer counts. It changes no command, but its stage
  hashes, so a rebuild at a later commit makes the stages from the clock
  tree on again.
