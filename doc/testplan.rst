.. ======================================================================
.. testplan.rst
.. Top-level testbench runs, checks and workload
.. ======================================================================

=========================
Oilbird-RSV testplan
=========================

1 Bench
=======

The testbench ``oilbird_rsv_tb`` drives every port of ``oilbird_rsv`` from
models of the GPU front end, the crossbar stop and the memory system, and
checks everything the unit writes against its own computation from the
samples it sent. It is written from *Oilbird-RSV interface* alone and never
looks inside the design, which stands once as instance ``dut`` with its
default parameters. Verilator builds it with ``--binary --timing``, and each
run is selected by plusargs and started from the project root with
``+period_ns`` for gpu_clk. ref_clk runs at 52.083 ns with an offset, so
that its edges move across gpu_clk.

The bench modules are listed below, one module per file under ``tb/``.

======================  =========================================================
Module                  Function
======================  =========================================================
``oilbird_rsv_tb``      Clocks, resets, pass building, runs, watchdog, figures
``oilbird_tb_pkg``      Run settings, model queues, random generator, tile
                        data, and the reference resolve, CRC, codes and decoder
``command_driver``      Sends queued packets, with random gaps, and asserts the
                        packet order of the interface, section 2.1
``crossbar_model``      Answers requests in order with 32 beats of sample data,
                        random latency, valid gaps and ``xb_req_ready``
``axi_write_slave``     Random ``awready`` and ``wready`` with long W stalls,
                        B after a random delay, out of order across IDs and in
                        order within one, and a sparse memory
``scoreboard``          Follows the command link, the lists, the crossbar and
                        AXI at the pins and checks every write
``protocol_checker``    Handshake stability, reset quiet and AXI address rules
======================  =========================================================

Sample data are derived from the pass's surface base, the core, the tile
position, the run seed and a content class. Each block and channel is
built with a chosen field width, and the four samples of a pixel are
spread so that their rounded mean is the intended value and every rounding
case occurs. The scoreboard does not use these targets. It resolves the
beats that crossed the ingress port and codes them itself.

Each model draws from its own generator seeded by ``+seed``, so a run
repeats on RTL and on netlists whatever ``$urandom`` does. The plusarg
``+trace`` prints every request, completed ingress tile and AW with the
tile it belongs to. No output is
judged until the first reset has been asserted for eight gpu_clk edges,
because gate-level runs start from random state.

The run ``passes`` also starts the RTL from random state: its plusargs
``+verilator+rand+reset+2 +verilator+seed+1`` make Verilator give every
variable that has no initial value, in the design and in the bench, a
value drawn from seed 1 instead of 0. A register that the reset leaves
alone then starts as it may in silicon. In ``make bench`` and in
sign-off's bench and coverage checks the other runs start from zeros.
Sign-off's mutants check puts ``+verilator+rand+reset+1`` (all ones)
before a run's plusargs, so it too starts ``passes`` from seed 1 and the
other runs from all ones. Its gate-level check puts its own start (three
random seeds and all ones) after them, so that start holds for every run.

2 Checks
========

The scoreboard rebuilds the decoder state, the pass slots and the per-core
lists from the accepted packets, and checks every transfer as it happens.
The checks are listed below. A failed check prints ``BENCH CHECK`` with the
case and stops the run with ``$error``.

=================================  ===============================================================
Check                              Rule
=================================  ===============================================================
List order                         Each request names the next tile of that core's list
Older pass first (R5)              No tile of the younger pass is requested while a tile of
                                   the older pass has waited at a list head for more than 16
                                   cycles
Tile data                          Descriptor codes, CRC, length and zero bits, the payload
                                   decoded with the written codes against the resolved pixels,
                                   and every payload bit with the padding, against the bench's
                                   own zlib CRC-32 and block codes
Tile writes                        First payload burst, second burst when the payload exceeds
                                   16 beats, then the descriptor, at the addresses and lengths
                                   of the interface, section 4, all on one ID
ID use                             No ID is taken by a tile or a pass write-out while another
                                   holds it, from its first AW to its last response
Completion (R2)                    A pass's first bitmap AW follows its PASS_END and the last
                                   response of every one of its tiles
Bitmap (R2)                        Eight 16-beat bursts holding exactly the tiles of the pass,
                                   checked on the bus and again in memory at the end of the run
Fence record (R6)                  Value, surface ID, flags 0 and zero bytes, on the bitmap's ID,
                                   after the bitmap's eight responses
Fence timestamp (R8)               A count the counter held in the window of the interface,
                                   section 6.2, or the value held across a ref_clk reset, and
                                   monotonic within a ref_clk epoch
Pass order (R10)                   Bitmaps and fences in pass order, fences acknowledged in order
Fence latency                      The fence's AW and its W beat each within 6 cycles of the
                                   bitmap's last response handshake. The AW is timed when
                                   ``axi_awready`` stayed 1 and no other AW passed in between.
                                   The W beat is timed when ``axi_awready`` and ``axi_wready``
                                   stayed 1 and no other W beat passed in between
Held slots                         No packet is accepted after the younger pass's PASS_END
                                   until the older pass's fence is acknowledged
Zero-count response (R16)          A response injected on an ID with nothing outstanding is
                                   taken and changes no count
Handshake stability (R1)           ``xb_req``, AW and W hold their payload while valid and not
                                   ready, and so do the bench's own channels
AXI address                        32-byte aligned, at most 16 beats, no 4 KB crossing, fixed
                                   size, burst, cache, prot, qos and strobes
wlast                              Set on the last beat of each burst and on no other
Reset quiet (R21)                  ``cmd_ready``, ``xb_rsp_ready``, ``axi_bready``,
                                   ``xb_req_valid``, ``axi_awvalid`` and ``axi_wvalid`` are 0
                                   50 ps after ``gpu_rst_n`` falls and at every edge of the reset
Sweep window (R7)                  ``cmd_ready`` rises between 256 and 272 cycles after
                                   ``gpu_rst_n`` rises, with a command on offer
Watchdog                           A transfer at least every 20,000 cycles while work is open,
                                   and a cycle limit per run
End of run                         Every pass fenced, every list empty, every burst paired and
                                   every ID free
Unit lockstep (``rtl-lockstep``)   The synthesized gates of all eight ``tile_list`` instances and
                                   of ``axi_write_master`` match their RTL at every output and
                                   flip-flop each cycle, under random inputs and resets
=================================  ===============================================================

The bench counts the ref_clk edges at which ``ref_rst_n`` is high since it
was last low, and derives the counter's value from that count as the
interface, section 6.2, gives. The four gpu_clk cycles that the capture may
lag are allowed as one ref_clk edge at the start of the window. A value
held across a ref_clk reset may include the two counts that the counter
makes after ``ref_rst_n`` falls, and is accepted until eight edges after
the release.

3 Runs
======

The bench has the ten runs listed below.

============================  ==================================================  ================
Run                           Drives                                              Review cases
============================  ==================================================  ================
``+test=workload``            Four passes of 256, 320, 192 and 256 tiles over     R3, R12
                              all cores, sent back to back, every ready high
``+test=backpressure``        Five passes of 10 to 40 tiles, one with a random    R1, R20
``+seed=1`` and ``+seed=2``   core mask. Random gaps and readies on every
                              valid/ready interface, NOPs and reserved opcodes,
                              random ignored bits and misaligned bases, setup
                              packets in random order
``+test=raw_stall``           96 raw tiles with every ready high, then 64 raw     R1, R3, R4
                              tiles with ``wready`` at 85% and stalls of up to
                              80 cycles
``+test=gpu_reset``           Reset while ``cmd_valid`` and ``cmd_ready`` are 1,  R7, R18, R21
                              with the rest of the pass sent after it. Reset
                              in mid-traffic with the next setup on offer
                              through the sweep. Reset during a setup
``+test=ref_reset``           Twelve passes of 12 tiles. ``ref_rst_n`` for four   R8, R19
                              ref_clk cycles across a bitmap write-out, then
                              asserted 100 ps before a ref_clk edge, then a
                              20 ns pulse between two edges
``+test=responses``           64 injected responses at idle and 16 inside an      R6 (A0), R16
                              open pass. Every response held until all 64 IDs
                              are in use and staging is full, then released one
                              ID at a time. 20% SLVERR and DECERR. AW stalls of
                              up to 40 cycles with a due response sent in the
                              cycle the stalled AW on its ID is taken
``+test=passes``              From random state (section 1). A pass without       R2, R5 (A0), R10
``+verilator+rand+reset+2``   core 3, then one with it, an empty pass and a
``+verilator+seed+1``         one-core pass behind a held third setup. Two
                              passes whose last two tiles share row 0 and
                              retire on back-to-back responses, then two
                              passes that reuse the slots
``+test=pass_end``            Two pairs of passes of flat tiles with every
                              response held at first. The older pass completes
                              while ``axi_awready`` is held low behind a younger
                              tile's AW, then while the younger pass holds all
                              64 IDs and the older pass's bursts are answered
                              one at a time
``+test=bank_conflict``       Six rounds of 40 raw tiles held behind ``wready``   R3
                              until staging is full, then drained with short
                              W stalls, so the reader holds the packer's bank
                              while tiles end
============================  ==================================================  ================

Each run also checks that its case occurred. The run ``responses`` requires
64 IDs in use, at least 14 tiles between request and last write, all 80
injected responses taken and at least one AW issue and response on one ID in
one cycle. The run ``passes`` requires a held third setup and two
back-to-back retirements in one bitmap row. The run ``pass_end`` requires,
before each release, every tile of the older pass retired and its bitmap not
yet started, with an AW waiting at the pin in the first case and all 64 IDs
in use in the second. The run ``bank_conflict`` requires the ingress to be
held through at least 8 W beats in a row. The run ``ref_reset`` requires a
fence formed during a ref_clk reset. The run ``raw_stall`` requires at most
1.05 x max(33, 256/LANES) cycles a raw tile with ready high, which a master
that loses a cycle per W beat (R1) or a packer that wins bank conflicts (R3)
misses.

The bitmap check of the run ``passes`` also covers the bitmap clear after
power-up. The empty third pass reads out the slot of the first pass
after the first clear since power-up, so a clear that starts from a
row other than 0 leaves bits of the first pass in rows below its start,
and the read-out shows them. With the reset of the clear's row counter
removed from ``write_tracker``, the run fails at beat 0 (rows 0 and 1)
of the empty pass's bitmap with Verilator seeds 1 to 12. Every run passes
with that fault from zeros, where the counter starts at 0, and from all
ones, where the clear runs before the reset has acted and the counter
wraps to 0.

Review case R9 is a placement case and is covered by the floorplan check,
not by the bench. The B0 cases of R5 and R6 are in section 7. Scan
shift and the four-state check after reset are separate scripts.

4 Sustained workload
====================

The workload sends four passes of 256, 320, 192 and 256 tiles (1,024 in all)
over the eight cores, each pass sent right after the previous PASS_END, so
that three pass boundaries, with their bitmap write-outs and held third
setups, fall inside the measurement. With seed 1 the passes have surface IDs
12, 0, 9 and 0, so no two consecutive passes share one and stepping B0 holds
no pass at those boundaries. Every ready is high, the crossbar answers 8
cycles after a request with no gaps, and B responses come 4 to 24 cycles
after a burst.

The content mix by tile is given below. Field widths are drawn per block
and channel.

==========  =====  ========================================  ================
Class       Share  Fields                                    Payload beats
==========  =====  ========================================  ================
Flat        20%    Every field of width 0                    2
Smooth      45%    Widths 1 to 6                             6 to 26
Mixed       25%    Widths 0 to 8, raw for 7 and 8            2 to 32
Raw         10%    Widths 7 and 8, every field raw           32
==========  =====  ========================================  ================

About 15.5% of the block fields are raw by this mix, and the run prints the
exact share, which is 10,388 of 65,536 fields (15.9%) with seed 1. The figure ``tile_cycles`` is the mean spacing of
the tiles' last W beats from the 17th tile to the last. It is printed with
``FIGURE lanes`` from the bench's own constant.

The target ``bench-lanes8`` of ``tb/bench.mk`` rebuilds the bench with
``-GLANES=8`` and makes every run. That build passes LANES to the design,
which the sign-off bench never does.

5 Results
=========

The runs below were made with ``make bench`` (LANES = 4, the design's
value) at the commit that starts the run ``passes`` from random state.
Times are wall-clock seconds for one run on the project machine.

================================  ======  ======  ========================================
Run                               Result  Time    Figures and notes
================================  ======  ======  ========================================
``+test=workload``                Pass    0.82 s  tile_cycles 64.02, ratio 1.000
``+test=backpressure +seed=1``    Pass    0.13 s
``+test=backpressure +seed=2``    Pass    0.10 s
``+test=raw_stall``               Pass    0.15 s  raw_tile_cycles 64.00
``+test=gpu_reset``               Pass    0.14 s  cmd_ready rises 259 cycles after reset
``+test=ref_reset``               Pass    0.13 s  Three fences carry a held count
``+test=responses``               Pass    0.17 s  64 IDs, 6 same-cycle issue and response
``+test=passes``                  Pass    0.20 s  Two back-to-back retirements in row 0
``+verilator+rand+reset+2``
``+verilator+seed+1``
``+test=pass_end``                Pass    0.11 s  Both pass-end waits reached
``+test=bank_conflict``           Pass    0.25 s  Ingress held through 30 W beats in a row
================================  ======  ======  ========================================

``make bench-lanes8`` builds the same bench with LANES = 8 and passes all
ten runs, with tile_cycles 32.29 (ratio 1.009) and raw_tile_cycles 33.99
against a bound of 34.65. Workload seeds 1 to 6 pass at both sizes.

Before the commit "Return ingress credits when a pair reaches the write
queue" the workload failed at LANES = 8 at the first pass
boundary. The ingress returned a beat's write credit a fixed number of
cycles after the beat left, which is early when the ingress stalls between
the two beats of a block, so the staging write queue took a thirteenth
entry and overwrote a waiting payload beat. The bench saw it as a stale
payload beat and, four tiles later, as a tile issued with the previous
tile's length.

6 Coverage
==========

Sign-off measures line and branch coverage of the RTL with Verilator over
all runs together, and requires 90% of each. The figures below come from
``signoff run`` with the groups lock, design, bench and coverage.

==================  ======================  ========================
Measure             Eight runs              Nine runs, one exclusion
==================  ======================  ========================
Lines               987 of 987 (100%)       990 of 990 (100%)
Branches            441 of 444 (99.3%)      446 of 446 (100%)
==================  ======================  ========================

The eight runs never took two arms of the tracker's pass-end sequence. In
the first, the pass end finds every ID held and waits in state
``PASS_TAKE_ID``. In the second, the bitmap job waits in state
``PASS_BITMAP`` because the master's address side is busy with a tile whose
AW is stalled. The run ``pass_end`` takes both.

One branch is excluded in the sign-off configuration, with its reason. It is
the ``test_mode`` arm of ``reset_sync``, since ``test_mode`` must be 0 in
the functional mode and only the scan shift simulation drives it. Sign-off
also leaves out 11 points in constant functions. Seven are in the CRC's
update matrix. The other four are the case arms of ``rotate_coarse`` in
``beat_packer``, which Verilator reports with no hits although the function
is called with every amount, so that rotation is checked only through the
tile data.

7 Stepping B0
=============

The B0 bench is the bench above with the testbench patch of stepping B0,
which ``make b0-tree`` applies to its copy of the sources after the RTL
patch, so the A0 bench under ``tb/`` stays as it is. The patch follows
*Oilbird-RSV specification*, section 6, and never looks inside the
design. It also carries the B0 functions of the reference model and their
tests, and the patched issue rule of the message model, in which the hold
ends with the older fence's response rather than when the older slot
frees, with an invariant of the hold that faults 12 to 14 break.

7.1 Checks
----------

The checks that the patch adds or changes are listed below. Every other
check of section 2 applies unchanged.

=====================  ===================================================================
Check                  Rule
=====================  ===================================================================
Fence record (R6)      Flags bit 0 is 1 exactly when a response to a payload, descriptor
                       or bitmap write of the pass had ``axi_bresp[1]`` at 1, as the
                       scoreboard saw it at the pins. The fence's own response counts for
                       nothing
Surface hold (R5)      No tile of the younger pass is requested while the older open pass
                       has the same surface ID and its fence response has not been taken
Release edge           Counting edges from the one at which the older fence's response is
                       taken, the younger pass's first request comes at edge 4 or later,
                       and exactly at edge 4 when one of its tiles waits at a list head,
                       no list head is an end marker and ``xb_req_ready`` is 1
Staging limit          In the run ``responses``, at least 13 tiles between request and
                       last write (14 in A0)
=====================  ===================================================================

7.2 Runs
--------

The patch adds the two runs below to the ten of section 3, which is the
most that sign-off allows a bench. The sustained workload is the run
``workload`` of section 4, unchanged.

=====================  =====================================================  ============
Run                    Drives                                                 Review cases
=====================  =====================================================  ============
``+test=issue_rule``   20 raw tiles with ``wready`` held low, then the 33 W   R5 (B0)
                       beats of one tile. Two passes on one surface, the
                       older on core 0 alone and the younger on every core,
                       so that cores 1 to 7 start with the older pass's end
                       marker. The same with the older pass on every core
                       and random ignored bits in SETUP_SURFACE. Both pairs
                       again on two surfaces
``+test=error_flag``   One-tile passes with SLVERR on the payload, DECERR on  R6 (B0)
                       the last bitmap burst, EXOKAY on payload, descriptor
                       and bitmap, and SLVERR on the fence, each followed by
                       a clean pass. DECERR and then a ref_clk reset before
                       the fence. Five passes of 30 tiles on alternating
                       surfaces with SLVERR on a payload write of the
                       younger pass, DECERR on a bitmap burst of the older
                       and DECERR on a descriptor write. A gpu_clk reset
                       with the flag set in both slots, then a clean pass
                       in each
=====================  =====================================================  ============

Each run also checks that its cases occurred. The run ``issue_rule``
requires exactly 13 reads with W held and 14 after one tile has left, the
tile written by those 33 beats, a younger tile waiting at each release on
one surface with the release timed exactly, an older tile requested while
a younger one waited at a list head, and younger requests before the
older fence on two surfaces. The run ``error_flag`` requires the expected
flags of every pass it names, all ten chosen responses sent, an error
response to each slot's pass while the other slot was open, and both
flags set when ``gpu_rst_n`` falls (each response taken at least two
edges before the reset's first edge).

7.3 Results
-----------

The runs below were made by ``signoff run`` with the groups lock, design,
bench, coverage and mutants on the copy that ``make b0-tree`` builds
(LANES = 4). All twelve runs passed. They passed again, with the coverage
and mutant figures below, at the commit that starts the run ``passes``
from random state.

================================  ======  ==========================================
Run                               Result  Figures and notes
================================  ======  ==========================================
``+test=workload``                Pass    tile_cycles 64.02, tile_rate 1.0003, no
                                          pass held on its surface
``+test=backpressure +seed=1``    Pass
``+test=backpressure +seed=2``    Pass
``+test=raw_stall``               Pass    raw_tile_cycles 64.00
``+test=gpu_reset``               Pass
``+test=ref_reset``               Pass    Passes 2 and 3 share surface 15, so
                                          pass 3 is held
``+test=responses``               Pass    Random SLVERR and DECERR set the flags
``+test=passes``                  Pass
``+verilator+rand+reset+2``
``+verilator+seed+1``
``+test=pass_end``                Pass
``+test=bank_conflict``           Pass
``+test=issue_rule``              Pass    13 reads, then 14. First held request at
                                          edge 4 in both pairs on one surface. 18
                                          and 17 younger requests before the older
                                          fence on two surfaces
``+test=error_flag``              Pass    Both flags set at the reset
================================  ======  ==========================================

The workload also passes with seeds 2 to 12. Seed 7 is the only one that
draws one surface ID for two passes in a row, so its second pass is held
at the boundary, and it gives tile_cycles 64.37 (tile_rate 1.006).

Coverage of the patched RTL over the twelve runs is 100% of lines and of
branches, with the exclusion of section 6. The mutants check passed with
26 of 30 caught over all modules and 18 of 20 in control logic. No mutant
was drawn on a signal that the specification names for the changed
logic, so the B0 checks rest on the runs above and on their failures on
the A0 RTL below. Of the six survivors, two are high bits of the 64-bit
timestamp, which a short run never sets. Three sit in the read path of a
tile list and in the rise of ``cmd_ready`` after the sweep, where the
interface gives no exact cycle to test against. The last inverts bit 3 of
a pass slot's end-marker count while it holds, so that a pass with no
tile left may complete a few cycles early, before its end markers leave
the lists, which changes no output that the interface defines.

The message model was run with the patched rule and three threads. It
found no error in 1,788,579 states (6,602,968 rules fired, 52 s), against
1,689,059 states with the hold ending when the older slot frees. With the
symmetric rule (fault 4) it reports a deadlock, and with the hold removed
or released before the older fence's response (faults 12 to 14) the
invariant of the hold fails. With a tile read that needs only one free
staging slot (fault 15), a doubled burst of the crossbar's next stepping
finds staging full.

The same bench on the A0 RTL fails as it must. In ``issue_rule`` 14 reads
go with W held and 15 after one tile, 37 younger tiles are requested
while the older pass on their surface is open, and neither release on one
surface is timed. In ``error_flag`` every pass with an error response
fences with flags 0 (12 checks), and so does the first such pass in
``responses``. The younger pass in ``ref_reset`` is requested while the
older is open. The other eight runs pass. With the bench's release edge
set to 5 the patched RTL fails the earliest-edge check at edge 4, and
with it set to 3 the exact-edge check, so both sides of that check have
been seen to fail.
