.. ======================================================================
.. release-1.4.rst
.. Run 14 and the hand-off of release 1.3's layout
.. ======================================================================

=================================================
Run 14 and the hand-off of release 1.3's layout
=================================================

1 What was run
==============

Run 14 is a rebuild of release 1.3 in a fresh clone of ``eba5df9`` with an
empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` with 8
threads and 12 for detailed routing. No other place-and-route or sign-off
run shared the machine. Analysis sessions of one to three threads and
under 2 GB each ran beside it, one or two at a time and marked as the
first that the kernel stops when memory runs out: the hand-off scripts'
development, the skew trace of section 7 and the hand-off of run 13's
databases of sections 4 to 6. The hand-off changes no input of any stage
from synthesis to ``9_final``, so run 14 reads the same stage inputs as
run 13.

``make handoff`` and ``make handoff-manifest`` at ``bfb5273`` ran on run
13's final databases and sign-off folders of both steppings, in a scratch
build folder that links to them. Since run 14's A0 databases are
byte-identical to run 13's (section 2), these views are the views of run
14's A0 as well. They ran with ``make -k -j 2 THREADS=2`` beside run 14's
routing and A0 sign-off, and took 40 minutes for both steppings.

2 Stages
========

``scripts/compare_builds.py`` compared each stage output of run 14 with
run 13's (``release-1.4/stages_run14.txt``). Every DEF from global
placement to the final stage, the synthesized and final netlists, the
chain list, the repair stage's swap list and the final database are
byte-identical. The SPEFs of the repair and final stages, the final SDC
and the GDS differ only in their dates: the SPEF's ``*DATE`` line, the
SDC's date comment and the GDS library and cell time stamps.

=============  ==========  ==========  ==========  ========
Stage          Run 13      Run 14      Peak        Output
=============  ==========  ==========  ==========  ========
1_synth        2:34        2:39        0.4 GB      same
4_gpl          23:28       21:48       1.5 GB      same
5_place        1:42        1:53        1.2 GB      same
6_cts          32:16       33:00       2.2 GB      same
7_grt          8:01        8:29        3.0 GB      same
8_route        1:54:57     1:52:16     38.2 GB     same
8_eco          4:29        6:04        3.1 GB      dates only
9_final        4:18        5:36        2.7 GB      dates only
=============  ==========  ==========  ==========  ========

B0's stages took 22 minutes in all (``release-1.4/stages_run14_b0.txt``).
Their patched synthesis, connection, repair and final databases, DEFs
and netlists are byte-identical to run 13's B0, and the final SDC, SPEF
and GDS differ in dates only. The list of the 103 nets that B0's routing
touched holds the same nets in another order, the one difference beyond
dates in either stepping.

Peaks are run 14's, in GiB as in earlier records. The clock tree stage is
the sum of its two sessions (run 14: 24:23 and 8:37). Detailed routing
peaked at 38.2 GB in run 14, against 37.5 GB in run 13, with the same
inputs and thread count, which leaves about 9 GB of the machine's 47 GB
for anything else while it runs. A0's GDS was written 3 h 15 min after
the start.

3 Sign-off of A0
================

A0's sign-off in ``make signoff`` took 65 minutes with 8 threads
(``release-1.4/signoff_checks_a0.txt``). Its verdict was:

::

    SIGNOFF PASS oilbird_rsv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Each check passed with the same number of items as in run 13. Of the 98
figures in the command's report, 97 equal run 13's; the other is the RTL
simulation's run time (4.3 s against 4.8 s). Setup is +29.0 ps at SS,
hold +3.3 ps at FF, cell area 14,068 um2, wire 593,404 um and power
88.826 mW, as in run 13, and the recorded sign-off left
``runs/signoff.csv`` unchanged.

The project's scripts in ``make signoff`` then passed on A0: bump points,
scan shift through 17 of 17 chains, the four-state reset check, and the
design figures with 24 of 24 (``release-1.4/figures_a0.txt``), whose
table is run 13's line for line, the gpu_clk skew at 46.3 ps among them.

4 Hand-off constraints
======================

The sign-off command times each corner in a session of its own, and the
helper that ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``
source picks the register nearest the clock's mean arrival in that
session, so it picks another register at each corner. The hand-off
therefore holds one constraint file per mode and corner, written by
``flow/handoff_sdc.tcl`` from the source file in a session that loads
that corner's libraries and sign-off's parasitics of that corner. The
file keeps every line of the source, sets propagated clocks in place of
the ``source`` line, and names the picked registers. Its header names the
database (with its SHA-256) and the parasitics it was written from.

The table gives the registers picked on run 13's final databases, the
same in both modes. Each equals the register in sign-off's own
constraints of that mode and corner.

========  ======  ==========================================  ===========================
Stepping  Corner  gpu_clk                                     ref_clk
========  ======  ==========================================  ===========================
A0        SS      ``decoder.list_entry[9]_reg``               ``counter.count[49]_reg``
A0        TT      ``scheduler.tag_store[8][10]_reg``          ``counter.count[49]_reg``
A0        FF      ``tracker.tag_table[16][9]_reg``            ``counter.count[32]_reg``
B0        SS      ``datapath.staging.entry[1771]_reg``        ``counter.count[49]_reg``
B0        TT      ``datapath.staging.entry[565]_reg``         ``counter.count[49]_reg``
B0        FF      ``datapath.packer.held_bytes[228]_reg``     ``counter.count[32]_reg``
========  ======  ==========================================  ===========================

The registers must be picked with sign-off's SEQ views, in which the
first CLK to GCLK fall arc of each clock gate has no condition. With the
kit's own views every scan shift pick of A0 differed from sign-off's (at
SS ``datapath.staging.stage_data[132]_reg``), while the functional picks
did not. The mechanism, that ``scan_en`` at 1 makes the kit's condition
true and disables the gate's other arc in OpenSTA, was not confirmed.

Each SS and FF file was then timed in a session of its own, with no
helper loaded, against its source file on the final database with
sign-off's parasitics (``release-1.4/sdc_check_a0.txt``,
``sdc_check_b0.txt``). Worst slacks, endpoint counts and every endpoint's
slack are the same in all eight cases.

=============  ======  =========  =========  ==========  =========  =============
Case           Corner  Setup      Hold       Setup ends  Hold ends  Unconstrained
=============  ======  =========  =========  ==========  =========  =============
A0 func        SS      +28.963    +22.219    36,869      36,798     0
A0 func        FF      +206.420   +3.313     36,869      36,798     0
A0 scan_shift  SS      +796.355   +22.219    37,912      36,796     0
A0 scan_shift  FF      +873.724   +3.313     37,912      36,796     0
B0 func        SS      +28.959    +21.103    36,872      36,801     0
B0 func        FF      +206.544   +2.927     36,872      36,801     0
B0 scan_shift  SS      +796.355   +21.103    37,920      36,799     0
B0 scan_shift  FF      +873.724   +2.927     37,920      36,799     0
=============  ======  =========  =========  ==========  =========  =============

Slacks are in ps. ``make handoff-sdc-refusal`` moved the command link's
input budget in A0's functional SS file from 470 to 480 ps and timed the
copy (``release-1.4/sdc_refusal.txt``). The worst slacks and counts stayed
the same, and the endpoint comparison refused the copy on 100 endpoints,
``decoder.between_passes_reg/D`` among them (130.6 against 120.6 ps).
The TT files were written and their picks checked, but they were not
timed against their sources.

5 Timing models
===============

Three faults of the earlier models were found while the check was
built.

1. The timing view read no RVT views, so the paths through the repair
   stage's RVT cells were lost, and run 13's SS model had no arcs at 39
   ports (35 ``xb_rsp_data`` bits, ``axi_wdata[199]`` and three
   ``scan_in``). The view now reads them.
2. The 4 fF output load of the functional constraints went into every
   clock-to-output arc, which the top then loads again: every output came
   out 8 to 12 ps late. The model's constraints now drop ``set_load`` as
   they drop ``set_driving_cell``.
3. ``write_timing_model`` leaves derates, clock uncertainty, port delays
   and the output load out of the arcs. Five models of A0 at SS written
   with each of these changed were byte-identical, while the session's own
   worst setup slack moved from 29.0 to 59.0 ps without derates. The
   derates are now dropped from the model's constraints as well, so the
   integration notes' statement that the models carry no derate holds by
   construction.

The check (``flow/model_check.tcl``, ``scripts/model_check.py``) times
the block flat on the hand-off database and parasitics, and the model
through a wrapper that holds one instance of it, each in its own session
at one corner under the model's constraints, with 0 ps port delays, no
clock uncertainty, no input slew and 4 fF on every output. It compares
setup and hold at every crossbar, AXI and command input and the late
clock-to-output at every such output, 1,486 ports in all, and lists the
worst and an ordinary port of each interface. The tolerance of 2.0 ps was
written into the script before the first comparison: the model stands in
for the block in the top's port timing, whose hold uncertainty is 8 ps,
and a quarter of it is allowed. A model beyond it is not copied into the
hand-off folder, and ``make handoff`` fails.

Setup and hold agree exactly at every input of both steppings at both
corners. The late clock-to-output does not at ``xb_req`` outputs, where
the model is early, so it is optimistic for the top's setup.

========  ======  ============  ===============  ======================  =======
Stepping  Corner  Setup, hold   Late c-to-o      Values beyond 2.0 ps    Verdict
                  largest diff  largest diff
========  ======  ============  ===============  ======================  =======
A0        SS      0.00 ps       -2.40 ps         4 of 670                fail
A0        FF      0.00 ps       -2.85 ps         29 of 670               fail
B0        SS      0.00 ps       -2.40 ps         4 of 670                fail
B0        FF      0.00 ps       -2.85 ps         29 of 670               fail
========  ======  ============  ===============  ======================  =======

Every value beyond the tolerance is at an ``xb_req_core``,
``xb_req_tile_x`` or ``xb_req_tile_y`` output. The difference fits a
model that puts the top's load on the driver and leaves out the
resistance of the wire between driver and pin, which the flat timing
sees; that was inferred from the sizes of the differences, not shown on
a net. The other crossbar outputs (``xb_req_valid`` -0.88 ps at FF), the
AXI outputs (-0.86 ps) and ``cmd_ready`` (-1.10 ps) stay within it. The tables are ``release-1.4/model_check_a0_ss.txt`` and
the three files beside it.

The writer keeps one clock-to-output arc an edge, the late one, which
the top also reads as the early. The early values are printed, not
judged: the model is up to 288 ps optimistic for hold at the top at SS
(``axi_awvalid``) and 180 ps at FF, so hold on paths from the block's
outputs has to be timed on the netlist and parasitics.

``make handoff-model-test`` added 5 ps to ``cmd_valid``'s rising setup in
A0's SS model and checked that exactly one line changed. The check
passed ``cmd_valid``'s rising setup in the model as written and refused it
in the edited copy, 5.00 ps off (``release-1.4/model_refusal.txt``).
Since the model as written already fails at the ``xb_req`` outputs, both
runs of the check end in a failure, and the test judges the edited row.

6 Manifest
==========

``runs/handoff-manifest.txt`` lists every view of both steppings'
hand-off folders with its size, SHA-256 and the checks whose evidence
holds its pass line, with the chain list and the committed pin order and
spare list. ``scripts/handoff_manifest.py`` (``make handoff-manifest
RUN=13``) wrote it from the hand-off of run 13 at ``bfb5273``. The
database and GDS of each stepping carry the sign-off verdict of the run
that judged a file of the same SHA-256. It lists eight faults, the four
models that are not handed over because their check failed.

7 The gpu_clk skew of runs 11 and 13
====================================

``make skew-trace`` (``flow/skew_trace.tcl``, ``scripts/skew_trace.py``)
times both final databases as the design figures do (SS, propagated
clocks, no derate, the figures' own extraction) and follows each end of
the skew figure from the clock port to its register. It reproduces both
figures, 48.48 ps for run 11 and 46.31 ps for run 13. Its report is
``release-1.4/skew_trace.txt``.

The early end lies under the clock gate ``ingress.g_entry[1]`` in both
runs, and the late end on leaf 6 below ``staging.g_entry[10]``. The table
gives each end's arrival in both runs (ps).

===============  ================================  ======  ======  ======
End              Register                          Run 11  Run 13  Change
===============  ================================  ======  ======  ======
Early, run 11    ``ingress.entry_data[1734]_reg``  296.89  300.45  +3.57
Early, run 13    ``ingress.entry_data[1185]_reg``  297.67  300.23  +2.56
Late, run 11     ``staging.entry[391]_reg``        345.37  345.49  +0.12
Late, run 13     ``staging.entry[521]_reg``        345.28  346.54  +1.25
===============  ================================  ======  ======  ======

The skew fell by 2.17 ps, the late end rising 1.17 ps less than the
early end's 3.34 ps. Of each change, 1.76 ps comes from the shared path
up to ``clkbuf_1_0__f_gpu_clk``, whose port net was routed with 25 vias
instead of 18 (3,122 against 2,948 ohm), and cancels. The rest of the
early end's rise (+1.6 ps) comes from the wires of the ``g_entry[1]``
subtree: its root net ran 44 um on M6 instead of M4, with 0.4 fF more
coupling, and the next net's resistance rose from 577 to 646 ohm. The
late end's remaining -0.6 ps comes mainly from the gate delay buffer of
``staging.g_entry[10]``, placed 3.4 um nearer its gate (-1.4 ps), against
1.8 fF more coupling on the trunk of that subtree (+1.5 ps).

None of the four paths has a cell of another master in the two runs, no
register moved or changed leaf, and the SRAM tap swaps lie off these
paths. The repair stage's 855 register swaps between the runs change
the end leaves' pin load by under 0.05 fF. At the clock tree stage the
two runs have the same tree cells, 11 of which (9 gate delay buffers and
2 tap repeaters) lie elsewhere after legalization. Near the
``staging.g_entry[10]`` gate run 11 had 66 hold buffers and run 13 has
17, so the fewer hold buffers probably let legalization place the delay
buffer nearer; that was inferred from the counts and not replayed. The
0.7 ps margin is therefore routing and placement noise, not the effect
of a change aimed at the skew, and a later run can lose it.

8 Not run
=========

When this record was written, run 14's ``make signoff`` had passed A0's
sign-off and the project's scripts on A0, had built B0, and was running
B0's recorded sign-off. Still to run are B0's sign-off verdict and
scripts, ``make handoff`` and ``make handoff-manifest`` on run 14's own
folders, and ``signoff run --release`` on both configurations. Release
1.4 is therefore not made, and the manifest in ``runs/`` is that of run
13's hand-off, whose views run 14 is expected to repeat apart from the
dates in its SPEF and GDS.

The TT constraint files were written and their picks checked against
sign-off's, but not timed against their sources. The timing model check
judges the late clock-to-output only, and the early values it prints are
not judged. The model check and the hand-off have no case in CI, since
they need routed databases. The two-free-slot rule of B0 still has no
property in the message model, and the xb_rsp class of hold buffers
(1,452) is unchanged.
