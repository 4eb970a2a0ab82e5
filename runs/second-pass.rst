.. ======================================================================
.. second-pass.rst
.. Second pass from synthesis to GDS
.. ======================================================================

=========================================
Run 6: second pass from synthesis to GDS
=========================================

1 What was run
==============

Run 6 was built from an empty run folder with ``make final THREADS=8
ROUTE_THREADS=12``. Synthesis to detailed routing read the inputs as they
stand at commit ``c05adaf``. The repair and final stages were run twice:
the first time as of ``6a97951``, whose sign-off run found the two faults
of section 6, and again at ``c05adaf``. The whole sign-off command then
ran on ``9_final`` at commit ``1811cec`` with ``--record``, followed by
the project's own scripts. The RTL is the one frozen at ``8ac1f84``, with
LANES = 4.

Each change of this run answers a miss of run 4 (``first-pass.rst``). The
changes are listed below with the miss that called for them.

==================================  ==========================================
Change                              Miss in run 4
==================================  ==========================================
Memories mapped word by word,       rtl open: 361 registers and one output
state machines not recoded          paired with other RTL bits
Tile lists 0.576 um apart           7 M4 spacing markers at abutting lists
Port buffer on every scan port      5 scan ports meet logic unbuffered
M8 and M9 straps at 6 um pitch, M7  17.4% static drop on VDD at the tile
at 5.4 um, close straps over the    lists
tile lists
Own buffer for clock sinks far      136.9 ps clock-pin slew at TT on the
from their leaf                     ref_clk reset synchronizer
Global-route capacity per layer,    3 h 17 min of detailed routing
12 routing threads
Repair stage on the routed          hold -6.1 ps at FF, 8 pins over the
database                            slew limit
==================================  ==========================================

2 Stages
========

Timing in the table below is the flow's own at SS (setup) and FF (hold),
with the SDC read again against the built tree, placement or global-route
estimates up to ``7_grt``, and extracted parasitics from ``8_eco`` on.

=============  ========  ========  ========  ===================================
Stage          Time      WNS (ps)  Hold      Notes
=============  ========  ========  ========  ===================================
1_synth        2:47      --        --        93,731 cells, flat
4_gpl          24:06     --        --        spares, 17 chains, 34 scan port buffers
5_place        2:05      +35.6     --        TNS 0, ideal clocks
6_cts          28:29     +3.1      -2.7      7,898 hold buffers, 14 SRAM taps
7_grt          10:35     -1.8      +1.8      overflow 0, 441 hold buffers
8_route        1:39:46   --        --        0 markers, 38.5 GB peak, 12 threads
8_eco          4:31      +34.9     +0.1      2 setup and 30 hold swaps
9_final        4:20      +34.9     +0.1      extracted, both corners
=============  ========  ========  ========  ===================================

Global placement took 24 minutes, against 17 in run 4, because a test of
the repair stage ran beside it.

3 Clock trees
=============

The SRAM taps came out between 9.0 ps early and 12.4 ps late against
their target, 60 ps ahead of the register mean of 345.6 ps at SS. The
tree stage found one leaf net with sinks beyond the 60 um reach, the
ref_clk leaf that run 4 had drawn 130 um to the reset synchronizer and
the counter's first reset flop, and put a BUFx4 beside those three. Their
clock-pin slew is mended, but they now sit 52 ps later than the other 129
ref_clk registers, so ref_clk misses the 47 ps skew of the specification
(section 7).

4 Routing
=========

Global route held back 0.55 of M2, 0.45 of M3, 0.3 of M4 and 0.2 above,
where run 4 held back a flat 0.25. Demand moved up from M2 and M3 to M4
and M5 at almost the same wire length (747,683 um against 751,104 um).

=========  ================  ================
Layer      Run 4 usage       Run 6 usage
=========  ================  ================
M2         46.8%             58.3%
M3         38.8%             48.6%
M4         22.7%             34.8%
M5         6.6%              13.0%
M6         16.7%             18.7%
M7         0.4%              0.7%
Demand     1,001,965         995,058
=========  ================  ================

The usage of M2 and M3 rose because their capacity fell, while their
demand fell by 31% and 15%. Detailed routing started from 22,318 markers
instead of 27,594, reached 2,036 after the second iteration (2,904 in
run 4), and ended with none at the seventh, in 1 h 40 min on 12 threads
against 3 h 17 min on 8. The lists' gap removed the seven M4 markers that
run 4 could not clear. The tables are in ``second-pass/congestion.txt``
and ``second-pass/detail_route.txt``.

5 Power grid
============

Run 4 dropped 17.4% on VDD at the tile lists. The grid was redesigned on
run 4's routed database, rebuilding its grid and running sign-off's own
IR script on it with sign-off's power. The results for VDD are listed
below.

======================================================  ========
Grid                                                    VDD drop
======================================================  ========
Run 4: M8 and M9 1.6 um at 20 um pitch, M7 at 21.6 um   17.4%
M8 and M9 2.0 um at 8 um pitch                          10.7%
+ M7 at 10.8 um, straps over the tile lists             9.0%
+ M8 and M9 at 6 um pitch                               5.5%
+ M7 at 5.4 um (run 6's grid)                           5.0%
+ M7 at 2.7 um                                          4.7%
Run 6's grid with the tile lists 10 um further south    4.0%
======================================================  ========

The tile lists take 4.0 mW each in the check (their Liberty power and the
1 mW of the limits) on 88 um2, in the north-west corner, 20 um west and
up to 37 um north of the nearest VDD bump. VSS, whose bumps land over the
column, dropped 0.24% with the same grid, so the resistance lies in the
path across the mesh from the VDD bumps, not in the stack above each
macro. With the specification's 1 mW for each list the grid before the
last M7 step dropped 2.9%.

On run 6 itself sign-off read 4.19% on VDD (29.3 mV at ``g_list[0]``,
the northernmost list) and passed VSS. The run's own placement and the
gap between the lists make it better than the 5.0% of the trial on run
4's layout. The miss stays listed: the limits' macro power is added to the
macros' Liberty power, so the check takes four times the specification's
1 mW for each list (specification section 4.2).

6 Repair stage
==============

The first repair stage inserted hold buffers and routed their nets again
in a new session. Tried on run 4's routed database, the router took up
every net from the guides stored with it: its first iteration reached
1,829,729 markers at 60% and 39 GB of memory, and was stopped.

The stage now swaps threshold-voltage flavours, which share footprint and
pins, so no wire changes. The cell on each path under 25 ps of setup with
the most hold slack goes to the next faster flavour, then the cell on each
path under 8 ps of hold with the most setup slack goes to the next slower
one. Registers, clock cells, macros and spares are left alone. The swaps
are chosen on the extracted design and made by ``eco_apply.tcl`` on the
database as routed, because extraction drops the router's patches: the
first repair of run 6 wrote its database after extraction, and sign-off's
lvs found 26 patches missing from the GDS. That first repair also had no
setup swaps, and sign-off failed setup by 3.4 ps at SS on two paths from
``xb_req_ready``, whose input budget counts from sign-off's own clock
arrivals, where the flow read +7.7 ps. The second repair sped up two cells
and left the flow's setup at +34.9 ps.

7 Sign-off
==========

``signoff run signoff/oilbird_rsv.toml -j 8 --record`` ran on run 6's
``9_final`` at commit ``1811cec`` in 57 minutes. The verdict was SIGNOFF
OPEN: 27 checks passed, ir is open under its pending row, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
checks are listed below with their figures.

===========  ========  ==========================================================
Check        Verdict   Figure or failure
===========  ========  ==========================================================
lock         pass
design       pass
bench        pass      ten runs
coverage     pass      100% of lines and branches, one exclusion
mutants      pass      both bars
gatesim      pass      20 of 20 on the synthesized and final netlists
size         pass      93,717 cells in the synthesized netlist
structure    pass
equiv        pass
rtl          pass      7 of 7 items, no tool row left
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass      no marker
drc          pass
lvs          pass
power        pass      113.6 mW on the sustained workload, 73.7 mW in macros
ir           open      VDD 4.19% (limit 3%), VSS 1.78%
corners      pass
parasitics   pass
slack        pass      setup +25.0 ps at SS, hold +0.1 ps at FF
electrical   pass      no slew, capacitance or port-buffer miss
clocks       pass      clock-pin slew 44.2 ps at TT, latency 318 ps at SS
sdc          pass
constrained  pass
exceptions   pass      12 exceptions
goals        pass      tile_rate 1.0003
===========  ========  ==========================================================

Against run 4, the misses it set out to mend are gone: hold went from
-6.1 ps to +0.1 ps, the slew and port-buffer misses and the seven routing
markers are gone, the clock-pin slew fell from 136.9 ps to 44.2 ps, and
rtl passes. Setup at SS went from +26.6 ps (flow) to +25.0 ps (sign-off).
The worst paths are in ``second-pass/worst_paths.txt``.

8 Own checks
============

The project's own scripts ran on run 6's final database and netlists.

=====================  ============  ====================================================
Check                  Result        Figures
=====================  ============  ====================================================
``make scan-shift``    Pass          17 chains on ``9_final`` after the swaps (99 s)
``make xprop``         Pass          every control output known after reset (60 s)
``make rtl-lockstep``  Pass          tile lists and write master paired by name (490 s)
``make figures``       1 miss        ref_clk skew 60.5 ps against 47 ps
=====================  ============  ====================================================

With the parasitics read back into the timer (``b558f20``), the figure
script gives gpu_clk insertion 302 / 317 / 339 ps and skew 36.5 ps, the
1,700 south port registers within 24.8 ps, and the SRAM clock pins 74.3 ps
ahead of the register mean, all at SS without derate. Utilization is
51.7% at the floorplan and 56.7% after routing, the SLVT share 9.4% and
the spare share 1.8%. ref_clk misses its skew bar because of the three
late sinks of section 3. On run 4's database the same script, corrected,
read gpu_clk skew 60.9 ps and south port skew 31.7 ps, so run 6's tree
is the first to meet both.

9 Open
======

The IR drop on VDD at the tile lists and the ref_clk skew are the two
misses, each with its row in ``signoff/pending``. The next run moves the
tile-list column towards a VDD bump row and feeds the remote-sink buffer
from an earlier ref_clk tree net. A repair stage that inserts buffers
needs an incremental detailed route that keeps the rest of the routing;
the swaps serve for now. The stepping B0 has not started.
