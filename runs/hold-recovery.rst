.. ======================================================================
.. hold-recovery.rst
.. Hold buffers by class, trials and run 12
.. ======================================================================

==========================================================
Hold-buffer recovery: count, trials and run 12
==========================================================

1 Hold buffers of run 11
========================

Run 11's final database holds 7,420 hold buffers, all HB4xp67. Before any
change of the flow they were counted by the class of the endpoint each
one serves, with ``scripts/hold_buffers.py`` and ``flow/hold_classes.tcl``
at ``b3da894`` (``make hold-buffers``). The database was rebuilt from a
fresh clone of ``d5dde8e``, whose stage inputs are those of run 11, and ``signoff run --only parasitics,power`` on it gave the FF
parasitics and the per-instance power table. Its power, 88.849 mW, is run
11's. A buffer counts under the class of the worst hold path through it,
timed in the functional mode and, for scan inputs, in scan shift. The
skew is the capture clock's latency minus the launch clock's at FF, and
for a port the launch is the reference register of its budget. The full
output is in ``hold-recovery/hold_buffers_run11.txt``.

==============  =======  ========  ========  =======  ===========  ========
Class           Buffers  Area      Power     Share    Skew median  Skew max
                         (um2)     (mW)      (%)      (ps)         (ps)
==============  =======  ========  ========  =======  ===========  ========
port xb_rsp     1,452    148.3     0.257     0.289    32.4         39.1
port cmd        48       4.9       0.000     0.000    28.4         31.1
port axi        18       1.8       0.000     0.000    26.4         26.7
port scan_in    11       1.1       0.000     0.000    26.3         28.0
port xb_req     1        0.1       0.000     0.000    35.6         35.6
scan shift      5,397    551.0     0.142     0.159    32.0         57.4
SRAM inputs     0        0         0         0        --           --
reg to reg      493      50.3      0.069     0.078    36.7         51.4
other           0        0         0         0        --           --
total           7,420    757.6     0.468     0.526    32.3         57.4
==============  =======  ========  ========  =======  ===========  ========

The share is of the sign-off power, 88.85 mW. The instance table sums to
81.95 mW because the 6.9 mW that the limits add to the six 256x128
macros is not in it. 425 buffers serve endpoints of more than one class
and count under the worst. Scan shift hops take 73% of the buffers but
only 30% of their power, because the chains do not toggle in the
functional workload. The xb_rsp input registers take 55% of the power.
No SRAM input needs a buffer, so the SRAM taps' lead was left as it is.

The same script on the clock tree stage's database (placement
estimates) gives 7,099 buffers, 5,191 of them for scan shift and 1,365
for xb_rsp (``hold-recovery/hold_buffers_cts.txt``). The trials below are
judged there.

2 Changes
=========

Scan order by clock arrival (``c5a7f74``, ``02a5a01``). The chains are
stitched after global placement in a serpentine through each region, so
a hop into a flop of a later leaf needs hold delay in shift. The clock
tree stage now restitches each chain once the tree and its taps are
built (``flow/scan_order.tcl``). Each chain keeps its flops and its last
flop, which keeps the balanced lengths, the one clock and edge, the
region and the rule that no chain ends on a synchronizer's first stage.
Its flops are grouped by leaf net and the leaves are walked from the
latest to the earliest at FF, taking next the nearest leaf whose latency
lies within 5 ps of the latest left, so no hop between leaves captures
more than 5 ps after it launches. Within a leaf the walk goes to the
nearest flop. Buffers that placement had put on a hop are bypassed and
deleted. On run 11's placement the hops into a leaf more than 5 ps later
fell from 2,000 to 18. The chain list in the run folder is rewritten in
the new order, and the shift simulation passed on reordered copies of
run 11's global placement and placement (17 of 17 chains).

With the chains restitched in the tree's own session, repair_design
stopped on a stale pin (ORD-2018), after the taps' many netlist edits.
From a fresh session on the tree's checkpoint it ran through, with or
without the deleted hop buffers. The stage now runs as two sessions
(``02a5a01``): ``cts.tcl`` builds the tree and taps and writes
``6_cts_taps.odb``, and ``cts_repair.tcl`` restitches the chains and
repairs timing.

Setup margin in hold repair (``c5a7f74``). Run 10's worst setup path
ends in two hold buffers at a D pin that a short path shares. Hold repair
is now called with a setup margin of 10 ps, so it puts no delay on a
path with less setup slack than that. Its effect has not been separated from the scan
order's. At the clock tree stage the register-to-register class rose from
471 to 592 buffers.

3 Trials at the clock tree stage
================================

Each trial ran the clock tree stage on a copy of run 11's placement and
was judged on the stage's log, the class count and ``make figures
STAGE=6_cts``. The figures at this stage are placement estimates, so only
the differences between columns mean much. The skew columns use the
figure script's own wire estimate, and the M5 row the clock wire setting
of the flow, which gives run 11's recorded 42.2 ps.

=============================  ========  ==========  ==========  ==========
Clock tree stage               Run 11    Scan order  South       Gate
                                         (run 12)    branch      clones
=============================  ========  ==========  ==========  ==========
Hold buffers                   7,099     2,533       7,254       6,457
of them scan shift             5,191     501         --          --
of them xb_rsp                 1,365     1,365       --          --
Setup at stage end             -12.3 ps  -7.3 ps     -12.3 ps    +2.5 ps
Hold at stage end              -4.5 ps   +0.4 ps     -4.5 ps     +0.4 ps
Design area                    23,774    23,309      23,803      23,847
gpu_clk skew, M5 estimate      42.2 ps   not run     not run     44.8 ps
gpu_clk skew, figure script    86.1 ps   not run     86.8 ps     61.8 ps
South port skew, script        47.1 ps   not run     75.1 ps     45.6 ps
=============================  ========  ==========  ==========  ==========

South port branch. The ungated input registers of the ``xb_*`` and
``axi_*`` ports (1,366; the 331 that also launch to a south output were
left out) were moved onto new leaf buffers, one for each old leaf they
shared, and each new leaf was hung on the tree net that brought it
nearest 8 ps ahead of the register mean. In the first trial all 113 new
leaves moved at once, about 20 of them onto each of two level-5 nets,
which then slowed down, and many leaves ended on level-3 nets up to 46
ps early. The second trial moved at most two leaves a net at a time and
undid any move that measured worse. After its first round 93 of the 113
leaves were still more than 3 ps from their target, because the nearby
level-5 nets arrive within a few ps of one another and a level-4 net
overshoots by about 15 ps. It was stopped before its repair. Landing a
leaf within a few ps needs a trim by buffer size, as the gate delay
buffers do.

The first trial also showed that lateness is only part of the cause.
Counted on each register's path back to its port, run 11 has 1,379 hold
cells in front of these 1,366 registers. In the trial, registers clocked
10 to 15 ps after the mean still had 1.56 cells each, and those 5 to 10
ps ahead of it 0.58, because the derates, the 8 ps uncertainty and the
5 ps repair margin count against a register clocked at the mean. A lead
large enough to remove them would break the 30 ps among the south port
registers.

Clock gate clones. Before the tree was built, the registers of each
clock gate were halved along the longer side of their extent until each
part spanned at most 50 um, and every part but the largest got a copy of
the gate at its centre. The staging entries' registers spread over 100 x
85 um and the ingress entries' over 165 x 35 um, against 28 x 18 um at
most for the decoder's gates. With parts of 24 or more registers (72
clones) the spread inside a staging entry fell from 20.3-37.0 ps to
18.3-29.4 ps and inside an ingress entry from 17.0-19.3 ps to 7.5-11.1
ps, but the gpu_clk skew on the M5 estimate rose from 42.2 to 44.8 ps.
The small clones came out 18 to 26 ps after the ungated mean, where a
gate delay buffer cannot reach, and the ungated registers' own spread
rose from 34.5 to 39.6 ps. A second trial with parts of at least 64
registers did not finish. The clones add clock gates that the
synthesized netlist does not have, and equivalence was not run on them.

Only the scan order and the setup margin went into run 12.

4 Run 12
========

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``c5a7f74`` with an empty build folder, 8 threads and 12 for routing. Its
first clock tree stage stopped in repair_design (section 2), and the
clone was moved to ``02a5a01``, which changes only the clock tree stage,
so the stages up to placement are those of ``c5a7f74``. Its synthesized
netlist and placement DEF are byte-identical to run 11's rebuild. The machine was
shared with run 11's rebuild, the trials and a power run, so the stage
times below are long for both runs and were not used to compare them.

=============  ================  ================
Stage          Run 11 (rebuilt)  Run 12
=============  ================  ================
1_synth        2:38              2:46
4_gpl          20:55             26:30
6_cts          40:50             32:30 and 8:05
7_grt          9:22              9:12
8_route        2:12:13           1:45:43
=============  ================  ================

==============================  ==========  ==========
Global route stage              Run 11      Run 12
==============================  ==========  ==========
Hold buffers added              321         164
Hold buffers in the database    7,420       2,697
Setup at stage end              +0.3 ps     -2.3 ps
Hold at stage end               -3.1 ps     +0.3 ps
Overflow                        0           0
Global-route wire length        748,794 um  766,068 um
==============================  ==========  ==========

At global route run 12 has 64% fewer hold buffers than run 11, and 2.3%
more wire, from the longer hops between leaves. Detailed routing ended
with no violation and 593,404 um of wire (run 11: 574,188 um, +3.3%),
at a peak of 39.5 GB. The extra wire lies on flop outputs that switch in
the functional workload, so the power balance is not known until
sign-off.

The repair stage (5:36) ended at 0.0 ps of setup (run 11: +27.1 ps). On
the extracted wires it started at +6.4 ps of setup and -3.0 ps of hold
(run 11: +16.8 and -4.2), with 85 hold endpoints under 0 ps (run 11: 3).
Its setup rounds reached +29.0 ps, its flavour swaps fixed hold except
at the two bitmap SRAMs' inputs (-0.8 ps), and six swaps of their clock
tap cells to SLVT then brought hold to +3.3 ps.

The setup was lost before the tap swaps, in the scan hold round. A copy
of the stage that replays its swap list one kind at a time on run 12's
routed database reads +29.0 ps after the setup and hold rounds and 0.0
ps after the scan round. The round had swapped
``datapath.ingress.read_index[0]_reg`` from LVT to RVT because its
output had 25 ps or more of setup and its next scan flop missed hold in
shift. The register drives nine loads besides, and as an RVT cell its
clock-to-output is 170.7 ps, so the path from it to
``datapath.g_lane[3].resolve.pixel[29]_reg`` fell to 0.0 ps. The round
read setup only before a swap. The tap swaps were judged against the
0.0 ps left by it, and did not lower setup themselves.

The final stage's own report gave +29.0 ps for the same netlist,
because it read no RVT views and left every path through an RVT cell
untimed. The sign-off command reads all three flavours.

Both are mended at ``1b9a856``. The scan round reads the register's setup
again after each swap and undoes a swap that leaves it under the 25 ps
target. The repair and final stages read the RVT views through one
procedure. The mended stage on a copy of run 12's routed database kept
that one register, swapped 118 others and the same six tap cells, and
ended at +29.0 ps of setup and +3.3 ps of hold, with no hold endpoint
under 0 ps.

Run 12's sign-off
-----------------

``make signoff`` on run 12's final database (in the same clone at
``02a5a01``, without ``--record``, 4 threads) ran beside run 13's stages.
A0's sign-off gave SIGNOFF FAIL with 28 checks passed and only the
record check failed. That check compares the run's figures with
``runs/signoff.csv``, which then held run 11's, and three of them had
moved by more than its tolerance: cell area 14,068 um2 against 14,549,
wire length 593,400 um against 574,190, and setup +0.03 ps against
+27.1 ps. Hold was +3.3 ps at FF and power 88.826 mW. Setup passed
with 0.03 ps to spare on the path that section 4 names, so the sign-off
command saw the loss that the final stage's report hid. The scan shift
simulation (17 of 17 chains), the four-state reset check and the design
figures passed, the figures with a gpu_clk skew of 46.3 ps. B0 was
built on run 12's A0 database with 26 and 21 spare and tie cells and 103
rerouted nets, as run 11's. Its sign-off was stopped by the machine's
memory limit during run 13's detailed routing. B0's scan shift, reset
check, figures and spare count passed.

Run 13 (``release-1.3.rst``) is the clean run with the mended repair
stage. It is byte-identical to run 12 up to routing.

5 Not run
=========

The south port branch and the gate clones were not run past the clock
tree stage, and their equivalence was not checked. The effect of the setup
margin in hold repair was not separated from that of the scan order.
