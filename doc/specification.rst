.. ======================================================================
.. specification.rst
.. Design, floorplan, clocking and budgets of oilbird_rsv
.. ======================================================================

===========================
Oilbird-RSV specification
===========================

1 Design
========

Oilbird-RSV is the tile resolve and fence unit of a phone GPU. At the end of
a pass it takes the dirty 16x16 tiles of the eight shader cores, fetches each
tile from the GPU crossbar, averages its four samples per pixel, compresses
each 4x4 block per channel and writes the result to memory through a 256-bit
AXI4 write master. A descriptor holding the block codes and the CRC-32 of the
resolved tile is written beside each tile for the display path. When every
tile of a pass has been acknowledged, the unit writes the pass's bitmap of
written tiles and then its fence record.

The block is flat, with one level (``oilbird_rsv``), and is built in ASAP7
for 943 ps at the SS corner (0.63 V, 100 C), with 14 SRAM macros. The
requirements estimate about 50,000 cells. The planned size is the
synthesized count at LANES = 4, 93,686 cells flat in run 7 (93,731 in
run 6), within the 100,000-cell limit (section 8). Ports, packets,
memory formats and ordering rules are given
in *Oilbird-RSV interface*, and the signals between units in *Oilbird-RSV
unit interfaces*. This document does not repeat them.

The RTL is frozen at commit ``8ac1f84``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

1.1 Units
---------

The units are listed below in data-flow order.

==================  ===========================  ===============================================
Unit                Module                       Function
==================  ===========================  ===============================================
Command decoder     ``command_decoder``          Decodes packets, holds two pass slots, appends
                                                 tile entries to the lists
Tile lists          ``tile_list`` (x8)           One 64-entry FIFO per core, prefetched head
Store scheduler     ``store_scheduler``          Older pass first, round-robin over cores,
                                                 issue rule, crossbar request, read-tag queue
Ingress buffer      ``ingress_buffer``           Port register and skid for 1,024-bit beats,
                                                 split into lane groups
Resolve lanes       ``resolve_lane`` (x LANES)   One pixel per lane per cycle
Tile CRC            ``tile_crc``                 CRC-32 over the resolved pixels, 32 x LANES
                                                 bits per cycle
Compressor          ``block_compressor``         Block assembly, minimum, delta width, raw
                                                 fallback
Beat packer         ``beat_packer``              Packs the fields into 256-bit beats, builds
                                                 the descriptor
Staging buffer      ``staging_buffer``           Two ping-pong banks of seven tile slots
AXI write master    ``axi_write_master``         AW and W output queues, ID pool, burst
                                                 sequence
Write tracker       ``write_tracker``            Per-ID burst counts, retirement, bitmaps,
                                                 pass completion, fence record
Timestamp           ``timestamp_counter``,       64-bit count on ref_clk, Gray-coded,
                    ``timestamp_capture``        captured in gpu_clk
==================  ===========================  ===============================================

SRAMs, clock gates, reset synchronizers and bit synchronizers are reached
only through the wrappers ``sram_64x28``, ``sram_256x128``, ``clock_gate``,
``reset_sync`` and ``bit_sync``. The ingress buffer, lanes, CRC, compressor,
packer and staging buffer sit under ``tile_datapath``.

1.2 Pipeline
------------

Every unit is a registered pipeline for the 943 ps cycle. The stage count
inside a unit is chosen by its RTL. The stages and latencies that other
units depend on are listed below.

==================  ==========================================================
Unit                Registered stages and fixed latencies
==================  ==========================================================
Command decoder     Pin register with skid, so ``cmd_ready`` comes from a
                    register. Decode is registered before the list write.
Tile lists          The SRAM wrapper registers the request, and read data
                    appear two cycles later. The head entry is prefetched
                    into a register. A write goes first on a conflict. A
                    TILE or PASS_END accepted at edge n is at the head of an
                    empty list from edge n + 2. The entry behind a head
                    takes its place at the edge at which the head leaves,
                    unless the list's SRAM reads have waited behind its
                    writes.
Store scheduler     Requests are gated by the head's issue enable before
                    the round-robin. The pick is registered and enters a
                    two-entry ``xb_req`` output queue. The read-tag queue
                    holds at least 14 tags.
Ingress buffer      Pin register and skid. ``xb_rsp_ready`` comes from a
                    register.
Resolve lanes       One stage: four 8-bit adds per channel and the rounding
                    shift.
Tile CRC            The data term is pipelined ahead. The state feedback
                    closes in one cycle.
Compressor          A block is complete every 16/LANES cycles. Minimum,
                    width and code are spread over registered stages.
Beat packer         The field shifter is split over stages. The descriptor
                    is written as beat 32 of the tile's slot.
Staging buffer      ``stage_data`` is valid three cycles after
                    ``stage_read``. A read wins over a write on one bank.
AXI write master    AW and W pins are driven from the heads of two-entry
                    output queues. The B port is registered at the pin.
Write tracker       The per-ID count update is one cycle. Retirements pass
                    through a retire queue to a bitmap read-modify-write
                    with forwarding to a following update of the same row.
Timestamp           Two-flop ``bit_sync`` on the Gray bus and the valid
                    flag, then Gray-to-binary and the capture register.
==================  ==========================================================

1.3 Memories
------------

The unit has the fourteen SRAMs below. Each wrapper registers ``ce``,
``we``, ``addr`` and ``wdata`` next to the macro.

====================  ===================  ==========  ==============================
Instance              Macro                Size        Contents
====================  ===================  ==========  ==============================
Tile list 0 to 7      ``fakeram7_64x28``   64 x 28     Tile-list entries
Staging 0 and 1       ``fakeram_256x128``  256 x 128   Bank 0, low and high halves of
                                                       a 256-bit beat
Staging 2 and 3       ``fakeram_256x128``  256 x 128   Bank 1, likewise
Bitmap 0 and 1        ``fakeram_256x128``  256 x 128   Bitmap of pass slot 0 or 1
====================  ===================  ==========  ==============================

The entry format is in *Oilbird-RSV unit interfaces*, section 2, and the
staging slot layout in section 3.4. Staging uses 7 x 33 = 231 of the 256
words of each bank. The bitmap row format is in *Oilbird-RSV interface*,
section 3.7. The kit gives typical-only Liberty for these macros, so a 10%
derate applies to them at every corner and every figure on their paths is
an estimate. The kit has no simulation model of ``fakeram7_64x28``, and the
project keeps its own behavioural models of both macros under ``tb/models``.

1.4 Sizing parameter and throughput
-----------------------------------

The parameter LANES sets the pixels per cycle through the lanes, the CRC and
the compressor. LANES is 4 or 8 (section 8), and the design is built with 4.
The ingress, staging and AXI widths do not change with it. A tile takes
256/LANES cycles in the lanes (32 cycles at eight lanes, 64 at four).

The W channel carries one 256-bit beat a cycle. A tile needs its payload
(2 to 32 beats) and one descriptor beat, so at eight lanes a tile of up to
31 payload beats keeps the lane rate and a fully raw tile takes 33 cycles.

Each pass also costs the bitmap write-out and the fence. The 128 bitmap
beats are read from one single-port macro at two 128-bit rows per beat, so
the read-out takes 256 cycles and holds W for up to 256 cycles. The bitmap
is then cleared in 256 more cycles on the same port, beside the bitmap's and
the fence's writes. The clear does not use W, and the pass slot frees once
both the clear and the fence's response are done. For a pass of P tiles
whose mean W beats per tile (payload and descriptor) is B, the mean cycles
per tile is therefore about the larger of 256/LANES and B + 257/P.

The throughput goal is that tile_cycles x lanes / 256 is at most 1.05 on
the testbench's sustained workload, which includes pass boundaries. The
workload's content and its share of raw blocks are given in *Oilbird-RSV
testplan*. Two examples show the margin at eight lanes. With P = 256 and
every tile raw (B = 33) the ratio is 1.063, which misses the goal because
W is the limit. With a quarter of the tiles raw and the rest near 16 beats
(B about 21) W has slack and the lanes set the rate, so the ratio is close
to 1.0.

A third pass setup waits until the older slot frees, which takes at least
512 cycles (read-out and clear) after the older pass's last tile response,
or until the fence's response where that comes later. The lists (512 entries
in all) keep the lanes busy with the younger pass's tiles in that time.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

===========  ==============  ===============  ==================================
Clock        Period (func)   Period (scan)    Domain
===========  ==============  ===============  ==================================
gpu_clk      943 ps          10 ns            Everything but the timestamp
                                              counter
ref_clk      52.083 ns       10 ns            Timestamp counter, its Gray
             (19.2 MHz)                       register and valid flag
===========  ==============  ===============  ==================================

The only crossing is the 64-bit Gray bus and its valid flag into
``timestamp_capture``. The Gray bus carries a maximum delay of one gpu_clk
period, with its clock latency ignored and its hold check removed. The
reset inputs are asynchronous and carry a bounded maximum delay as well.

Each clock has one buffered H-tree of LVT buffers (BUFx4 to BUFx16f), with
sinks clustered in groups of up to 20 within 40 um. The port registers sit
together in the south band, so the tree's clusters there hold mostly port
registers and the tree balances them against each other and against the
mean of all registers, which is what the sign-off port-skew window
measures. A separate south branch was planned and left out, because the
sign-off port-skew window passed without it (28.7 ps against 47 ps at SS
in run 4). The south port registers themselves spread over 31.7 ps in
run 4, over the 30 ps limit below, so that limit is still open. Input
registers that miss hold with zero external delay get delay cells ahead
of them from hold repair. A sink that lies more than 60 um from its leaf
buffer gets a BUFx4 of its own beside it, to keep its clock-pin slew.

The SRAM clock pins are taken off the tree while it is built, because the
tree builder would put the macros on a subtree of their own far ahead of
the registers. Each SRAM then gets a BUFx4 of its own beside its clock pin,
fed from the ungated tree net that brings the pin within 12 ps of 60 ps
ahead of the registers' mean latency at SS.

The limits on each built tree are listed below. They are nominal SS delays
without derate at the clock pins of the flops, so the SRAM clock pins,
which are early by design, are not counted.

=======================================  ==========
Figure                                   Limit
=======================================  ==========
Skew, gpu_clk and ref_clk                47 ps
Insertion delay, gpu_clk and ref_clk     400 ps
Skew among the south port registers      30 ps
=======================================  ==========

The skew limit is 5% of the gpu_clk period. With the 5% early and late
derates, a path whose two clocks part at the root loses 10% of the
insertion delay, and the insertion limit holds that loss to about 40 ps.
The south port registers, which launch to or capture from a south port,
are held tighter because the port budgets of section 5.3 count from the
mean arrival of the tree.

2.2 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a ``reset_sync`` after two edges. Functional registers use
the synchronizer's output as a synchronous reset, so every one of them maps
to a scan flop. Every ready and valid port is ANDed with that output, which
falls asynchronously, so no port accepts a transfer from the moment its
reset is asserted. What each reset does alone is listed below.

===========  ===================================================================
Reset        Effect when asserted alone
===========  ===================================================================
gpu_rst_n    The unit returns to idle and every pass and tile in flight is
             dropped. The decoder is IDLE and discards packets until the next
             SETUP_SURFACE. After the release both bitmaps are swept to zero in
             256 cycles and ``cmd_ready`` stays low until the sweep ends. The
             timestamp counter keeps running, and fences read 0 until the
             capture first takes the count. The crossbar stop and the AXI port
             must be reset at the same time.
ref_rst_n    The count restarts at zero and the rest of the unit keeps running.
             The reset reaches the counter through two more ref_clk flops, so
             its assertion is timed. The valid flag clears first, and the count
             and Gray register clear only once the registered flag is low. The
             capture holds its last value while the synchronized flag is low.
===========  ===================================================================

The port behaviour in and after each reset is given in *Oilbird-RSV
interface*, section 6.

2.3 Modes
---------

The unit has the two timing modes below.

============  =========  ===========  ==============================================
Mode          scan_en    test_mode    Clocks and ports
============  =========  ===========  ==============================================
func          0          0            gpu_clk 943 ps, ref_clk 52.083 ns, port
                                      budgets of section 5.3
scan_shift    1          1            Both clocks 10 ns, every port 2.0 ns in and
                                      out
============  =========  ===========  ==============================================

In scan_shift, ``test_mode`` passes ``rst_n_in`` straight through the reset
synchronizers.

2.4 Scan
--------

Every functional flop is a scan flop (SDFH, same drive and threshold as the
flop it replaces). The asynchronous-clear flops of the reset synchronizers
are not scanned. There are 16 gpu_clk chains of equal length (within one
flop) and one ref_clk chain, following "Design-for-Testability of The
Floating-Point DSP Processor", section III. The stitching step cuts the
placed design into 16 regions of equal gpu_clk flop count. Each chain is
filled from one region, has one clock and one edge, and is ordered by
location.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and chain 16 is the
ref_clk chain.

No chain may end on the first stage of a ``bit_sync``, because that flop
captures an asynchronous value and would drive ``scan_out`` directly. The
SDFH cell has only a QN output, so every stage inverts. The chain list
written by the flow records the inversions of each chain for the shift
simulation. Spare flops join the chain of their region.

2.5 Clock gating
----------------

Wide register banks are gated through ``clock_gate``, which the flow maps to
the kit's ICG cell. The test enable of every gate is ``scan_en``, so every
gated flop shifts. The flow's own constraints leave ``scan_en`` free rather
than holding it at 1, so that shift paths behind gates are timed and their
hold is repaired. The write tracker's spare flops sit on ungated leaves,
because the B0 error flag must see every response.

3 Floorplan
===========

3.1 Outline and core
--------------------

The outline is a 2:1 rectangle. Its core is sized from the planned cell
area and 52% utilization, counted as cell area over core area less macro
area. The derivation is given below.

===================================  ==============  ================================
Item                                 Value           Source
===================================  ==============  ================================
Cell area after scan                 7,500 um2       Plan estimate
256x128 macro                        16.72 x 84 um   Kit LEF, six instances
64x28 macro                          14.63 x 6 um    Kit LEF, eight instances
Macro area                           9,129 um2       6 x 1,404.5 + 8 x 87.8
Area left for cells                  14,423 um2      7,500 / 0.52
Core area                            23,552 um2      Sum of the two lines above
Core, 2:1                            217 x 108.5 um  Rounded up to 218 x 109 um
Utilization at 218 x 109 um          51.3%           52.3% with 2% spare cells
===================================  ==============  ================================

The trial netlist's area replaced the 7,500 um2 estimate. At LANES = 4
synthesis gives 12,076 um2 of cells, and the flow sizes the core as that
area times 1.12 for scan, over 0.52, plus the macros. The table below gives
the resulting floorplan, as ``flow/floorplan.tcl`` reports it for the
placement of run 2 in the run table.

===================================  ==============  ================================
Item                                 Value           Source
===================================  ==============  ================================
Cell area, synthesis                 12,076 um2      LANES = 4 netlist
Cell area with scan allowance        13,525 um2      x 1.12
Core, 2:1                            265.2 x 132.6   Area over 0.52, plus macros (um)
Die                                  269.5 x 136.9   2.16 um margin on each side (um)
South band below the 256x128 macros  48.5 um         Core height less 84 um
Utilization after placement          52.5%           Taps included
===================================  ==============  ================================

The south band is twice the plan's 22 um, so the regions below are wider
than the plan's and their densities lower than the table shows.

Utilization counts tap cells with the cells. At the floorplan it must be
within one point of the 52% starting figure. At every later stage it must
stay at or below 60%, because no region of section 3.4 may exceed that.

3.2 Macro placement
-------------------

The six 256x128 macros stand upright, flush with the north and east core
edges, as three facing pairs. The two macros of a pair face each other
with their pins across a channel of 14 um, so a pair is 47.4 um wide and
the three pairs take the eastern 142.3 um of the core. From west to east
they are staging bank 0, staging bank 1 and the bitmaps. The macros end
25 um above the south edge.

The eight 64x28 macros stand as a column flush with the west edge in the
north-west corner, 48 um tall, with their pins facing east toward the
decoder and the scheduler. Macros are found by instance pattern in the
netlist, and every macro gets a keep-out halo.

3.3 Pins
--------

The ingress and write-master buses share the south edge. Their order, west
to east, is the crossbar stop's and is transcribed into a committed pin
order file: ``xb_req``, ``xb_rsp`` lane by lane, ``axi_aw``, ``axi_w`` and
``axi_b``. The command, clock, reset and test pins are placed on the west
edge below the tile-list column, beside it rather than behind it. Signal
pins use the layers whose pitch fits their count.

3.4 Regions
-----------

The logic is spread so that no region is much denser than the average. The
table below gives each region, its gross area before halos and the units
planned for it. The cell figures are the unit estimates of section 8 at
0.146 um2 a cell, so they are plan estimates. The trial netlist and placement replace
them, and every region must stay at 60% or less.

=================  ===============  ==========  ==========================================  ======  ======
Region             Extent           Area (um2)  Units                                       Cells   Share
=================  ===============  ==========  ==========================================  ======  ======
South band         218 x 25 um      5,450       Port registers, ingress buffer, resolve     18,000  48%
                                                lanes (each above its own ingress pins),
                                                tile CRC, AW and W output queues, B port,
                                                per-ID counts of the tracker
West region        75.7 x 84 um     5,655       Compressor, command decoder, store          20,200  52%
                   less tile lists              scheduler, tile-list control, timestamp
Staging 0 and 1    2 x 14 x 84 um   2,352       Beat packer, each bank's register slice,    8,500   53%
                                                staging control
Bitmap channel     14 x 84 um       1,176       Retire queue, bitmap read-modify-write,     4,500   56%
                                                write-out, fence record, AXI burst
                                                sequence and ID pool
=================  ===============  ==========  ==========================================  ======  ======

The tile CRC is placed in the south band beside the lanes that feed it.
In the west region it would raise that region to 64%. The south half is
expected to be the most congested part of the block, and congestion is
judged at global route.

3.5 Spare cells
---------------

About 2% of the cell area is spare, and from global placement on, the
share must lie between 1.5% and 2.5%. The placement of run 2 has 264 um2
of spares, or 1.95%. The spares come in mixed
groups of NAND2, NOR2, INV, AOI21, OAI21, XOR2, BUF, TIEHI and TIELO cells
and two scan flops, on a grid across the core that is denser near the
scheduler and the tracker. Logic spares have their inputs tied. Spare flops
sit on the nearest clock leaf, and those near the tracker on ungated
leaves.

4 Power
=======

4.1 Grid
--------

The supply enters from the chip's bump array over the block, whose map
is given in section 4.2. The grid is built from the layers below.

===========  ================================================================
Layers       Use
===========  ================================================================
M1, M2       Standard-cell rails
M5, M6       Straps at 5.4 um pitch, crossing the staging and bitmap
             macros' M4 supply pins
M7           0.544 um straps at 5.4 um pitch, which leave about three
             quarters of the top signal layer's tracks
M8, M9       2.0 um straps at 6.0 um pitch, the densest mesh that the
             layers' 2.0 um width limit and 1.0 um wide-metal spacing allow
Tile lists   Own straps over each list, M5 at 1.08 um, M6 at 1.536 um and
             M7 at 2.7 um pitch, joined to M8
===========  ================================================================

The tile lists draw the highest current per area in the block and stand
in the north-west corner, farthest from the VDD bumps, so they get the
close straps.

4.2 Static IR drop
------------------

The limit is 3% of the supply on each rail (21 mV at the typical corner's
0.70 V), analysed at the power of the sustained workload. The requirement
takes 4 mW for each 256x128 macro and 1 mW for each 64x28. The sign-off
analysis adds the limits' macro power of 1.15 mW to each 256x128 macro's
own Liberty power at the workload (2.98 mW), so it takes 4.1 mW for each.
The 64x28 is not listed there, so the analysis takes its Liberty power
alone, 2.98 mW, which errs on the safe side by about 2 mW a tile list.
The Liberty power of both macros is mostly their clock-pin energy
(1.345 pJ an edge, 2.85 mW at 943 ps). The grid is built to meet
the limit at these figures. The block is one level, so the whole limit is spent
inside it, from the bumps down to the cell pins.

The bump map below is a requirement on the package. Each bump's pad lands
on every M9 strap of its net that it covers, and the analysis feeds the
grid at points every 2 um along each such strap under the pad. Coordinates
count from the block's lower left corner.

=========================  =================================================
Item                       Value
=========================  =================================================
Pitch                      40 um in x and y, for each rail
VDD bump centres           x = 14 + 40 i, y = 14 + 40 j um, 7 columns and
                           4 rows over the die (28 bumps)
VSS bump centres           Offset by (20, 20) um from VDD, 6 columns and 3
                           rows (18 bumps)
Pad diameter               14 um, half the 28.3 um between neighbouring
                           VDD and VSS bumps
Feed points                327 on the VDD straps, 222 on the VSS straps
=========================  =================================================

A VDD column stands over the tile lists (x from 2.2 to 16.8 um) and the
top VDD row lies 3 um below the north edge, so no VDD load is more than
half a pitch from a VDD bump. The planned split of the 21 mV is listed
below with the measured drop of each rail. The command reports the drop
at each instance's supply pins only, so the split between the layers is
a budget and not a measurement.

=================================  ==========
Part of the path                   Budget
=================================  ==========
Bump to M8 and M9 mesh             3 mV
M7 to M5 straps and vias           7 mV
M4 to M1 vias and rails            11 mV
=================================  ==========

The drops measured by the sign-off command on run 13 are given below.

======  ================  ==========================================
Rail    Worst drop        Where
======  ================  ==========================================
VDD     5.8 mV (0.82%)    ``sram_clock_buffer_13_repeater_2``, a
                          bitmap SRAM clock tap buffer, at (201.4,
                          108.3) um
VSS     15.3 mV (2.18%)   ``g_list[0]``, the northernmost list, 25 um
                          west and 17 um north of the nearest VSS
                          bump
======  ================  ==========================================

5 Timing budgets
================

5.1 Register to register
------------------------

At SS a scan flop's clock-to-output is 60 to 85 ps and its setup up to
45 ps. The derivation of the logic budget is given below, with the 5%
late derate applied to the launch path.

====================================  ==========
Item                                  Value
====================================  ==========
Clock period                          943 ps
Setup uncertainty                     28 ps
Capture setup                         45 ps
Clock-to-output, derated              63 to 89 ps
Logic and wire, derated by 5%         744 to 769 ps
====================================  ==========

The design is planned with about 750 ps of logic and wire a cycle. The
per-ID count update (64-to-1 select, decrement, zero test and write) and
the CRC state feedback must each close within one cycle. SLVT cells are at
most 32% of all cells.

5.2 SRAM paths
--------------

An SRAM read takes 218 ps, or 240 ps with the 10% derate, and the macro's
inputs need 55 ps of setup and hold. The macro clock is tapped about 60 ps
early. The two budgets are listed below.

==========================================  =========  =============================
Path                                        Budget     Derivation
==========================================  =========  =============================
Wrapper register to macro input             715 ps     943 - 60 - 28 - 55 - 85
Macro output to register, logic and wire    657 ps     (943 + 60 - 240 - 45 - 28)
                                                       / 1.05
==========================================  =========  =============================

The early tap also covers the macro's input hold without delay buffers.
Read data are registered before any wide logic.

5.3 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The minimum
external delay is zero on every port. Each receiving interface registers its
inputs at the pin, and each sending interface drives its pins from
registers. The budgets left inside the block are listed below.

=============  ============  ===================  ====================
Ports          External      Pin to register D    Register to pin
               delay         (derated)            (derated)
=============  ============  ===================  ====================
``xb_*``       380 ps        490 ps (467 ps)      450 ps (429 ps)
``axi_*``      420 ps        450 ps (429 ps)      410 ps (390 ps)
``cmd_*``      470 ps        400 ps (381 ps)      360 ps (343 ps)
Other ports    470 ps        400 ps (381 ps)      360 ps (343 ps)
=============  ============  ===================  ====================

An input register may have one delay cell ahead of it for hold at FF. The
AND of each ready and valid output with the reset synchronizer's output is
part of the output path.

5.4 Ready to queue advance
--------------------------

The sending interfaces (``xb_req``, ``axi_aw``, ``axi_w``) learn of a
transfer only through their ready input, so the ready pin drives the
output queue's advance directly and nothing else is in that path. The
budget from pin to the enables of the head registers is about 400 ps. For
``axi_wready`` it includes the fan-out to the 257 data and last flops of the
W head, and it leaves about 30 ps of the derated 429 ps for the select.

6 Stepping B0
=============

Stepping B0 changes metal and via layers only, and both of its changes
await the approval of the fabric team and a customer. Change 1 is a
stricter issue rule and change 2 a write error flag in the fence record.
Each change stays within 30 gates taken from spare and tie cells. It is
an RTL patch and a script on the A0 routed database, is proved equivalent
to the patched RTL and signs off at the A0 targets. The A0 design keeps
the hooks listed below.

===========================================  ==================  ===============
Hook                                         Unit                Used by
===========================================  ==================  ===============
Free-slot compare on ``staging_free``        store_scheduler     Change 1
Older-slot bit                               command_decoder     Change 1
Per-slot surface ID and open state           command_decoder     Change 1
Per-slot issue enable register               command_decoder     Change 1
``axi_bresp`` port register, kept            axi_write_master    Change 2
Response slot register, kept                 write_tracker       Change 2
Spare flops on ungated leaves                write_tracker       Change 2
===========================================  ==================  ===============

Everything not named in this section behaves as in A0.

6.1 Issue rule (change 1)
-------------------------

Change 1 is needed because the crossbar's next stepping doubles its burst
and the driver drops a barrier. A tile read needs two free staging slots
instead of one, and still reserves one. At most 13 of the 14 slots are
then held at a time, each from the cycle in which its tile's request
enters the ``xb_req`` output queue until its descriptor beat has been
read for W. If B responses are withheld until all 64 AXI IDs are held, no
further tile can start its writes. With ``axi_wready`` at 1 and every
requested tile returned by the crossbar, requests then stop once 13
tiles without an AW request have been requested (14 in A0).

The younger open pass is held while the older open pass has the same
surface ID and the older pass's fence has not been acknowledged. While it
is held, the issue enable register of its slot is 0, so the cores whose
head is one of its tiles make no request. Enables gate each core's request
before the round-robin, so the older pass's tiles and every end marker
leave as in A0, and a held core never blocks another. Only the older slot
holds the younger, so the older pass is never held (*Oilbird-RSV design
review*, case R5). The condition is evaluated in every cycle, whatever the
order of the younger pass's packets against the older pass's completion.
Surface IDs are compared as the 4-bit field of SETUP_SURFACE, and the
surface base plays no part.

The release is timed from the older fence's B response. The table below
counts rising edges of ``gpu_clk`` from edge 0, at which that response is
taken (``axi_bvalid`` and ``axi_bready`` both 1).

======  ==================================================================
Edge    Event
======  ==================================================================
0       Response taken into the B port register
1       Pass-end sequence steps on that response to the wait for the
        clear, so the fence counts as acknowledged and the hold
        condition is false
2       Issue enable register of the younger slot set
3       First tile of the younger pass enters the ``xb_req`` output
        queue, so ``xb_req_valid`` may rise after this edge
4       Earliest handshake of that request
======  ==================================================================

The testbench can therefore rely on two rules. For two passes sent one
after the other with the same surface ID, no tile of the later pass is
taken on ``xb_req`` before edge 4. From edge 2 the later pass is no
longer held, so one of its tiles that waits at the head of its list, with
no end marker at any list head and ``xb_req_ready`` at 1, is taken at
edge 4. At such a pass boundary the lanes therefore stay idle for at
least the 256-cycle bitmap read-out, plus the response and crossbar
latencies.

6.2 Write error flag (change 2)
-------------------------------

Flags bit 0 of the fence record (bit 160 of the beat) is 1 when any B
response to a payload, descriptor or bitmap write of the pass has
``axi_bresp[1]`` at 1, that is SLVERR or DECERR. OKAY and EXOKAY leave it
0, and the other flag bits stay 0. A response belongs to the pass that
holds its ID, which is the tile's pass for a tile's writes and the pass
being completed for the bitmap and fence writes. The cases are listed
below.

===============================================  ==============================
Case                                             Effect on the flag
===============================================  ==============================
Error response to a payload, descriptor or       Set for that pass
bitmap write
Error response to a write of the other open      None on this pass
pass
Error response to the fence write                None, the record has left
                                                 and the flag is not carried
                                                 to the next pass in the slot
Error response on an ID with no outstanding      Undefined, must not be sent
burst
gpu_clk reset                                    Both flags cleared
ref_clk reset                                    None
===============================================  ==============================

The flag is held per pass slot. It is clear while its slot is free, so
every pass starts with it clear. A response taken at edge n is in the flag
from edge n + 2. Counting the handshake of the pass's last bitmap
response as edge 0, the record takes the flag at edge 4 at the earliest,
and every other write of the pass has had its response before edge 0
(*Oilbird-RSV interface*, section 5.1), so every response of the pass
counts. A response on an ID with no outstanding burst acts on the counts as
in A0, and its slot is read from a table that only the ID's owner keeps
valid, so with SLVERR or DECERR it may set either slot's flag.

6.3 Changed logic
-----------------

The patch changes the logic below. Nothing else in the netlist changes,
and no register is renamed.

=========================  ================  ======  ===============================================
Item                       Unit              Change  B0 function
=========================  ================  ======  ===============================================
Free-slot compare          store_scheduler   1       ``staging_free`` at least 2
``issue_enable[1:0]``      command_decoder   1       A0 register. Set while its slot's setup is
                                                     complete and the slot is not held
Hold condition             command_decoder   1       Other slot older and staying open, same
                                                     surface ID, fence not acknowledged
``fence_done``             write_tracker     1       Pass-end sequence waiting for the clear after
                                                     the fence response (a decode of the pass
                                                     state)
``response_code[1]``       axi_write_master  2       A0 port register of ``axi_bresp[1]``, now read
``response_slot``          write_tracker     2       A0 register, slot of the ID's owner one cycle
                                                     after the response
``response_error_valid``   write_tracker     2       Spare flop, error response in the previous
                                                     cycle, aligned with ``response_slot``
``slot_error[1:0]``        write_tracker     2       Spare flops, the flag of each pass slot
=========================  ================  ======  ===============================================

The gate counts below come from the flow's synthesis script. The new
logic of each change was run through it alone, with the A0 signals that
it reads as inputs, and the two steppings were run whole. The reset and
open-slot gating of the new registers is counted, and no A0 gate is
taken as reused.

==============================  ===============  ===============
Run                             A0               B0
==============================  ===============  ===============
Change 1 alone                                   24 cells
Change 2 alone                                   12 cells and 3
                                                 flops
Whole design, flat              93,686 cells     93,588 cells
Write tracker flops             2,404            2,407
==============================  ===============  ===============

Both changes are within the 30-gate budget. The whole-design figures say
nothing about the size of the changes. The same RTL gives the same
netlist on every run, but any change to the design moves the mapper's
result, and the compressor, whose RTL is the same in both steppings,
came out 549 cells smaller in B0.

The patch is ``eco/b0_rtl.patch``. ``make b0-tree`` copies the RTL, the
testbench, the reference model, the test cases, the constraints and
``design.json`` to ``b0/tree`` in the build folder and applies the patch
there without fuzz, with the B0 testbench patch ``eco/b0_tests.patch``
when it exists, so that A0 keeps building from ``rtl/``. The copy is
made again whenever the content of one of its inputs changes.
``make b0-function`` runs the function checks of
``signoff/oilbird_rsv_b0.toml`` (lock, design, bench, coverage and
mutants) on that copy, and CI runs the same checks as ``ci-function-b0``.

7 Interface decisions
=====================

The decisions below are fixed in *Oilbird-RSV interface* and bind every
unit and the testbench.

=========  ============================================================
Section    Decision
=========  ============================================================
2          Every packet carries an opcode in bits 63 to 60, and
           reserved opcodes are discarded like NOP.
2          Bases are aligned (surface 1 KB, descriptor and fence 32
           bytes, bitmap 4 KB) by forcing the low bits to zero, so no
           burst crosses a 4 KB boundary.
2.1        A pass is sent as one setup, its tiles and one PASS_END, and
           the next setup follows that PASS_END.
2.1        The decoder discards packets that its state does not expect,
           so after a gpu_clk reset leftovers of the dropped pass are
           discarded until the next SETUP_SURFACE.
2.2        Once a PASS_END leaves both slots taken, ``cmd_ready`` is 0
           until the older slot frees, so no third setup or later
           packet is accepted before then.
3.6        The descriptor holds the codes, the CRC and the length in
           one beat, so a raw tile needs 33 W beats.
3.8        The fence record is 32 bytes, with a flags word whose bit 0
           is the B0 error flag.
4          A tile's writes share one ID, and a pass's bitmap and fence
           writes share another.
5          Fences are written in pass order, each after every write of
           its pass.
=========  ============================================================

8 Cell count and LANES
======================

LANES is set after the first synthesis to the value, from 4 and 8, whose
cell count is nearest 50,000. The datapath accepts only these two values,
because a beat of eight pixels must split into whole lane groups. The
first synthesis of the full RTL (``flow/synth.tcl``, LVT flops, LVT and
SLVT logic, ASAP7 SS) gave 101,560 cells at LANES = 8 and 93,629 at
LANES = 4 after flattening. Both are far above the estimate, and LANES = 4
is the nearer, so the design is built with four lanes. A tile then takes
64 cycles through the lanes, and the throughput goal (tile cycles times
lanes over 256) is unchanged.

The table below lists the cells per unit at LANES = 4, counted before
flattening by ``scripts/cell_count.py`` on the synthesis of the RTL at the
commit that set LANES to 4, beside the plan's estimates at eight lanes.

==================  =========================  ==========  ===========  =======
Unit                Module                     Estimate    Synthesis    Flops
==================  =========================  ==========  ===========  =======
Command decoder     ``command_decoder``        2,000       1,853        564
Tile lists          ``tile_list`` (x8)         2,000       9,058        1,448
Store scheduler     ``store_scheduler``        2,500       2,124        333
Ingress buffer      ``ingress_buffer``         6,000       9,633        4,123
Resolve lanes       ``resolve_lane`` (x4)      4,500       4,748        128
Tile CRC            ``tile_crc``               4,500       2,510        99
Compressor          ``block_compressor``       13,000      9,289        1,138
Beat packer         ``beat_packer``            6,000       15,321       1,529
Staging buffer      ``staging_buffer``         2,500       13,111       4,077
AXI write master    ``axi_write_master``       3,000       10,808       1,769
Write tracker       ``write_tracker``          4,500       15,427       2,403
Timestamp           ``timestamp_counter``,     700         1,794        324
                    ``timestamp_capture``
Total                                          51,200      95,701       17,939
==================  =========================  ==========  ===========  =======

Of the 95,701 cells, 5,780 are buffers and ties and about 14,000 are the
inverters that follow each flip-flop, because the kit's flip-flops without
scan have only an inverted output. The largest overruns against the plan
are the staging write queue and read-return registers, the ingress skid
(three entries of 1,024 bits), the beat packer's two-stage rotate and the
tracker's per-ID table. The count stays within the specification's limit
of 100,000 cells, so no unit was cut back for size.

9 Reference model
=================

The reference model (``model/oilbird_model.py``) computes every format of
*Oilbird-RSV interface* bit for bit: resolve, CRC, block codes, payload,
descriptor, write addresses and bursts, bitmap beats, fence record and the
command packets. It also models the decoder states and the writes of a
pass with their ordering rules. Its tests run with ``make refmodel-test``.
``make cases`` regenerates the testbench cases in ``tests/cases``, which
are committed with the generator.

10 Hand-off views
=================

``make handoff`` builds the views that chip integration receives for each
stepping. A0's views are written into ``build/oilbird_rsv/handoff`` and
B0's into ``build/oilbird_rsv_b0/handoff``, each from a copy of its
stepping's final database in the same folder. Each view is read back in a
fresh session by the same target, which fails on a file that is missing,
empty or unreadable, or whose pins differ from the abstract's.

The hand-off files of each stepping are listed below.

================================  ===========================================  ==================
File                              Content                                      Corner
================================  ===========================================  ==================
``oilbird_rsv.odb``               Final database                               All
``oilbird_rsv.gds``               Layout, a copy of the final GDS              All
``oilbird_rsv.lef``               Abstract with pins and obstructions          All
``oilbird_rsv_ss.lib``            Timing model, functional mode                SS, 0.63 V, 100 C
``oilbird_rsv_ff.lib``            Timing model, functional mode                FF, 0.77 V, 0 C
``oilbird_rsv.v``                 Netlist without taps, fill and decap         All
``oilbird_rsv.spef``              Extracted parasitics of the netlist          SS and FF
``oilbird_rsv_func_*.sdc``        Functional constraints, one per corner       SS, TT and FF
``oilbird_rsv_scan_shift_*.sdc``  Scan shift constraints, one per corner       SS, TT and FF
================================  ===========================================  ==================

The abstract obstructs the whole block on M1 to M7. Above M7 the block
holds only its supply grid. The M9 straps are the VDD and VSS pins, and the
M8 straps are obstructions as drawn, so the top can route between them.
The abstract's check allows M8 an obstructed share of twice the strap
width over the strap pitch (66.7%), since each pitch holds a VDD and a VSS
strap.

Each timing model is written in a session that loads its corner alone,
because with both corners loaded the fast model takes the slow
clock-to-output. The models are built from the functional constraints
without ``set_driving_cell``, ``set_load`` and the derates, so no input
arc holds a driver's delay and no output arc a load that the top adds
again. They carry no derate, so the top's derates apply to them as to any
cell, and the SRAMs' extra 5% inside the block is not covered. The
writer keeps one clock-to-output arc an edge, the late one, so hold on
paths from the block's outputs is timed on the netlist and SPEF. A model
is handed over only where its setup, hold and late clock-to-output at
every crossbar, AXI and command port agree with the block's own timing
within 2.0 ps. ``scan_en`` and
``test_mode`` are held low, so scan shift is timed on the netlist and SPEF
with its own constraints. VDD and VSS appear in the models as inputs
without arcs. The GDS holds the SRAM macros as empty cells, because the kit
gives them as abstracts only.

The port budgets in ``constraints/`` count from the register nearest each
clock's mean arrival, which the sign-off helper picks anew in every session
and differently at each corner. Each hand-off constraint file therefore
holds one mode at one corner, with the register that sign-off picked there
written in by name, and sources no file. ``make handoff`` times the SS and
FF files against their sources with sign-off's parasitics and fails on any
difference, as the Oilbird-RSV integration notes describe in section 11.
