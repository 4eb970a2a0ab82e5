.. ======================================================================
.. release-1.5.rst
.. Timing models from the block's own timing
.. ======================================================================

======================================================
Release 1.5: timing models from the block's own timing
======================================================

1 What was run
==============

Release 1.5 changes the hand-off and the message model, and nothing that
builds the layout. Run 14's build folder was still on the machine, so no
stage was rebuilt: every stage output of both steppings still has run
14's SHA-256 (``release-1.5/stage_digests.txt``, 45 of 45 the same), and
the databases handed over are run 14's.

Run 14's hand-off folders and hand-off logs were moved aside, and ``make
handoff`` at ``d6b661b`` rebuilt every view of both steppings with 6 jobs
and 2 threads a session, alone on the machine apart from one analysis
session. It passed in 23 min 30 s. ``make handoff-manifest`` then wrote
``runs/handoff-manifest.txt`` with no fault. The analysis and refusal
targets of sections 2 to 5 ran after it in the same build folder, ``make
model`` and ``make model-faults`` with 4 threads, and ``.ci/run`` and the
release runs as section 9 says.

After ``d6b661b`` the flow's files changed only in ways that no view of
the hand-off depends on: ``make model-load-probe`` calls its own script
(it ran the model check's script before), ``make handoff-manifest``
quotes its run name, and ``scripts/model_tables.py`` states its reason
in a comment in place of a docstring.

2 The model check's output load
===============================

The timer reduces each driver's parasitic network to a pi model the first
time it computes that driver's delay, with the pin loads of that moment,
the port's ``set_load`` included, and keeps it. A later ``set_load`` on
the port marks the delays stale but leaves the reduced network, so the
driver keeps the first load. Reading the parasitics again drops every
reduced network. The table below is ``make model-load-probe`` on A0 at SS
(``release-1.5/model_load_probe.txt``): the path to ``xb_req_tile_y[7]``
after each ``set_load`` alone, and again after the parasitics are read
anew.

=========  =====================  =====================  =====================  =====================
Load set   Driver load, fF        Port arrival, ps       Driver load, fF        Port arrival, ps
           (set_load alone)       (set_load alone)       (read again)           (read again)
=========  =====================  =====================  =====================  =====================
0          12.476                 462.681                12.476                 462.681
4          12.476                 462.681                16.476                 475.281
0          16.476                 475.281                12.476                 462.681
8          12.476                 462.681                20.476                 487.354
=========  =====================  =====================  =====================  =====================

Release 1.4's check set 4 fF after its constraint file and before its
first full delay calculation, so its block side was timed at 4 fF
throughout, and at 4 fF it compared like with like. Its analysis then set
0 fF on the block, which kept 4 fF, so the 8.6 to 12.6 ps by which the
model looked early at 0 fF were the block's 4 fF. The conclusion drawn
from it, that ``write_timing_model`` counts the top's load in place of the
block's own output net, was wrong. The written library gives each output
pin the capacitance of the block's own output net (12.476 fF at
``xb_req_tile_y[7]``), which the top's delay calculation adds to the
table's load index, and at that index the table holds the block's
arrival with no load on the port.

The check's block side now reads the parasitics again after each
``set_load`` (36 s a time on A0), and the check runs at 0 fF and at 8 fF,
neither of which is a table load. It compares setup, hold, late and early
clock-to-output at every port of the crossbar, AXI and command
interfaces: 2,174 input values and 670 output values of each kind at each
load. The early values now fail the check like the others.

3 The models as written
=======================

``make model-written-check`` runs the new check on the library that
``write_timing_model`` writes, read as both the late and the early model,
as release 1.4 would have handed it over (``release-1.5/model_written.txt``).
Setup and hold agree exactly. Clock-to-output is exact at 0 fF and early
at 8 fF, because the written table moves only the driver's delay with the
load and not that of the wire behind it: at ``xb_req_tile_y[7]`` at SS the
wire from the driver to the pin takes 12.2 ps at 0 fF and 24.4 ps at 8 fF
(section 2). So the models as written do not fail by the driver's delay
between the block's own load and its own load plus the top's, as the
release 1.4 record expected, but by the wire's. The single late table,
read as the early one, is up to 289 ps late for hold.

=========  ======  =====================  =====================  =======================
Stepping   Corner  Late at 0 fF           Late at 8 fF           Early, 0 and 8 fF
=========  ======  =====================  =====================  =======================
A0         SS      0 beyond, 0.00 ps      53 beyond, -4.28 ps    670 beyond, 288.15 ps
A0         FF      0 beyond, 0.00 ps      48 beyond, -5.56 ps    670 beyond, 179.87 ps
B0         SS      0 beyond, 0.00 ps      53 beyond, -4.28 ps    670 beyond, 289.46 ps
B0         FF      0 beyond, 0.00 ps      48 beyond, -5.56 ps    670 beyond, 180.50 ps
=========  ======  =====================  =====================  =======================

Each cell gives the values beyond 2.0 ps, of 670, and the largest
difference, model less block.

4 Late and early models
=======================

For each stepping and corner the block is timed flat at each of the
written library's seven table loads, 1.44 to 92.16 fF, with the
parasitics read again after each (``flow/model_tables.tcl``, 6 min 30 s
to 8 min 0 s a session, 1.5 GB at most). ``scripts/model_tables.py`` then
writes a late and an early library from the written one: each output's
four tables take the block's latest or earliest arrival and transition at
the port, and each output's capacitance becomes 0, so that a table's load
index is the top's load alone. Every other line is the written library's.
``make script-tests`` refuses block timing that lacks one table load.

The check (``release-1.5/model_checks.txt``) passes for both steppings
and corners. The table gives the largest difference, model less block,
of the 670 output values of each kind at each load. No value is beyond
2.0 ps, and setup and hold agree exactly.

=========  ======  ===========  ===========  ============  ============
Stepping   Corner  Late, 0 fF   Late, 8 fF   Early, 0 fF   Early, 8 fF
=========  ======  ===========  ===========  ============  ============
A0         SS      +0.66        -0.22        +0.66         -0.22
A0         FF      +0.35        +0.17        +0.35         +0.17
B0         SS      +0.66        -0.22        +0.66         -0.22
B0         FF      +0.35        +0.17        +0.35         +0.17
=========  ======  ===========  ===========  ============  ============

The larger differences lie at 0 fF, which the tables reach by
extrapolation from 1.44 and 2.88 fF.

``make handoff-model-test`` (``release-1.5/model_test.txt``) passes A0's
SS models as handed over and then moves one table at a time by 5 ps in a
copy: ``cmd_valid``'s rising setup in the late library, ``axi_awvalid``'s
rising late clock-to-output and ``xb_req_valid``'s falling early
clock-to-output. The check refuses each copy at exactly that port, kind
and edge, at both loads.

5 Constraint files
==================

The TT files are now timed against their sources, as the SS and FF files
are. All twelve files of each stepping give the same worst slacks,
endpoint slacks and endpoint counts as their sources
(``release-1.5/sdc_checks.txt``). The TT rows read as follows.

========  ============  ==========  =========  ==========  =========
Stepping  Mode          Setup (ps)  Hold (ps)  Setup ends  Hold ends
========  ============  ==========  =========  ==========  =========
A0        func          +146.450    +13.188    36,869      36,798
A0        scan_shift    +847.329    +13.188    37,912      36,796
B0        func          +145.166    +11.847    36,872      36,801
B0        scan_shift    +847.329    +11.847    37,920      36,799
========  ============  ==========  =========  ==========  =========

Every constraint file is byte-identical to release 1.4's (the manifest's
SHA-256). ``make handoff-sdc-refusal`` on the new hand-off refused the
copy of A0's functional SS file with the command link's input budget
moved by 10 ps.

6 make -n signoff
=================

``make signoff``'s recipe was one shell line that named ``$(MAKE)``, so
``make -n`` ran all of it. Each step is now a line of its own that writes
its failure into ``build/logs/signoff_failed.txt``, only the lines that
call a sub-make name ``$(MAKE)``, and the two steppings' sign-offs run as
the two targets of one sub-make with two jobs. Under ``make -n`` the
sub-makes list their commands and nothing is written.
``release-1.5/make_n_signoff.txt`` shows ``make -n signoff
SIGNOFF_ARGS=--record`` on an empty build folder: it printed 284 lines,
left the folder empty and ``runs/signoff.csv`` unchanged. The recipe then
ran in full for the release runs of section 9.

7 The two-free-slot rule
========================

The message model now has a crossbar. A tile read reserves its staging
slot and waits in the crossbar's queue, and a burst lands in staging in
one step. Against the crossbar's next stepping (B0 only), a burst may be
doubled: it carries a second tile's worth of beats, which staging must
take without back-pressure in a slot that no read holds, and which frees
that slot when the burst ends. With a tile read that needs one free slot
(fault 15) a doubled burst finds staging full; with B0's two free slots
the model finds no error (protocol model, sections 1, 4, 6 and 8).
``make model`` with 4 threads found no error in 3,810,043 states for A0
(117 s), 1,788,579 for B0 (60 s) and 2,024,652 for the pipeline model
(101 s), and ``make model-faults`` caught every fault, fault 15 as
``doubled burst with no free staging slot`` (``release-1.5/murphi.txt``).
The crossbar's queue raised the message model's states from 2,705,467
(A0) and 1,483,423 (B0).

The specification gives the doubled burst only as the reason for the
rule, so the model's reading of it is a decision of its own. The B0 RTL
would stage a second tile's worth that ends with ``xb_rsp_last`` as a tile
under the next read tag and hold its slot until it is written out, and
then one spare slot is not enough once two reads wait at the crossbar.
This stays open until the fabric team defines the doubled burst.

8 Manifest
==========

``runs/handoff-manifest.txt`` lists 30 views, 15 a stepping, each with
its size, SHA-256 and passed checks, and no fault. Against release 1.4's
manifest the two libraries a stepping that were not handed over are
replaced by four that are, and the TT constraint files gain the timing
check. Every other view, the database, GDS, abstract, netlist, SPEF and
constraint files of both steppings, has the SHA-256 that release 1.4's
manifest gives, since both hand-offs were made from run 14's final
stage.

9 CI and release runs
=====================

``.ci/run`` ran once on a fresh clone of ``08b62bf``, the release
candidate, with an empty HOME. All six steps passed in 28 min 51 s
(05:16 to 05:45). ``make model-faults`` with 4 threads ran beside its
first four minutes, and nothing else. Global placement took 20 min 49 s
of it, while the function checks of both steppings ran beside it with 6
threads, against 12 min 5 s in the idle dry run that the README cites,
so CI misses its aim of 20 minutes.

Both steppings' release runs then ran through ``make signoff
SIGNOFF_ARGS=--release`` at ``917175f`` in run 14's build folder, alone
on the machine, which also ran the new recipe of section 6 in full for
the first time. It rebuilt no stage and passed every step in 1 h 10 min
(05:48 to 06:58), with both sign-offs side by side at 7 threads each
(``release-1.5/release_a0.txt``, ``release_b0.txt``).

=============================  ======================  ======================
Step                           A0                      B0
=============================  ======================  ======================
Release run (``--release``)    SIGNOFF PASS, 29        SIGNOFF PASS, 30
                               passed                  passed
Record check                   19 of 19                19 of 19
Scan shift                     17 of 17 chains         17 of 17 chains
Four-state reset check         pass                    pass
Design figures                 24 of 24                17 of 17
Spare count                    does not apply          pass
=============================  ======================  ======================

The sign-off figures equal run 14's (setup +28.963 ps and hold +3.313 ps
for A0, +28.959 ps and +2.927 ps for B0). These runs wrote their results
into the sign-off folders that ``make handoff`` reads, so a later ``make
handoff`` redoes the constraint files' sessions by date.

10 Not run
==========

- No stage was rebuilt, so this release has no sign-off run of its own
  beyond the release runs of section 9. Run 14's sign-off figures stand.
- The models were checked in OpenSTA only, through ``read_liberty -max``
  and ``-min``. No other timer read them.
- An input's setup and hold are single values found with an ideal input
  transition, so a slow transition at the top is not covered.
