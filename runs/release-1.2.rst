.. ======================================================================
.. release-1.2.rst
.. Run of both steppings from a clean checkout for release 1.2
.. ======================================================================

===========================================================
Run 11: both steppings from a clean checkout, release 1.2
===========================================================

1 What was run
==============

Run 11 was built in a fresh clone of ``6127380`` with an empty build
folder, by one ``make signoff SIGNOFF_ARGS=--record`` with the default 8
threads and 12 for detailed routing. It built A0, signed it off, ran the
project's scripts on it, then built B0 on A0's final database and signed
off B0 in the same way. ``signoff run --release`` ran on each
configuration with 4 threads and its own output folder, A0's beside B0's
build and B0's beside B0's sign-off run.

The only change against run 10 (``release-1.1.rst``) is in the limits and
the project's scripts. The limits now list a macro power only for the
256x128 macro (1.15 mW). Run 10's limits also listed 0.0 mW for the
64x28 tile lists, which the command refuses because a listed macro must
add power, so the power and ir checks stopped on both steppings. The
rows that called this a fault of the command, and the IR stand-in that
re-ran the command's checks on an edited copy of the limits, were removed
(``6127380``). The limits file was at fault, not the command.

2 Power and IR drop
===================

Before run 11, ``signoff run --only power,ir`` ran on run 10's final
databases of both steppings with the new limits, each with its own output
folder. Both passed, with the figures that run 11 then gave again. The
lines are in ``release-1.2/power_ir.txt``.

================================  =================  =================  =================
Figure                            Run 10 A0 and B0   Run 11 A0          Run 11 B0
================================  =================  =================  =================
Power on the sustained workload   88.85 mW           88.85 mW           88.85 mW
Of which macros                   48.63 mW           48.63 mW           48.63 mW
Of which clock network            9.02 mW            9.02 mW            9.02 mW
VDD drop                          0.79%, 5.5 mV      0.79%, 5.5 mV      0.79%, 5.5 mV
VSS drop                          2.18%, 15.3 mV     2.18%, 15.3 mV     2.18%, 15.3 mV
================================  =================  =================  =================

The worst VDD drop is at ``g_list[3]``'s macro (9.5, 112.1 um) and the
worst VSS drop at ``g_list[0]``'s macro (9.5, 131.4 um), both in the
tile-list column. The power report gives each macro 2.98 mW of Liberty
power at the workload, 2.979 to 2.986 mW for the six 256x128 macros and
2.979 mW for the eight 64x28 lists. The analysis adds the limits' 1.15 mW
to each 256x128 macro, so it takes 4.1 mW for each of them and 2.98 mW
for each list. The macros' total of 48.63 mW is 14 times the Liberty
power plus 6 times 1.15 mW.

3 Stages
========

Every A0 stage hash equals run 10's, and every DEF from global
placement to the final database, the synthesized netlist and the final
netlist are byte-identical to run 10's. Setup, hold, the 7,420 hold
buffers and the wire length of 574,189 um are therefore the same. B0's
final DEF and netlist are also identical to run 10's B0, although its
stages were made again because ``b0_hold.py`` changed at ``7ede599``.

=============  ========  ========  =======
Stage          Run 10    Run 11    Peak
=============  ========  ========  =======
1_synth        0:49      1:03      0.4 GB
4_gpl          14:44     8:37      1.5 GB
6_cts          9:38      13:09     2.3 GB
7_grt          2:27      3:46      3.1 GB
8_route        29:54     52:49     37.4 GB
8_eco          1:50      3:30      3.1 GB
9_final        1:12      2:17      2.6 GB
=============  ========  ========  =======

The stages shared the machine with other work during this run (two
power and ir runs on run 10's databases during synthesis and placement,
and timing sessions of up to 3 threads during the later stages),
which is the likely cause of the slower routing; it was not measured.

4 Sign-off of A0
================

The sign-off command's lines are in ``release-1.2/signoff_checks.txt``.
Its verdict was:

::

    SIGNOFF PASS oilbird_rsv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ===============================================
Figure                      Run 11 (sign-off)
==========================  ===============================================
Setup at SS                 +27.1 ps, ``datapath.staging.read_index[0]_reg``
                            to ``g_bank[0].high.wdata_reg[60]_reg``
Hold at FF                  +0.2 ps, ``scan_in[9]`` to
                            ``datapath.packer.descriptor_data[29]_reg``
Clock-pin slew at TT        49.0 ps (limit 60)
Port skew at SS             23.6 ps (limit 47)
Cell area                   14,549 um2
Power, IR drop              88.85 mW, VDD 0.79%, VSS 2.18%
Routing, drc, lvs           no marker, pass, pass
equiv, rtl, gatesim         pass, pass, 20 of 20
Coverage, mutants           100% and 100%, 26 of 30 and 18 of 20
Goals                       tile_rate 1.0003, die 36,894 um2
==========================  ===============================================

The project's scripts in ``make signoff`` passed on A0 except the design
figures: bump points (327 VDD and 222 VSS points on the M9 straps), scan
shift through 17 of 17 chains, and the four-state reset check passed, and
the figures missed only the gpu_clk skew, 48.5 ps against 47 ps, as in
run 10 (south port skew 24.3 ps, ref_clk skew 16.0 ps).

5 Stepping B0
=============

B0 was built on run 11's A0 database as in run 10: 26 (issue_rule) and
21 (error_flag) spare and tie cells, 103 nets with new wires, all of
them touched or freed by the change and no other, and the rerouted
wires at least their rule's spacing from the 72 clock nets with a
non-default rule. Its sign-off (``release-1.2/signoff_checks_b0.txt``)
gave:

::

    SIGNOFF PASS oilbird_rsv_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Frozen passed with no change to ports, pins, pin order, outline,
placement, base layers, clock tree or V7 to M9. Setup is +24.7 ps at SS,
hold +0.4 ps at FF, wire length 575,980 um, gatesim 24 of 24, and power
and IR drop as A0's. The project's scripts on B0 passed except the
design figures, which miss the same gpu_clk skew.

6 Release runs
==============

The release runs (``release-1.2/release_a0.txt``,
``release-1.2/release_b0.txt``) gave:

::

    SIGNOFF PASS oilbird_rsv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS oilbird_rsv_b0: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

=============================  ======================  ======================
Check                          Run 10                  Run 11
=============================  ======================  ======================
A0 sign-off                    OPEN, 26 passed         PASS, 28 passed
B0 sign-off                    OPEN, 27 passed         PASS, 29 passed
A0 release run                 FAIL, 27 passed         PASS, 29 passed
B0 release run                 FAIL, 28 passed         PASS, 30 passed
Power and ir                   stopped on the limits   pass on both
Design figures (own script)    fail, gpu_clk 48.5 ps   fail, gpu_clk 48.5 ps
=============================  ======================  ======================

7 Read multiplexers of the staging slots
========================================

Synthesis prints 88 warnings that wires of the read multiplexers of
``staging_buffer``'s ``slot_tag`` and ``slot_beats`` arrays are used but
have no driver (``release-1.2/undriven.txt``). Both arrays have 14
entries and are read at ``done_slot``, a 4-bit register, so the
multiplexer that memory mapping builds has no input for indices 14 and
15. Those indices cannot be read, because ``done_slot`` is cleared by
reset and its only other update is the wrap function ``following``,
which maps 13 to 0 and every other value to the next. From reset the
register takes the values 0 to 13 only. The same holds for
``intake_slot`` and ``staged_slot``, which write the arrays.

The two CHECK passes of Yosys's coarse synthesis report 44 such wires
each. Its fine step runs ``opt -full``, whose ``opt_expr -undriven``
turns the undriven bits into undefined constants and ``-mux_undef``
then drops those inputs from the multiplexers. The next CHECK pass
reports 0 problems, and so does ``check -assert -mapped`` on the
synthesized netlist. On the final databases of both steppings
``make input-drivers`` finds no loaded net without a driver and no
cell input on no net (254,785 input pins). It fails on a copy of run
10's final database with one driver and one input cut. No cell input is
left undriven, so there is no defect and the RTL is unchanged.

8 Not run
=========

``make handoff`` was not run on run 11. Its databases are identical to
run 10's, whose hand-off views were built and read back. No picture was
made from run 11, for the same reason, and the README keeps run 10's.
