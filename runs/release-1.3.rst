.. ======================================================================
.. release-1.3.rst
.. Run of both steppings from a clean checkout for release 1.3
.. ======================================================================

===========================================================
Run 13: both steppings from a clean checkout, release 1.3
===========================================================

1 What was run
==============

Run 13 was built in a fresh clone of ``8221a47`` with an empty build
folder, by one ``make signoff SIGNOFF_ARGS=--record`` with 8 threads and
12 for detailed routing. During global placement the clone was moved to
``1b9a856``, which changes only ``flow/route_load.tcl``,
``flow/eco.tcl`` and ``flow/final.tcl``. Those are inputs of the clock
tree stage and later ones, none of which had started, so every stage
read the inputs of ``1b9a856``. Once A0's final database was written,
``make b0-final`` built B0's stages in the same clone and folder beside
A0's sign-off. When ``make signoff`` reached B0, it found those stages
current and went on to B0's sign-off. That sign-off, with 8 threads,
ran beside both release runs and was stopped by the machine's memory
limit after 10 minutes (the kernel's out-of-memory kill). ``make signoff``
then ran the project's scripts on B0 and failed on the missing
sign-off. B0's sign-off was run again alone by ``make b0-signoff
SIGNOFF_ARGS=--record`` in the same clone, which also ran the project's
scripts on B0 again. ``signoff run --release`` ran on each configuration
with 4 threads and its own output folder, A0's beside A0's sign-off. B0's
first release run is in section 6; the second was started after B0's
recorded sign-off.

Against run 11 (``release-1.2.rst``), the flow adds the scan order by
clock arrival at the clock tree stage, a 10 ps setup margin in hold
repair, and a setup check after each scan register swap in the repair
stage (``hold-recovery.rst``, sections 2 and 4). Run 12 was the first
run of the first two, at ``02a5a01``. Its record is in
``hold-recovery.rst``, section 4.

Run 12's sign-off of A0 ran beside run 13's stages up to detailed
routing, and its B0 sign-off was stopped by the machine's memory limit
during run 13's detailed routing. The stage times below are therefore
long, as in runs 11 and 12, and were not used to compare the runs.

2 Stages
========

Run 13's synthesized netlist and placement DEF are byte-identical to run
11's, and its clock tree and routed DEFs (``6_cts.def``,
``8_route.def``) to run 12's, whose clock tree stage read the same
behaviour before ``8221a47`` moved one procedure. The repair stage is
the first that differs from run 12: it kept one register that run 12 had
swapped to RVT (section 4 of ``hold-recovery.rst``).

=============  ========  ========  ==========  =======
Stage          Run 11    Run 12    Run 13      Peak
=============  ========  ========  ==========  =======
1_synth        1:03      2:46      2:34        0.3 GB
4_gpl          8:37      26:30     23:28       1.5 GB
6_cts          13:09     40:35     32:16       2.2 GB
7_grt          3:46      9:12      8:01        3.0 GB
8_route        52:49     1:45:43   1:54:57     37.5 GB
8_eco          3:30      5:36      4:29        3.1 GB
9_final        2:17      4:52      4:18        2.7 GB
=============  ========  ========  ==========  =======

The clock tree stage of runs 12 and 13 is the sum of its two sessions
(run 13: 24:32 and 7:44).

3 Hold buffers
==============

``scripts/hold_buffers.py`` (``make hold-buffers``) ran on run 13's
final database with the FF parasitics and power table of its A0
sign-off run. The output is in ``release-1.3/hold_buffers_run13.txt``,
and run 11's in ``hold-recovery/hold_buffers_run11.txt``.

==============  ===============  ===============  =================
Class           Run 11           Run 13           Change
                buffers, um2     buffers, um2
==============  ===============  ===============  =================
port xb_rsp     1,452, 148.3     1,452, 148.3     none
port cmd        48, 4.9          48, 4.9          none
port axi        18, 1.8          17, 1.7          -1
port scan_in    11, 1.1          16, 1.6          +5
port xb_req     1, 0.1           1, 0.1           none
scan shift      5,397, 551.0     542, 55.3        -4,855 (-90%)
SRAM inputs     0                0                none
reg to reg      493, 50.3        621, 63.4        +128
total           7,420, 757.6     2,697, 275.4     -4,723 (-64%)
==============  ===============  ===============  =================

The hold buffers' share of the workload power fell from 0.468 mW to
0.345 mW. The scan shift class fell from 0.142 mW to 0.015 mW; the
register-to-register class rose from 0.069 to 0.075 mW, and xb_rsp
stays at 0.255 to 0.257 mW. The median launch-to-capture skew of the
remaining scan shift buffers is 30.2 ps (run 11: 32.0 ps).

The register-to-register class grew by 128 buffers. Hold repair now
keeps 10 ps of setup slack on the paths it delays, so it puts more,
smaller delays elsewhere; the two effects of the change have not been
separated. Run 13's worst setup path still ends in two hold buffers on
a shared D-pin path into ``g_bank[0].high.wdata_reg[62]_reg``
(``release-1.3/worst_paths.txt``), as run 10's did, so the setup margin
in hold repair did not move them.

4 Sign-off of A0
================

The sign-off command's lines are in ``release-1.3/signoff_checks.txt``.
Its verdict was:

::

    SIGNOFF PASS oilbird_rsv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================  ===================  ===================
Figure                            Run 11 (sign-off)    Run 13 (sign-off)
================================  ===================  ===================
Setup at SS                       +27.1 ps             +29.0 ps
Hold at FF                        +0.2 ps              +3.3 ps
Clock-pin slew at TT              49.0 ps (limit 60)   44.9 ps
Port skew at SS                   23.6 ps (limit 47)   23.2 ps
Cell area                         14,549 um2           14,068 um2 (-3.3%)
Wire length                       574,189 um           593,404 um (+3.3%)
Power on the sustained workload   88.849 mW            88.826 mW (-0.03%)
Of which internal                 65.49 mW             65.45 mW
Of which switching                14.46 mW             14.48 mW
Of which clock network            9.02 mW              9.04 mW
Of which leakage                  2.00 mW              2.00 mW
VDD drop                          0.79%, 5.5 mV        0.82%, 5.8 mV
VSS drop                          2.18%, 15.3 mV       2.18%, 15.3 mV
Routing, drc, lvs                 no marker, pass      no marker, pass
equiv, rtl, gatesim               pass, pass, 20/20    pass, pass, 20/20
Coverage, mutants                 100/100%, 26/30,     100/100%, 26/30,
                                  18/20                18/20
Goals                             tile_rate 1.0003     tile_rate 1.0003
================================  ===================  ===================

The worst setup path runs from ``datapath.staging.read_index[1]_reg`` to
``g_bank[0].high.wdata_reg[62]_reg``, and the worst hold path from
``datapath.ingress.port_data[292]_reg`` to ``entry_data[292]_reg``
(``release-1.3/worst_paths.txt``). Power and IR drop are in
``release-1.3/power_ir.txt``.

Power fell by 0.023 mW only. The hold buffers take 0.123 mW less, but
switching and clock power rose by 0.04 mW together, on the 3.3% of extra
wire that the longer hops between leaves bring, and internal power fell
by 0.04 mW. The worst VDD drop moved from ``g_list[3]``'s macro to
``sram_clock_buffer_13_repeater_2``, one of the bitmap SRAM's clock tap
buffers that the repair stage made SLVT, and rose from 0.79% to 0.82%.
The worst rail, VSS at 2.18%, is unchanged.

The project's scripts in ``make signoff`` passed on A0: bump points (327
VDD and 222 VSS points on the M9 straps), scan shift through 17 of 17
chains in the reordered shift order, the four-state reset check, and the
design figures with 24 of 24 (``release-1.3/figures_a0.txt``).

===================================  ==============  ==============
Design figure (``make figures``)     Run 11          Run 13
===================================  ==============  ==============
gpu_clk skew (limit 47 ps)           48.5 ps, miss   46.3 ps
gpu_clk insertion min / mean / max   297/319/345 ps  300/322/347 ps
South port skew (limit 30 ps)        24.3 ps         26.1 ps
ref_clk skew (limit 47 ps)           16.0 ps         16.3 ps
SRAM clocks ahead of registers       64.8 ps         66.8 ps
Utilization after routing            56.39%          54.54%
SLVT share of cells                  10.27%          10.81%
===================================  ==============  ==============

The gpu_clk skew is within the specification's 47 ps for the first
time, by 0.7 ps. The clock tree stage built the same tree as in run 11
from the same placement; the change lies in what comes after it, where
the early end rose by 3 ps and the late end by 2 ps. Which of the
removed hold buffers, the repair's moves or the new wires made that
difference was not traced, so the margin is not the result of a change
aimed at the skew, and a later run can lose it. The south port skew rose
by 1.8 ps and stays within 30 ps.

5 Stepping B0
=============

B0 was built on run 13's A0 database by the same stages as in run 11:
26 (issue_rule) and 21 (error_flag) spare and tie cells, 712 changed
cones proved equal to the patched synthesis, and 103 nets with new wires,
the 102 that the change touches and one that the first routing pass of
the first strip freed for a marker, and no other. The rerouted wires keep
their rule's spacing from the 72 clock nets with a non-default rule. The
spare list (``runs/b0-spare-cells.txt``) was written again from B0's
database: 47 cells taken, 1,930 left. The spare groups' positions moved
by up to 0.27 um against run 11's, which changes no count.

Its sign-off (``make b0-signoff SIGNOFF_ARGS=--record``,
``release-1.3/signoff_checks_b0.txt``) gave SIGNOFF PASS with 29 checks
passed, and the project's scripts on B0 passed (scan shift 17 of 17, reset
check, figures 17 of 17 with a gpu_clk skew of 46.3 ps, spare count).

================================  ===================  ===================
Figure                            Run 11 B0            Run 13 B0
================================  ===================  ===================
Setup at SS                       +24.7 ps             +29.0 ps
Hold at FF                        +0.4 ps              +2.9 ps
Clock-pin slew at TT              49.0 ps              44.9 ps
Port skew at SS                   23.6 ps              23.3 ps
Wire length                       575,980 um           595,190 um
Power on the sustained workload   88.85 mW             88.83 mW
VDD and VSS drop                  0.79%, 2.18%         0.82%, 2.18%
Gatesim                           24 of 24             24 of 24
Frozen                            0 changes            0 changes
================================  ===================  ===================

B0's worst hold path is A0's, from ``port_data[292]_reg`` to
``entry_data[292]_reg``, with 0.4 ps less slack on B0's wires.

6 Release runs
==============

The release runs (``release-1.3/release_a0.txt``,
``release-1.3/release_b0.txt``) gave:

::

    SIGNOFF PASS oilbird_rsv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS oilbird_rsv_b0: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The first release run of B0 (``release-1.3/release_b0_first.txt``) was
started beside B0's recorded sign-off, before that run had written B0's
figures to ``runs/signoff.csv``. Its record check compared B0's figures
with run 11's and failed on two of them, cell area (14,068 against 14,549
um2) and wire length (595,190 against 575,980 um), with every other check
passing (29). The second, started after B0's recorded sign-off,
passed all 30, its record check 19 of 19.

=============================  ======================  ======================
Check                          Run 11                  Run 13
=============================  ======================  ======================
A0 sign-off                    PASS, 28 passed         PASS, 28 passed
B0 sign-off                    PASS, 29 passed         PASS, 29 passed        
A0 release run                 PASS, 29 passed         PASS, 29 passed
B0 release run                 PASS, 30 passed         PASS, 30 passed         
Design figures (own script)    fail, gpu_clk 48.5 ps   pass, gpu_clk 46.3 ps
=============================  ======================  ======================

7 Not run
=========

``make handoff`` was not run on run 13, so the hand-off views of both
steppings are still run 10's, whose layout is not run 13's. The
two-free-slot rule of B0 still has no property in the message model.
The xb_rsp class of hold buffers (1,452) is unchanged, and neither the
south port branch nor the gate clones went into the flow
(``hold-recovery.rst``, section 3).
