.. ======================================================================
.. integration.rst
.. Integration notes of oilbird_rsv for the chip
.. ======================================================================

=============================
Oilbird-RSV integration notes
=============================

1 Block
=======

Oilbird-RSV is the tile resolve and fence unit of a phone GPU. It fetches
the dirty tiles of a pass from the GPU crossbar, resolves and compresses
them, writes them to memory through a 256-bit AXI4 write master and closes
each pass with a bitmap and a fence record. It is delivered to the chip as
one flat hard block, ``oilbird_rsv``, in ASAP7 with 14 SRAM macros inside,
timed for 943 ps at SS (0.63 V, 100 C). Its function, packets and formats
are given in *Oilbird-RSV interface*, and its implementation in
*Oilbird-RSV specification*.

Each figure in this document names the run that made it, as numbered in
*Oilbird-RSV run table*. The physical facts of the block are listed below.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Die                         269.5 x 136.9 um, 36,894 um2 (run 13), within the
                            specification's 36,900 um2
Signal routing              M1 to M7, all obstructed in the abstract
M8                          VDD and VSS straps, horizontal, drawn as
                            obstructions so that the chip can route between
                            them
M9                          VDD and VSS straps, vertical, the block's supply
                            pins
Signal pins                 M5 on the south edge, M4 on the west edge
Setup and hold              +29.0 ps at SS and +3.3 ps at FF over both modes
                            (run 13, sign-off)
Power                       88.83 mW on the sustained workload (run 13, the
                            sign-off command's power check)
==========================  ===================================================

Run 13 is signed off: the sign-off command gives SIGNOFF PASS on both
steppings in their sign-off and release runs, and the project's design
figures pass on both.

2 Clocks
========

2.1 Clock inputs
----------------

The block has the two clock inputs below. They are asynchronous to each
other, and the chip must not relate them. The only crossing lies inside the
block, where the timestamp's Gray count and its valid flag enter the
gpu_clk domain through synchronizers under a maximum delay of one gpu_clk
period.

===========  ====================  ===============  ==========================================
Clock        Period (func)         Period (shift)   Domain
===========  ====================  ===============  ==========================================
gpu_clk      943 ps (1.06 GHz)     10 ns            Everything but the timestamp counter
ref_clk      52.083 ns (19.2 MHz)  10 ns            Timestamp counter, its Gray register and
                                                    valid flag
===========  ====================  ===============  ==========================================

The block is timed with 28 ps of setup and 8 ps of hold uncertainty on
both clocks, and with 5% early and late derates on cells and nets (10% on
the SRAM macros, whose Liberty is typical only).

2.2 Clock trees and insertion delay
-----------------------------------

Each clock has its own buffered tree inside the block, built from its pin.
The SRAM clock pins are tapped about 60 ps ahead of the registers on
purpose. The limits of *Oilbird-RSV specification*, section 2.1, are
nominal delays at SS without derate at the flops' clock pins, and the
figures measured on run 13's extracted final database are listed below.

============================================  ============  ===================  ============================
Figure                                        Limit         Run 13               Made by
============================================  ============  ===================  ============================
gpu_clk insertion, min / mean / max           400 ps max    300 / 322 / 347 ps   ``make figures``
gpu_clk skew                                  47 ps         46.3 ps              ``make figures``
gpu_clk skew over the 1,700 south port        30 ps         26.1 ps              ``make figures``
registers
SRAM clock pins ahead of the register mean    Target 60 ps  66.8 ps              ``make figures``
ref_clk insertion, min / mean / max           400 ps max    163 / 172 / 179 ps   ``make figures``
ref_clk skew                                  47 ps         16.3 ps              ``make figures``
Mean of the gpu_clk port registers, SS                      322.0 ps             Sign-off, clocks
Clock-pin slew at TT                          60 ps         44.9 ps              Sign-off, clocks
gpu_clk port registers about their mean, SS   47 ps         Within 23.2 ps       Sign-off, clocks
============================================  ============  ===================  ============================

The buffer of the three far ref_clk sinks (the reset synchronizer and the
counter's first reset flop) is fed from the tree net whose latency is
nearest the register mean. The gpu_clk skew of run 13 meets its limit by
0.7 ps only (*Run 13: both steppings from a clean checkout, release 1.3*,
section 4). The gain over run 11 comes from routing and placement noise on
two subtrees (*Run 14 and the hand-off of release 1.3's layout*, section
7), so the chip should plan with the insertion figures above.

The port budgets of section 4.2 count from the mean arrival of the clock at
the block's registers, not from the clock pin. To balance the block against
the crossbar stop and the AXI fabric, the chip's tree must reach the
``gpu_clk`` pin earlier than their registers by the block's mean insertion
delay. The Liberty models of section 11 hold that delay in their arcs,
once they pass their check and are handed over.

3 Resets
========

3.1 Reset inputs
----------------

Each clock domain has an active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain. The ready
and valid outputs are gated by the synchronizer's output, so no port accepts
a transfer from the moment its reset is asserted. The effect of each reset
applied alone is listed below, and the port behaviour in and after each
reset is given in *Oilbird-RSV interface*, section 6.

=============  ===========================================  ===========================================
Reset          Assertion and release                        Effect
=============  ===========================================  ===========================================
``gpu_rst_n``  Asynchronous. Released after two gpu_clk     The unit returns to idle and every pass in
               edges.                                       flight is dropped. Both bitmaps are then
                                                            swept, and ``cmd_ready`` stays 0 until the
                                                            sweep ends, at most 272 gpu_clk cycles after
                                                            ``gpu_rst_n`` rises. The timestamp keeps
                                                            counting.
``ref_rst_n``  Reaches the counter through two more         The count restarts at zero and the rest of
               ref_clk flops, so the count may still        the unit keeps running. The count becomes 1
               advance at the first two ref_clk edges.      at the sixth ref_clk edge at which
               Released after two ref_clk edges.            ``ref_rst_n`` is sampled high.
=============  ===========================================  ===========================================

3.2 Order
---------

After power-up no order between the two resets is required, and either may
be applied alone at any time. The crossbar stop and the AXI port are reset
with ``gpu_rst_n``, and the command source waits for ``cmd_ready`` after it,
as section 9 requires. The other rules for the chip are listed below.

* Each clock must run while its reset is released, because the release
  passes through the synchronizer on clock edges. ref_clk must also run
  while ``ref_rst_n`` is asserted, or the count is not cleared.
* At power-up ``gpu_rst_n`` must stay low for the ref_clk edges that
  *Oilbird-RSV interface*, section 6.2, gives.
* The timestamp that a fence carries in and after each reset is given in
  *Oilbird-RSV interface*, sections 6.1 and 6.2.
* In scan shift, ``test_mode`` bypasses the synchronizers, so both resets
  must be held high for the whole shift.

The reset pins are asynchronous at the boundary. Inside the block the path
from each reset pin to the registers and to the port gating is held to
943 ps in the functional mode and 10 ns in scan shift, with no hold check.

4 Ports
=======

4.1 Port groups
---------------

The 1,526 signal pins form the groups below. The ports are described in
*Oilbird-RSV interface*, section 1.

=======================  ==============================================  ======  =====  ======
Interface                Ports                                           Edge    Layer  Pins
=======================  ==============================================  ======  =====  ======
Crossbar request         ``xb_req_*``                                    South   M5     20
Crossbar ingress         ``xb_rsp_*``                                    South   M5     1,027
AXI4 write address       ``axi_aw*``                                     South   M5     72
AXI4 write data          ``axi_w*``                                      South   M5     291
AXI4 write response      ``axi_b*``                                      South   M5     10
Command link             ``cmd_*``                                       West    M4     66
Clocks and resets        ``gpu_clk``, ``gpu_rst_n``, ``ref_clk``,        West    M4     4
                         ``ref_rst_n``
Test                     ``scan_en``, ``test_mode``, ``scan_in[16:0]``,  West    M4     36
                         ``scan_out[16:0]``
=======================  ==============================================  ======  =====  ======

4.2 Port budgets
----------------

The external delays below are those that the chip must meet at the block's
pins. Each counts from the mean arrival of its clock at the block's
registers, and the minimum external delay is zero on every port. Inputs are
timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded with
4 fF. The budgets that these leave inside the block are derived in
*Oilbird-RSV specification*, section 5.3.

=========================================  ========  ===================  ===================
Ports                                      Clock     Functional, in/out   Scan shift, in/out
=========================================  ========  ===================  ===================
``xb_*``                                   gpu_clk   380 / 380 ps         2.0 / 2.0 ns
``axi_*``                                  gpu_clk   420 / 420 ps         2.0 / 2.0 ns
``cmd_*``                                  gpu_clk   470 / 470 ps         2.0 / 2.0 ns
``scan_in[15:0]``, ``scan_out[15:0]``      gpu_clk   470 / 470 ps         2.0 / 2.0 ns
``scan_in[16]``, ``scan_out[16]``          ref_clk   470 / 470 ps         2.0 / 2.0 ns
``scan_en``, ``test_mode``                 None      Held at 0            Held at 1
``gpu_rst_n``, ``ref_rst_n``               None      Asynchronous         Asynchronous
=========================================  ========  ===================  ===================

4.3 Ready and valid
-------------------

The receiving interfaces (``cmd``, ``xb_rsp``, ``axi_b``) register their
inputs at the pin and drive their ready outputs from registers. The
sending interfaces (``xb_req``, ``axi_aw``, ``axi_w``) drive their pins
from the head registers of short output queues. Their ready inputs
(``xb_req_ready``, ``axi_awready``, ``axi_wready``) drive the queue's
advance directly, with about 400 ps from pin to the register enables, so
the block cannot retime them. They must meet the external delay of their
interface like any other input.

5 Pin edges and pin order
=========================

5.1 Edges
---------

The ``xb_`` and ``axi_`` pins stand on the south edge, on M5 at
0.144 um pitch, in one row centred on the edge and 204.3 um long. The
other 106 pins stand on the west edge, on M4 at 0.384 um pitch, in one
row 40.3 um long that starts just below the tile-list column and runs
south. The pins are 0.24 um long, and the abstract gives each pin's shape.

From north to south the west pins are ``cmd_valid``, ``cmd_ready``,
``cmd_data[0]`` to ``cmd_data[63]``, ``gpu_clk``, ``gpu_rst_n``,
``ref_clk``, ``ref_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
``scan_in[16]`` and ``scan_out[0]`` to ``scan_out[16]``.

5.2 South pin order
-------------------

The south order is the crossbar stop's, transcribed into the committed file
``flow/pins/south_order.txt``. That file is a deliverable. It holds one pin
or one bus range a line, west to east, and a range ``[a:b]`` runs from bit
a in the west to bit b in the east. Its order is listed below, and each
bus runs from bit 0 in the west.

===================  ===================================================================
Group, west to east  Pins, west to east
===================  ===================================================================
Crossbar request     ``xb_req_valid``, ``xb_req_ready``, ``xb_req_core[0:2]``,
                     ``xb_req_tile_x[0:6]``, ``xb_req_tile_y[0:7]``
Crossbar ingress     ``xb_rsp_valid``, ``xb_rsp_last``, ``xb_rsp_ready``,
                     ``xb_rsp_data[0:1023]`` as eight pixels of 128 bits, pixel 0
                     westmost
AXI write address    ``axi_awvalid``, ``axi_awready``, ``axi_awid[0:5]``,
                     ``axi_awaddr[0:39]``, ``axi_awlen[0:7]``, ``axi_awsize[0:2]``,
                     ``axi_awburst[0:1]``, ``axi_awcache[0:3]``, ``axi_awprot[0:2]``,
                     ``axi_awqos[0:3]``
AXI write data       ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0:255]``,
                     ``axi_wstrb[0:31]``, ``axi_wlast``
AXI write response   ``axi_bvalid``, ``axi_bready``, ``axi_bid[0:5]``, ``axi_bresp[0:1]``
===================  ===================================================================

5.3 Checks of the pin order
---------------------------

The file is held to the placed pins by the steps below.

1. The floorplan stage reads the file and places the south pins in its
   order. It stops if a pin is listed twice, or if the file and the west
   list together differ from the netlist's ports.
2. ``scripts/check_floorplan.py`` reads the placed pins back from the DEF.
   It fails on a listed pin that is missing, that lies more than 0.5 um
   from the south die edge or off M5, or that is not east of the pin
   listed before it. It also fails on an ``xb_`` or ``axi_`` pin that the
   file lacks, on any other pin that is off the west edge, off M4 or
   behind the tile-list column, and on any pin above M7.
3. ``make ci-place`` runs that script on the global placement
   (``4_gpl.def``, with ``--global``) in CI at every landing, and
   ``make check-floorplan`` runs it on the detailed placement
   (``5_place.def``).

The record of run 2 reports the check with no fault. The record of run 6
does not report it. With the inputs of commit ``efc04d4``, ``make ci-place
THREADS=3`` placed the design again in a build folder of its own, outside
the run table, and the check reported ``floorplan check: 0 faults``. Run on
the same placement with ``axi_bvalid`` and ``axi_bready`` swapped in a copy
of the file, it reported that ``axi_bvalid`` breaks the south pin order. No
stage after the floorplan places a pin, and the file has not changed since
the floorplan stage was added (commit ``c368fce``), so runs 2 to 6 placed
the same south order.

The checks compare the placed pins with the file only. Nothing in the
project compares the file with the crossbar stop's own pin list, so the
transcription must be compared with it at chip level before the top is
routed.

6 Power and bumps
=================

6.1 Supply grid
---------------

The block has one supply domain, VDD and VSS. The corners are SS at
0.63 V, TT at 0.70 V and FF at 0.77 V. The upper grid is listed below.
On each layer the VDD and VSS straps alternate, 3.0 um apart, so each net
repeats every 6.0 um.

=====  ==========  ==========  ==========  ===================================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ===================================================
M8     Horizontal  2.0         6.0         Mesh, obstruction in the abstract
M9     Vertical    2.0         6.0         Mesh, the VDD and VSS pins on which the bumps land
=====  ==========  ==========  ==========  ===================================================

6.2 Bump map required of the package
------------------------------------

The static IR analysis feeds the grid only through the bumps over the
block, placed as listed below. This map is a requirement on the package.
A package with a different map invalidates the block's IR figures, and the
analysis must then be repeated with its map.

======================  ==============================================================
Item                    Requirement
======================  ==============================================================
Pitch                   40 um in x and in y, for each rail
VDD lattice origin      (14, 14) um from the block's lower-left corner
VSS lattice             The VDD lattice offset by (+20, +20) um, so its first bump is
                        at (34, 34) um
Pad                     14 um in diameter, centred on the bump
Landing                 The pad lands on every M9 strap of its own net under it
======================  ==============================================================

Over the die (the same in runs 6 and 7) the lattice gives the bump centres below. The VDD column
at x = 14 um stands over the tile lists, which draw the highest current
density in the block, and the north VDD row stands 2.9 um inside the north
edge, so no VDD load lies more than half a pitch from a VDD bump. The pads
of that row reach 4.1 um beyond the die.

====  ====================================  ====================  =====
Rail  Columns, x (um)                       Rows, y (um)          Bumps
====  ====================================  ====================  =====
VDD   14, 54, 94, 134, 174, 214, 254        14, 54, 94, 134       28
VSS   34, 74, 114, 154, 194, 234            34, 74, 114           18
====  ====================================  ====================  =====

Neighbouring VDD and VSS bumps are 28.3 um apart, twice the pad. With the
straps of each net 6.0 um apart, each pad covers two or three M9 straps of
its net. The analysis feeds each such strap at points 2 um apart along the
chord that the pad covers. ``scripts/bump_sources.py`` writes those points
from the grid of the database, and its check, run by ``make signoff`` and
``make ci-place``, fails when the points of the sign-off configuration
differ from them.

6.3 Static IR drop
------------------

The limit is 3% of the supply on each rail, 21 mV at 0.70 V, analysed at
the power of the sustained workload with the macro power of *Oilbird-RSV
specification*, section 4.2. The block is flat, so the whole limit is spent
inside it, from the bumps down to the cell pins. The drop in the package
and the bumps is outside it and is the chip's own. The figures on record
are listed below.

====  =====  =================================  ======================================
Rail  Limit  Run 13                             Bump map of the analysis
====  =====  =================================  ======================================
VDD   3%     0.82% (5.8 mV at a bitmap SRAM     Section 6.2
             clock tap buffer)
VSS   3%     2.18% (15.3 mV at ``g_list[0]``)   Section 6.2
====  =====  =================================  ======================================

The figures are the sign-off command's own power and ir checks on run
13's final database. The analysis takes 4.1 mW for each 256x128 macro,
its Liberty power at the workload and the 1.15 mW of the limits, and the
Liberty power alone, 2.98 mW, for each 64x28 tile list, where the
requirement takes 1 mW.

7 Test mode and scan
====================

7.1 Modes
---------

The block is timed in the two modes below and in no other. In the
functional mode ``scan_en`` and ``test_mode`` must be 0.

============  =========  ===========  ===========================================
Mode          scan_en    test_mode    Clocks and ports
============  =========  ===========  ===========================================
func          0          0            gpu_clk 943 ps, ref_clk 52.083 ns, budgets
                                      of section 4.2
scan_shift    1          1            Both clocks 10 ns (100 MHz), every port
                                      2.0 ns in and out
============  =========  ===========  ===========================================

In scan shift ``scan_en`` is also the test enable of every clock gate, so
gated flops shift too, and ``test_mode`` passes the reset pins straight
through the reset synchronizers. The resets must be held high while the
chains shift (section 3.2).

7.2 Scan chains
---------------

Every functional flop is a scan flop. The flops of the reset
synchronizers are not scanned, and no chain ends on the first stage of a
synchronizer. Each chain has one clock and one edge and is filled from one
placement region. The chains are listed below.

==========  ================  =========================  ==================
Chains      Clock and edge    Ports                      Length (run 13)
==========  ================  =========================  ==================
0 to 15     gpu_clk, rising   ``scan_in[i]`` to          1,109 to 1,110
                              ``scan_out[i]``            flops each
16          ref_clk, rising   ``scan_in[16]`` to         130 flops
                              ``scan_out[16]``
==========  ================  =========================  ==================

The scan flop has only an inverted output, so every stage inverts. The
chain list that the flow writes when it stitches the chains
(``scan_chains.txt`` in the run folder) gives each chain's clock, edge,
length, number of inversions and flops in shift order, and the test
program takes the polarity from it. From run 12 on, the clock tree stage
reorders the flops inside each chain by clock arrival and writes the list
again, so the shift order is the list's after that stage. The chains
keep their flops, lengths and last flops. Release 1.3 (run 13) is the
first released layout in that order; release 1.2 (run 11) has the order
of global placement. Each scan port has a buffer at the pin. The shift
simulation through all 17 chains (``make scan-shift``) passed on run
13's final database, and ``make b0-signoff`` runs the same simulation on
B0's.

8 AXI write master
==================

The write master has the AW, W and B channels of AXI4, with 40-bit
addresses, 6-bit IDs and 256-bit data, and no read channels. The outputs
below are constant.

===================  ==============  ==========================================
Port                 Value           Meaning
===================  ==============  ==========================================
``axi_awsize``       ``3'b101``      32 bytes a beat
``axi_awburst``      ``2'b01``       INCR
``axi_awcache``      ``4'b0011``     Normal, non-cacheable, bufferable
``axi_awprot``       ``3'b000``      Unprivileged, secure, data
``axi_awqos``        ``4'b0000``     No priority
``axi_wstrb``        All ones        Every byte is written
===================  ==============  ==========================================

A burst is 1 to 16 beats long, starts 32-byte aligned and does not
cross a 4 KB boundary. W beats follow the order of their AW requests,
and an AW request may lead its W beats or follow them. Up to 64 IDs can be
outstanding, each held by one tile or by the bitmap and fence writes of
one pass. In stepping A0 ``axi_bresp`` is not used. The writes of a tile,
the ordering of fences and the B responses that must not be sent are given
in *Oilbird-RSV interface*, sections 4 and 5.

9 Requirements from the design review
=====================================

The cases of *Oilbird-RSV design review* listed below bind the chip. R16
is stated there as an integration requirement, and the others follow from
the fixes of their cases. The review also names the test that covers the
block's side of each case.

=====  ===================================================================
Case   Requirement on the chip
=====  ===================================================================
R16    The AXI port is reset with ``gpu_rst_n``, and so is the crossbar
       stop (*Oilbird-RSV interface*, section 6.1), so that no response to
       a request made before the reset reaches the block after it.
R1     ``xb_req_ready``, ``axi_awready`` and ``axi_wready`` drive the
       block's output queues without a register, and must meet the
       external delay of section 4.2.
R13    The block meets hold with a minimum external delay of zero against
       the mean arrival of its clock, so the chip's inputs must not change
       before that arrival.
R7     After a gpu_clk reset the command source waits for ``cmd_ready``,
       which stays 0 for up to 272 cycles while the bitmaps are swept.
R17    The command source sends a pass as one setup, its tiles and one
       PASS_END, and sends the next setup only after that PASS_END
       (*Oilbird-RSV interface*, section 2.1).
R14    The tester holds ``scan_en`` at 1 for the whole shift, which also
       opens every clock gate.
=====  ===================================================================

10 Stepping B0
==============

Stepping B0 changes metal and via layers only. Its two changes are needed
because the crossbar's next stepping doubles its burst and the driver
drops a barrier. It adds no port, and its pins, pin order, outline, supply
grid, bump map, port budgets and timing targets are those of A0. Both
changes await the approval of the fabric team and a customer, and are
specified in *Oilbird-RSV specification*, section 6. Run 13's B0, built
from run 13's A0 database, meets setup with +29.0 ps at SS and hold with
+2.9 ps at FF in both modes. Its clock figures are A0's.

10.1 Changes at the ports
-------------------------

The changes that the chip can see are listed below.

==============================  ==============================  ==============================================
Port or case                    A0                              B0
==============================  ==============================  ==============================================
``xb_req``, staging slots       A tile read needs one free      A tile read needs two. With every AXI ID held,
                                slot                            requests stop after 13 tiles without an AW
                                                                request, not 14.
``xb_req``, passes on one       The younger pass issues once    The younger pass is held while the older open
surface                         its setup is complete           pass has the same surface ID and its fence is
                                                                not acknowledged. Its first request is taken
                                                                no earlier than the fifth gpu_clk edge after
                                                                the edge that takes the fence's B response.
``axi_bresp``                   Registered, not used            Bit 1 (SLVERR or DECERR) on a payload,
                                                                descriptor or bitmap write sets the pass's
                                                                write error flag
B response on an ID with no     Must not be sent                As in A0, and with SLVERR or DECERR it may
outstanding burst               (*Oilbird-RSV interface*,       set the flag of the pass slot that last held
                                section 5)                      the ID
==============================  ==============================  ==============================================

10.2 Fence record
-----------------

The fence record keeps its 32 bytes and its layout (*Oilbird-RSV
interface*, section 3.8). In B0, bit 0 of the flags word (bit 160 of the W
beat) is the write error flag of the pass, and it is 0 in A0. The flag is
held per pass slot and is clear at the start of every pass. An error
response to the fence write itself is not reported, a gpu_clk reset clears
both flags and a ref_clk reset leaves them. Bits 31 to 1 of the flags word
stay 0.

11 Hand-off views
=================

``make handoff`` builds the views below for each stepping from a copy of
its final database in the stepping's hand-off folder,
``build/oilbird_rsv/handoff/`` for A0 and ``build/oilbird_rsv_b0/handoff/``
for B0, and reads each one back in a fresh session. It fails on a file
that is missing, empty or unreadable, or whose pins differ from the
abstract's. The ``build/`` folder lies outside the checkout, and none of
these files is committed.

==================================  ===========================================  ==================
File                                Content                                      Corner
==================================  ===========================================  ==================
``oilbird_rsv.odb``                 Final database                               All
``oilbird_rsv.gds``                 Layout, a copy of the final GDS              All
``oilbird_rsv.lef``                 Abstract with pins and obstructions          All
``oilbird_rsv_ss_late.lib``         Timing model for setup, functional mode      SS, 0.63 V, 100 C
``oilbird_rsv_ss_early.lib``        Timing model for hold, functional mode       SS, 0.63 V, 100 C
``oilbird_rsv_ff_late.lib``         Timing model for setup, functional mode      FF, 0.77 V, 0 C
``oilbird_rsv_ff_early.lib``        Timing model for hold, functional mode       FF, 0.77 V, 0 C
``oilbird_rsv.v``                   Netlist without taps, fill and decap         All
``oilbird_rsv.spef``                Extracted parasitics of the netlist          SS and FF
``oilbird_rsv_func_*.sdc``          Functional constraints, one per corner       SS, TT and FF
``oilbird_rsv_scan_shift_*.sdc``    Scan shift constraints, one per corner       SS, TT and FF
==================================  ===========================================  ==================

The committed file ``runs/handoff-manifest.txt``, written by
``make handoff-manifest RUN=NAME`` (``scripts/handoff_manifest.py``),
lists for each stepping every file of the hand-off folder with its size,
SHA-256 and the checks it passed, and the files handed over from the run
folder and the repository, with the run and commit they come from. A view
whose check failed is listed as not handed over.

A chip team receives the views above, the chain list, the pin order and
the spare list. It does not receive the SRAM macros' layout (the GDS holds
them as empty cells, because the kit gives them as abstracts only) or a
model of scan shift.

The chain list (``scan_chains.txt``) stays in A0's run folder
``build/oilbird_rsv/`` and serves both steppings, since B0 keeps every
chain. The transcribed pin order (section 5.2) is handed over from the
repository as committed, and B0's list of spare cells used and left is
the committed file ``runs/b0-spare-cells.txt``, written from B0's
database by ``make b0-spare-list``.

11.1 Timing models
------------------

Each corner has a late and an early library of the same cell
``oilbird_rsv``, with the same pins and the same setup and hold arcs. They
differ only in the clock-to-output and output transition tables, which
hold the block's latest and earliest arrival at each output. A top timed
in OpenSTA reads them as follows, and other timers take the late library
for maximum-delay and the early one for minimum-delay analysis.

.. code-block:: tcl

   read_liberty -max oilbird_rsv_ss_late.lib
   read_liberty -min oilbird_rsv_ss_early.lib

Read alone, the late library serves hold too, and is then up to 289 ps
optimistic for hold on paths from the block's outputs (``axi_awvalid`` at
SS, *Release 1.5: timing models from the block's own timing*, section 3).

Every output pin has a capacitance of 0. A table's load index is the
load that the top puts on the port, its own wire and pins, and each value
is the block's arrival at the port with that load added to the block's
own output net, so the wire from the driver to the pin is counted inside
the table. The index runs from 1.44 to 92.16 fF, and loads outside it are
extrapolated. Each output arc starts at the ``gpu_clk`` pin (``ref_clk``
for ``scan_out[16]``), so the values include the block's clock insertion
delay, which the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of the clock pins give for the top's clock tree.

An input's setup and hold are single values, found with an ideal input
transition and no driving cell. A slow transition at the top lengthens
the block's first stage, which the models do not show. The models hold
``scan_en`` and ``test_mode`` low, so scan shift is timed on the netlist
and parasitics with its own constraints. They carry no derate: the top
applies its own. VDD and VSS appear as inputs without arcs.

The libraries are made in three steps. ``write_timing_model`` writes one
library in a session that loads its corner alone, with the RVT views that
the repair stage's cell swaps need, from the functional constraints less
the input driving cell, the output load and the derates. The block is
then timed flat at each of that library's seven table loads
(``flow/model_tables.tcl``), and ``scripts/model_tables.py`` writes the
late and the early library from it, keeping every other line of the
written one. The written library alone moves only the output driver's
delay with the load, not that of the wire behind it, and is up to 5.6 ps
early at 8 fF (same record, section 3).

A model is handed over only after its port timing has been compared with
the block's own. The block is timed flat on the hand-off database and
parasitics, and the models through a wrapper holding one instance of the
cell, both under the model's constraints with 0 ps port delays and no
clock uncertainty, at 0 fF and at 8 fF on every output. Setup, hold,
late and early clock-to-output at every port of the crossbar, AXI and
command interfaces must agree within 2.0 ps, or ``make handoff`` fails.
The block's session reads the parasitics again after each change of
load, because the timer keeps each driver's reduced net from its first
delay calculation, with the port load of that moment. ``make
handoff-model-test`` shows the check refusing A0's SS models after one
input's setup, one output's late table and one output's early table
have each been moved by 5 ps.

11.2 Constraint files
---------------------

The constraint files are written from ``constraints/func.sdc`` and
``constraints/scan_shift.sdc``, which sign-off reads. These count the port
budgets from the register nearest each clock's mean arrival, which the
sign-off helper ``/opt/signoff/sdc.tcl`` picks in the session that reads
them, and it picks another register at each corner. Each hand-off file
(``oilbird_rsv_func_ss.sdc`` for example) names the register that its
mode and corner pick on the final database with sign-off's parasitics,
sets propagated clocks and sources no file. It is meant for that corner's
libraries and parasitics only. Its header names the database and the
parasitics that it was written from. The registers are picked with the
SEQ views that sign-off reads, in which the first CLK to GCLK fall arc of
each clock gate has no condition. With the kit's own views the picks in
scan shift differ from sign-off's.

``make handoff`` must follow ``make signoff``, because it reads sign-off's
parasitics and checks each pick against the register that sign-off's own
session used. It then times the files of every corner and their source
files on the final database with sign-off's parasitics, and fails on any
difference in worst setup or hold slack, in any endpoint's slack, or in
the number of constrained or unconstrained endpoints. The table is kept
in ``handoff_work/sdc_check.txt`` of each run folder. ``make
handoff-sdc-refusal`` moves one port budget of A0's functional SS file by
10 ps and shows the check refusing the copy.
