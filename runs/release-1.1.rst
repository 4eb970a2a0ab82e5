.. ======================================================================
.. release-1.1.rst
.. Run of both steppings from a clean checkout for release 1.1
.. ======================================================================

===========================================================
Run 10: both steppings from a clean checkout, release 1.1
===========================================================

1 What was run
==============

Run 10 was built in a fresh clone of ``a2c29ef`` with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--record`` with the default 8
threads and 12 for detailed routing. It was brought forward by ``git
pull`` in the same clone, so that only the stages whose inputs changed
were made again:

============  ============================================================
Commit        What it changed for the run
============  ============================================================
``4fceb94``   The clock tree stage loses the second gate-balance pass
              (section 3), pulled during global placement, before the
              clock tree stage began
``a80dbc1``   The B0 message model gains its invariant of the hold (no
              input of an A0 stage)
``e833fd1``   B0's reroute keeps the clock trunks' rule spacing, and its
              final stage checks it (section 7; no input of an A0 stage)
``a169215``   The power and ir tool rows say that they were tried again
``e95fee3``   The routing, repair and final stages read the constraints
              again on their wires (section 4), after the first sign-off
              run failed hold; the run went on from ``7_grt``
============  ============================================================

Every A0 stage therefore read the inputs of ``e95fee3``, and the stages up
to ``6_cts`` those of ``4fceb94``, which are the same. The RTL is the one
of run 9, at LANES = 4. The second ``make signoff SIGNOFF_ARGS=--record``
started at ``e95fee3`` and ran A0's sign-off, the project's scripts on A0
and B0's step (``make b0-signoff``) as one command. The release runs of
section 8 ran beside it with their own output folders.

The changes against run 9 (``release-run.rst``) are listed below.

=======================================  =======================================
Change                                   Miss or item of run 9
=======================================  =======================================
A delay buffer between each clock gate   gpu_clk skew 48.6 ps against 47 ps, the
whose registers run ahead of the         early end on the gated staging entries
ungated mean and its tree net, sized
by the delay measured at a probe gate's
registers
Hold repair called again while short     OpenROAD's pass loop stops early after
of its margin and still adding buffers   an undone insertion
Tap repeater nets named apart from       the repair stage renamed them
their repeaters
Constraints read again on the wires in   found in this run (section 4)
the routing, repair and final stages
B0 reroute keeps the rule spacing of     B0's ref_clk insertion 10 ps later than
the clock trunks                         A0's
=======================================  =======================================

2 Stages
========

Timing in the table below is the flow's own at SS (setup) and FF (hold),
as in run 9's record. The final stage reads no RVT view, so its figures
leave the swapped RVT cells untimed and are not comparable. The clock
tree stage is the first attempt's, whose inputs the second attempt did
not change.

=============  ========  ========  ========  ===================================
Stage          Time      WNS (ps)  Hold      Notes
=============  ========  ========  ========  ===================================
1_synth        0:49      --        --        93,672 cells, flat
3_pdn          1:30      --        --        grid unchanged from run 9
4_gpl          14:44     --        --        spares, 16 chains of 1,109 to
                                             1,110 flops and one of 130
5_place        0:36      +36.9     --        ideal clocks
6_cts          9:38      -12.3     -4.5      51 leaves split, 21 gate delay
                                             buffers, 7,099 hold buffers
7_grt          2:27      +0.3      -3.1      overflow 0, 321 hold buffers
8_route        29:54     --        --        0 markers, 38.8 GB peak,
                                             12 threads
8_eco          1:50      +27.1     +0.4      1,028 swaps
9_final        1:12      --        --        extracted, both corners
=============  ========  ========  ========  ===================================

The hold buffers are counted in the databases (7,420 in all, against
run 9's 7,931). Each hold repair reached its margin in one call, so the
repeated call was not needed in this run. Global route used 26.5% of the
routing resource with no overflow on any layer
(``release-1.1/congestion.txt``), and detailed routing reached zero
markers in its seventh iteration (``release-1.1/detail_route.txt``). The
stages ran two to three times as fast as run 9's on the same settings
and thread counts, and the cause was not looked into.

3 Clock trees
=============

The clock tree stage now puts a delay buffer between a clock gate and its
tree net where the gate's registers run ahead of the ungated registers'
mean, choosing among four cells by the delay that each gives at the
registers of the gate with the largest lead (17.6 to 34.0 ps at placement
estimates). It buffered 21 of the 27 gpu_clk gates, all but the bitmap
and surface gates of the decoder and two of the three ingress entries.
At placement estimates the stage ended with a gpu_clk skew of 42.2 ps,
against run 9's 55.9 ps.

A second pass, which resized each delay buffer after the SRAM and remote
taps by the lead it then measured, was tried first on a copy of run 9's
placement. It moved the gated groups 2 ps past the ungated mean and
raised the skew at the stage's end to 47.0 ps, because the leads measured
before repair overstate those after it. It was removed at ``4fceb94``.

On the final database ``make figures`` reads the gpu_clk insertion as
297 to 345 ps at SS, a skew of 48.5 ps against the specification's 47 ps
(run 9: 48.6 ps). The groups of registers are listed below, each by the
clock net that feeds it in the final database.

=============================  =========  ======================  =========
Group                          Registers  Min / mean / max (ps)   Buffered
=============================  =========  ======================  =========
Ungated registers              11,089     304.6 / 319.2 / 333.3   --
Ingress entries 0 and 1        2 x 1,026  296.9 / 309.7 / 319.5   no
Ingress entry 2                1,026      314.1 / 327.5 / 335.6   yes
Staging entry 10               266        309.8 / 328.1 / 345.4   yes
Other staging entries          11 x 266   299.5 / 321.6 / 343.6   yes
Decoder setup registers        392        310.1 / 324.3 / 330.6   mostly
=============================  =========  ======================  =========

The late end is staging entry 10, whose own subtree spreads its registers
over 35.6 ps, and the early end ingress entry 1, which was left without a
buffer. The miss therefore comes from the spread inside the gated
subtrees, which the tree builder makes and which widens from placement
estimates to the routed wires, more than from the group means. Staging
entry 10's delay buffer is already of the fastest flavour, so the repair
stage cannot trim it. This was the third change of the clock tree against
the skew, and the miss stays on the pending list.

Sign-off's own clock figures pass: clock-pin slew 49.0 ps at TT against
60 ps (run 9: 47.4 ps) and port skew 23.6 ps at SS against 47 ps (run 9:
14.8 ps). The port skew rose because a delayed staging entry now holds
the latest port register.

4 Hold on the response ports
============================

The first sign-off run failed one check:

::

    FAIL  slack        40 of 42 items passed, 451 s
      fail hold/func/FF: -0.003754 ns (at least 0), xb_rsp_data[562] to
      datapath.ingress.port_data[562]_reg/D; 6 of 36446 endpoints miss,
      by 0.01103 ns in all

The repair stage had ended at +3.6 ps. The port budgets count from a
reference register chosen at the registers' mean arrival when the
constraints are read, and the routing, repair and final stages read them
before any wire was timed. They therefore chose another register than
sign-off did, whose FF latency made the response ports look better than
they are. Read again on the extracted wires, the repair stage's own
figure for the same routed database was -8.8 ps before its swaps and
-4.7 ps after them, with 4 endpoints under 0 ps. On such a path the input
buffer is the only cell between the port and the register, and the swaps
had already moved it to the slowest flavour (``input870`` to RVT). The global route stage, the repair stage and the final
stage now read the constraints again once their wires are timed. The
global route stage's hold repair then added 321 buffers (229 before), and
the repair stage started at -4.2 ps and ended at +0.4 ps.

5 Sign-off of A0
================

The sign-off command's lines are in ``release-1.1/signoff_checks.txt``.
Its verdict was:

::

    SIGNOFF OPEN oilbird_rsv (not signed off): 26 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and ir stay open under their tool rows: signoff 1.6d still stops
them on the limits' 0 mW macro power for the 64x28 lists, as it did when
the rows were tried again at the start of this run on run 9's final
database. Every other check passed. The worst paths are in
``release-1.1/worst_paths.txt``. Hold at FF is set by a scan input port
into the first flop of chain 9 (+0.2 ps), and the next endpoints are a
staging SRAM's write data into a staging entry (+3.6 ps) and the ingress
port registers into the entries (+4.5 ps).

==========================  ===============================================
Figure                      Run 10 (sign-off)
==========================  ===============================================
Setup at SS                 +27.1 ps, ``datapath.staging.read_index[0]_reg``
                            to the staging SRAM's write data register
Hold at FF                  +0.2 ps, ``scan_in[9]`` to
                            ``datapath.packer.descriptor_data[29]_reg``
Clock-pin slew at TT        49.0 ps (limit 60)
Port skew at SS             23.6 ps (limit 47)
Cell area                   14,549 um2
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
IR stand-in            pass      88.9 mW on the workload, VDD 0.79% (5.5 mV
                                 at ``g_list[3]``), VSS 2.18% (15.3 mV at
                                 ``g_list[0]``)
Scan shift             pass      17 of 17 chains
Four-state reset       pass      no unknown control output after reset
Design figures         fail      gpu_clk skew 48.5 ps against 47 ps; the
                                 other 23 figures pass
=====================  ========  =============================================

The design figures are in the table below against run 9.

=================================  ==========  ==========
Figure                             Run 9       Run 10
=================================  ==========  ==========
gpu_clk skew (limit 47 ps)         48.6 ps     48.5 ps
South port skew (limit 30 ps)      23.8 ps     24.3 ps
ref_clk skew (limit 47 ps)         16.2 ps     16.0 ps
gpu_clk insertion, max             336 ps      345 ps
SRAM clocks ahead of registers     66.1 ps     64.8 ps
Utilization after routing          56.59%      56.39%
SLVT share of cells                10.25%      10.27%
=================================  ==========  ==========

7 Stepping B0
=============

B0 was built by ``flow/b0.mk`` on run 10's final A0 database. The
connection step took the nearest free spare and tie cells for each
change, proved the 712 changed cones against the patched synthesis and
touched 102 nets. These were routed in the stage's four strips (36, 10,
23 and 33 nets, 1.3 to 2.6 minutes and 4.8 to 6.8 GB each). The first
strip left one marker, so its second pass freed the A0 net beside it
(``_012719_``) and routed 37 nets with no marker. The wire comparison
then found new wires on the 103 routed nets and on no other, and the new
spacing check found every rerouted wire at least its rule's spacing from
the 72 clock nets with a non-default rule (99 nets with wires). The spare
and tie cells that each change took are listed below
(``release-1.1/spare_count_b0.txt``). The groups, their places and the
cells each change took are in ``b0-spare-cells.txt``, written again from
this database (152 groups, 47 cells taken, 1,930 left).

==========  =====  =====  ====  =====  =====
Change      Gates  Flops  Ties  Total  Limit
==========  =====  =====  ====  =====  =====
issue_rule  25     0      1     26     30
error_flag  18     3      0     21     30
==========  =====  =====  ====  =====  =====

In run 9 the held copy of the untouched nets, which the router takes as
fixed special wiring, had dropped the clock trunks' non-default rule, so
two B0 wires ran on the M4 tracks beside ref_clk's port net at half its
rule's spacing. That net's capacitance rose from 15.9 to 19.3 fF, and
every ref_clk sink was 10 ps later than in A0. The held copy now draws a
rule net's wires wider by the rule's extra spacing on each side, and the
final stage of B0 fails on a rerouted wire closer to a rule net than its
rule allows (run 9's B0 fails it with 6 faults). Run 10's B0 reads ref_clk
1 ps later than A0 (167 to 183 ps against 166 to 182 ps), from wires at
legal spacing.

B0's sign-off run (``release-1.1/signoff_checks_b0.txt``) gave:

::

    SIGNOFF OPEN oilbird_rsv_b0 (not signed off): 27 passed; open: power,
    ir; not applicable: antenna, rebuilt, levels, faults, record

Power and ir are open under B0's own tool rows. Every other check passed,
among them frozen with no change to ports, pins, pin order, outline,
placement, base layers or clock tree, and none on V7 to M9.

=============================  ======================  ======================
Figure                         A0                      B0
=============================  ======================  ======================
Setup at SS                    +27.1 ps                +24.7 ps
Hold at FF                     +0.2 ps                 +0.4 ps
Clock-pin slew at TT           49.0 ps                 49.0 ps
Port skew at SS                23.6 ps                 23.6 ps
Wire length                    574,189 um              575,980 um
Gate-level runs                20                      24
Coverage                       100%, 100%              100%, 100%
Mutants                        26 of 30, 18 of 20      26 of 30, 18 of 20
tile_rate                      1.0003                  1.0003
IR stand-in, power             88.9 mW                 88.9 mW
IR stand-in, VDD and VSS       0.79%, 2.18%            0.79%, 2.18%
Scan shift, reset check        pass, pass              pass, pass
gpu_clk skew (limit 47 ps)     48.5 ps                 48.5 ps
ref_clk insertion              166 to 182 ps           167 to 183 ps
=============================  ======================  ======================

B0's own scripts ran in ``make b0-signoff``: the bump points, the IR
stand-in, the scan shift through A0's chain list on B0's database, the
reset check on the patched synthesis, the design figures and the spare
count. All passed except the design figures, which miss the gpu_clk
skew as A0's do. B0's worst hold path is A0's, the scan input of chain 9.

8 Hand-off and release runs
===========================

``make handoff`` ran in the same clone after ``make signoff`` and wrote
and read back every view of both steppings: GDS, abstract, Liberty at SS
and FF, netlist, SPEF, both SDC files and the database, each model in a
session of its own corner.

``signoff run --release`` ran on each configuration with 4 threads and its
own output folder, A0's beside B0's build and sign-off run, and B0's
after B0's sign-off run. A0's release run (``release-1.1/release_a0.txt``)
gave:

::

    SIGNOFF FAIL oilbird_rsv (not signed off): 27 passed; failed: power,
    ir; not applicable: frozen, antenna, rebuilt, levels, faults

A release admits no open row, so power and ir fail there, and record
passed against ``runs/signoff.csv`` as written by this run.

B0's release run (``release-1.1/release_b0.txt``) took about 50 minutes:

::

    SIGNOFF FAIL oilbird_rsv_b0 (not signed off): 28 passed; failed: power,
    ir; not applicable: antenna, rebuilt, levels, faults

Every check but power and ir passed, frozen and record among them.

9 Before and after
==================

=================================  ================  ================
Figure                             Run 9 (A0)        Run 10 (A0)
=================================  ================  ================
Verdict of make signoff            FAIL: stale rows  OPEN: power, ir
                                   only; open:
                                   power, ir
Setup at SS                        +6.4 ps           +27.1 ps
Hold at FF                         +2.9 ps           +0.2 ps
Clock-pin slew at TT               47.4 ps           49.0 ps
Port skew at SS                    14.8 ps           23.6 ps
gpu_clk skew (figures)             48.6 ps           48.5 ps
South port skew (figures)          23.8 ps           24.3 ps
Hold buffers                       7,931             7,420
Cell area                          14,601 um2        14,549 um2
Detailed route                     1:17:40, 39.1 GB  29:54, 38.8 GB
IR stand-in, VDD and VSS           0.83%, 2.18%      0.79%, 2.18%
=================================  ================  ================

Setup rose from +6.4 to +27.1 ps. In run 9 the repair stage's hold
rounds took setup from +32.2 to +6.4 ps, and in this run they left it at
+27.1 ps, with fewer hold misses to mend (996 endpoints under 8 ps
against 1,291). Which swap set run 9's figure was not traced. Hold at FF
is +0.2 ps, on a scan input port that the repair stage read at +0.4 ps.

10 What failed or went unchecked
================================

- The gpu_clk skew misses the specification's 47 ps by 1.5 ps on A0
  after the third change of the clock tree. It stays on the pending list
  under the figures key, with the cause of section 3.
- Power and ir of both steppings stay open under tool rows. The stand-in
  passes on both.
- Hold at FF has 0.2 ps of margin on A0, on a scan input port path.
- ``make signoff`` ran twice: the first run stopped at the hold miss of
  section 4, and the second went on from ``7_grt``.
- ``make rtl-lockstep``, ``make check-floorplan`` and ``make
  bench-lanes8`` were not run on this run.
- After the run, ``flow/b0_hold.py`` reads each layer's width and
  spacing in one pass and its design units in one place. Its held copies
  of two of run 10's B0 strips came out byte for byte the same, and the
  spacing check gave the same verdicts on run 9's and run 10's B0, but
  the change alters B0's stage hashes, so a rebuild at a later commit
  makes B0 again.
