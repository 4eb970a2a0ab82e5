.. ======================================================================
.. place-lanes8.rst
.. Trial placement at eight lanes
.. ======================================================================

==================================
Run 1: trial placement, LANES = 8
==================================

1 What was run
==============

The full RTL at eight lanes (commit b7f4771, where LANES was 8) was
synthesized with ``flow/synth.tcl`` and taken through floorplan, power
grid, scan swap, global placement with spare cells and scan stitching, and
detailed placement (``make place report``). Timing is the flow's own at SS
with the flow's constraints, before the clock tree.

2 Results
=========

The run met setup at SS with little margin, and its size decided LANES.

==========================  ================
Figure                      Value
==========================  ================
Cells after synthesis       101,560 (flat)
Cells after placement       102,593
Cell area                   14,426 um2
Core                        272.2 x 136.1 um
Utilization                 52.2%
Peak bin density            64.1%
SLVT share of cells         12.1%
WNS at SS                   +3.8 ps
TNS                         0
==========================  ================

The ten worst endpoints were all ``scan_en`` into the SE pins of the write
master's landing registers, a net of about 18,000 loads that the flow's
constraints time in the functional mode because they leave ``scan_en``
free. Sign-off holds ``scan_en`` at 0 in the functional mode, so these
paths are timed there only in scan_shift, at 10 ns.

.. code-block:: text

   slack  depth  start  end
     3.8     10  top    write_master   scan_en -> write_master.landing_data[692]_reg/SE
     3.8     10  top    write_master   scan_en -> write_master.landing_data[428]_reg/SE

3 Decision
==========

The same RTL synthesized at LANES = 4 gave 93,629 cells. Both are far
above the plan's 51,000, and four lanes is the nearer, so LANES was set to
4 (specification section 8). The throughput goal is met at both sizes.

4 Not checked
=============

No clock tree, hold, routing, IR drop or sign-off timing was run. The
figures rest on the kit's typical-only SRAM Liberty with a 10% derate, so
paths through the macros are estimates.
