.. ======================================================================
.. release-1.4.rst
.. Run 14 and the hand-off of release 1.3's layout
.. ======================================================================

=================================================
Run 14 and the hand-off of release 1.3's layout
=================================================

1 What was run
==============

Run 14 is a rebuild of release 1.3 from a fresh clone of ``2743813`` with
an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` with
8 threads, 12 for detailed routing and 7 for each sign-off, alone on the
machine: no other session ran while it did. ``2743813`` holds release
1.3's RTL, constraints and flow; after release 1.3 it adds the hand-off
scripts, which no stage reads, and the order of ``make signoff``'s steps
after A0's final stage (section 3). ``make handoff`` with 4 jobs and
``make handoff-manifest RUN=14`` then ran in the same clone, alone as
well apart from the analysis of section 5.

A first attempt at run 14, from a fresh clone of ``eba5df9`` on an
earlier machine, built both steppings and passed A0's sign-off, but its
build folder was lost with that machine while B0's sign-off ran. Its
stage comparison with run 13 (``release-1.4/stages_run14.txt``,
``stages_run14_b0.txt``) and its times are kept below as "first attempt".
It ran one step after another after A0's GDS, which needed about 2 h 50
min there.

The two release runs (``signoff run --release``) then ran in the same
clone, side by side with 7 threads each and their own output folders,
after ``make signoff`` had renewed ``runs/signoff.csv`` and after ``make
handoff``. The analysis sessions of section 5 (one to three at a time,
under 2 GB each) ran beside them.

Between ``2743813`` and the commit of release 1.4, the flow's files gain
the analysis targets of section 5, the stage digests of section 2 and
two script-test cases; no recipe or script that ``make signoff``, ``make
handoff`` or the release runs use was changed.

2 Stages
========

Run 13's build folder is gone with the earlier machine, so run 14 is
compared with run 13 through the SHA-256 values of run 13's hand-off
manifest. Run 14's final databases of both steppings have run 13's
SHA-256 (A0 ``2ea2cb83...``, B0 ``4205e995...``), and so do the abstract,
the netlist and all twelve constraint files of its hand-off. Only the
GDS and SPEF of each stepping differ, by their dates: the SPEF is one
byte shorter (its ``*DATE`` line). The first attempt had already shown
every stage output from synthesis to the final stage byte-identical to
run 13's apart from the dates in its SPEF, SDC and GDS.

Each stage output of run 14 is now written down as two SHA-256 values,
of its bytes and of its bytes without dates, in
``runs/stage-digests-run14-a0.txt`` and ``stage-digests-run14-b0.txt``
(``scripts/compare_builds.py --digest``; ``make stage-digests RUN=14``
writes both). A later run can be compared with them by
``compare_builds.py --against`` once run 14's build folder is gone.

=============  ==========  ===============  ==========  ==========
Stage          Run 13      First attempt    Run 14      Peak
=============  ==========  ===============  ==========  ==========
1_synth        2:34        2:39             3:01        0.3 GB
4_gpl          23:28       21:48            21:10       1.5 GB
5_place        1:42        1:53             1:24        1.2 GB
6_cts          32:16       33:00            23:32       2.2 GB
7_grt          8:01        8:29             6:27        3.0 GB
8_route        1:54:57     1:52:16          1:40:01     37.8 GB
8_eco          4:29        6:04             4:32        3.1 GB
9_final        4:18        5:36             3:58        2.7 GB
=============  ==========  ===============  ==========  ==========

Peaks are run 14's, in GiB as in earlier records. The clock tree stage is
the sum of its two sessions (run 14: 18:15 and 5:17), the repair stage
of its two (4:25 and 0:07). Detailed routing peaked at 37.8 GB, against
38.2 GB in the first attempt and 37.5 GB in run 13, so about 9 GB of the
machine's 47 GB stay free while it runs. A0's GDS was written 2 h 47 min
after the start.

B0's stages took 28 minutes from A0's GDS to B0's, 19 of them in their
sessions (synthesis 1:58, connection 0:51, four rounds of incremental
routing of 3:49, 4:01, 2:02 and 2:39, repair 0:28, final 3:28). Their routing sessions peaked at 7.1 GB, so they could run
beside A0's sign-off; that was not tried. The list of B0's touched nets
holds 103 nets, as in run 13.

3 Sign-off of both steppings
============================

``2743813`` changes the order of ``make signoff`` after A0's final stage,
because run 14's first attempt needed about 2 h 50 min from A0's GDS to
the end, so that ``make signoff``, ``make handoff`` and both release runs
did not fit one working session. B0's stages now run first, alone, and
then both steppings' sign-offs run side by side with 7 threads each
(``SIGNOFF_THREADS``). A0's own scripts follow A0's sign-off while B0's
sign-off and scripts go on, and B0's steps run as
``make b0-signoff-steps``, which does not evaluate the stage hashes
again, so that the two makes never rewrite one hash file at once. In run
14 this part took 1 h 38 min, from A0's GDS at 00:49 to the end of
``make signoff`` at 02:27; the whole command took 4 h 25 min.

Both recorded sign-offs ran side by side, each writing its rows of
``runs/signoff.csv`` at its end, and left the file byte-identical to the
committed one: every recorded figure of both steppings equals run 13's.

::

    SIGNOFF PASS oilbird_rsv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS oilbird_rsv_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

A0's sign-off took 64 minutes and B0's 59 (``release-1.4/signoff_checks_a0.txt``,
``signoff_checks_b0.txt``). Setup is +29.0 ps at SS on both, hold +3.3
ps (A0) and +2.9 ps (B0) at FF, cell area 14,068 um2, wire 593,404 um
(A0) and 595,190 um (B0), power 88.826 and 88.832 mW, as in run 13.

The project's scripts then passed on both steppings: bump points, scan
shift through 17 of 17 chains, the four-state reset check, the spare
count on B0, and the design figures, 24 of 24 on A0 and 17 of 17 on B0
(``release-1.4/figures_a0.txt``, ``figures_b0.txt``). A0's table is run
13's line for line; the gpu_clk skew is 46.3 ps on both steppings, the
south port skew 26.1 ps (A0) and 25.8 ps (B0).

The release runs (``release-1.4/release_a0.txt``, ``release_b0.txt``)
took 62 (A0) and 58 (B0) minutes side by side and gave:

::

    SIGNOFF PASS oilbird_rsv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS oilbird_rsv_b0: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Their record checks passed 19 of 19 figures each against
``runs/signoff.csv`` as run 14's recorded sign-offs left it, which is the
committed file.

=============================  ======================  ======================
Check                          Run 13                  Run 14
=============================  ======================  ======================
A0 sign-off                    PASS, 28 passed         PASS, 28 passed
B0 sign-off                    PASS, 29 passed         PASS, 29 passed
A0 release run                 PASS, 29 passed         PASS, 29 passed
B0 release run                 PASS, 30 passed         PASS, 30 passed
Design figures (own script)    pass, gpu_clk 46.3 ps   pass, gpu_clk 46.3 ps
=============================  ======================  ======================

``make -n signoff`` is not a dry run: make runs every recipe line that
names ``$(MAKE)``, and the sign-off recipe is one shell line, so the
sign-off command itself runs. Tried while this order was written, it ran
a recorded sign-off on an empty build folder, which failed and removed
A0's rows from the working copy of ``runs/signoff.csv``; the file was
restored from the repository. This holds for the earlier order too.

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

The hand-off was first made at ``bfb5273`` from run 13's databases, and
then by ``make handoff`` in run 14's clone of ``2743813`` from run 14's.
Every constraint file of run 14's hand-off is byte-identical to run 13's,
and every report of its checks below (picks, equivalence, models) is the
same file as run 13's, so the tables hold for both runs.

The table gives the registers picked, the same in both modes. Each
equals the register in sign-off's own constraints of that mode and
corner.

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
clock uncertainty, no input slew and 4 fF set on every output (which the
block side does not count; see below). It compares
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
``xb_req_tile_x`` or ``xb_req_tile_y`` output. The other crossbar outputs
(``xb_req_valid`` -0.88 ps at FF), the AXI outputs (-0.86 ps) and
``cmd_ready`` (-1.10 ps) stay within it. The tables are
``release-1.4/model_check_a0_ss.txt`` and the three files beside it.

The earlier record of this release put the difference down to the wire
resistance between driver and pin, inferred from its size. On run 14
that was tested and does not hold; the check's block side is itself at
fault (``release-1.4/model_load_probe.txt``, ``model_cause_ss.txt``):

- ``make model-load-probe`` reports the path to ``xb_req_tile_y[7]`` in
  the model check's own block session at SS with 0, 4, 0 and 8 fF set on
  the port. Its driver, ``output1718`` (``BUFx2_ASAP7_75t_L``), sees
  16.476 fF each time, and the port's arrival stays at 475.281 ps. With
  the SPEF read, ``set_load`` on the output port does not reach the
  timing, so the block side of the check times the block with no load
  from the top, not with the 4 fF that the check says both sides carry.
  Why the load is not counted was not traced.
- ``make model-cause`` times A0's block and model at 0 and at 4 fF on
  every output. On the block, each of the 670 timed output edges has the
  same arrival at both loads, at SS and at FF. At the worst ``xb_req``
  output the model's arrival rises by 10.2 ps (rise) and 7.8 ps (fall)
  at SS, 4.6 and 4.1 ps at FF, and at 0 fF it is 12.6 ps (SS) and 7.5 ps
  (FF) earlier than the block's. Every timed output is earlier in the
  model than in the block at 0 fF (670 of 670 beyond 2.0 ps).
- This is the model writer's rule, read in OpenSTA's source for
  ``write_timing_model`` (``MakeTimingModel.cc``): each clock-to-output
  table value is the arrival at the port without port load, plus the
  driver's delay at the table's load, less the driver's delay at the
  load that the driver sees in the block (here 16.476 fF). The table
  therefore counts the top's load in place of the block's own output
  net, not on top of it, and is early by the driver's delay between the
  top's load and the block's own. At 4 fF and a BUFx2 driver that is
  about 2.4 ps against a block with no load; against a block that
  carries the 4 fF it would be larger still, by the driver's delay
  between 16.5 and 20.5 fF, which was not measured.

So the models are early at every output whose driver sees more load in
the block than the top adds, and the check understates by how much,
since its block side carries no top load. The xb_req outputs fail only
because their drivers are the smallest (BUFx2) and their nets among the
longest. A model that a chip team can use needs the writer to take the
block's own load into account, or the top to pass it the driver's total
load; neither was tried. Setup and hold at the inputs are not affected.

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
RUN=14``) wrote it from the hand-off of run 14 in its clone of
``2743813``. The database and GDS of each stepping carry the sign-off
verdict of the run that judged a file of the same SHA-256. It lists
eight faults, the four models that are not handed over because their
check failed. Against the manifest of run 13's hand-off it differs only
in the SHA-256 of each stepping's GDS and SPEF and the SPEF's size, one
byte less, from their dates.

``make handoff`` took 22 minutes for both steppings with 4 jobs, and
failed, as it must while the models fail their check.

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

The TT constraint files were written and their picks checked against
sign-off's, but not timed against their sources. The timing model check
judges the late clock-to-output only, and the early values it prints are
not judged. The model check and the hand-off have no case in CI, since
they need routed databases. ``make handoff-sdc-refusal`` and
``make handoff-model-test`` were run on run 13's hand-off only. The
skew trace of section 7 was not repeated on run 14, whose clock tree is
run 13's byte for byte. The two-free-slot rule of B0 still has no
property in the message model, and the xb_rsp class of hold buffers
(1,452) is unchanged.
