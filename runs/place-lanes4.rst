.. ======================================================================
.. place-lanes4.rst
.. Placement at four lanes, the trial netlist
.. ======================================================================

==========================================
Run 2: placement of the trial netlist
==========================================

1 What was run
==============

A clean checkout of commit c368fce (RTL as at c5b6dd5, LANES = 4) was
built with ``bash .ci/run`` (synthesis, floorplan, power grid, global
placement with spare cells and scan stitching, the floorplan check and the
early sign-off run) and then ``make place report THREADS=8``. Timing is the
flow's own at SS with the flow's constraints (``scan_en`` free) and ideal
clocks, before the clock tree.

2 Results
=========

Setup is met at SS with scan flops, clock gates and spares in. The goal
for this stage was WNS of at least -47 ps (5% of the period).

==========================  ==========================
Figure                      Value
==========================  ==========================
Cells after synthesis       93,629 (flat)
Cells after placement       94,456
Cell area                   13,546 um2
Core                        265.2 x 132.6 um
Utilization                 52.5% (taps included)
Peak 10 um bin density      65.2%, 25 bins over 60%
SLVT share of cells         12.4%
Scan chains                 16 x 1,109 to 1,110, 1 x 130
Spare groups                152, 2.0% of cell area
WNS at SS                   +53.0 ps
TNS                         0
==========================  ==========================

The worst endpoints, from the flow's report:

.. code-block:: text

   slack  depth  start unit  end unit  start -> end
    53.0     10  gpu_reset   top       gpu_reset.stage_second_reg/QN -> axi_wvalid
    54.0     25  datapath    tracker   datapath.staging.waiting[1]_reg/QN -> tracker.pool_id[2]_reg/D
    54.7     23  g_list[0]   tracker   g_list[0].list.full_reg/QN -> tracker.tile_count[21]_reg/D
    57.8      8  top         spare     scan_en -> spare_111_flop_1/SE

The first is the reset synchronizer's output gating the W valid port
(420 ps of output budget). The second runs from the staging buffer's count
of waiting tiles through the master's take decision into the tracker's ID
pool, 25 cells and 832 ps of arrival. It is the path to shorten first if
the clock tree and extraction take the margin.

The early sign-off run on ``4_gpl.odb`` passed lock, placement (taps), sdc
(21 items), constrained (19) and exceptions (3). The floorplan check found
no fault: core ratio 2.000, no cell in a macro keep-out after
legalization, chains of equal length within one flop.

3 Run time
==========

Measured in that clean checkout with 8 threads.

===================  ========  ==========
Stage                Time      Memory
===================  ========  ==========
Synthesis            2:47      0.4 GB
Floorplan            0:24      0.6 GB
Power grid           2:02      1.5 GB
Global placement     about 20  1.6 GB
Detailed placement   2:04      1.3 GB
===================  ========  ==========

The whole CI run took 32 minutes, against an aim of 20. Global placement
is most of it, and is timing-driven because a run without it left
-1,695 ps on 13,018 endpoints after repair.

4 Not checked
=============

No clock tree, hold analysis, global route, congestion map, IR drop or
sign-off timing was run. Paths through the SRAMs rest on their
typical-only Liberty with a 10% derate and are estimates.
