.. ======================================================================
.. interface.rst
.. Ports, packets, memory formats and ordering rules
.. ======================================================================

=============================
Oilbird-RSV interface
=============================

Oilbird-RSV is seen through six interfaces: the command link, the crossbar
request and ingress ports, the AXI4 write master, the clocks and resets, and
the scan port. This document gives every port, packet, memory format and
ordering rule that verification needs. All numbers are little-endian. Byte 0
of a 256-bit AXI beat is ``axi_wdata[7:0]``.

1 Ports
=======

1.1 Clocks and resets
---------------------

The table below lists the clock and reset pins. Both resets are active low,
asserted asynchronously and released synchronously inside the block.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``gpu_clk``        in   1      Main clock, 943 ps
``gpu_rst_n``      in   1      Reset of the gpu_clk domain
``ref_clk``        in   1      Timestamp clock, up to 19.2 MHz, asynchronous
``ref_rst_n``      in   1      Reset of the ref_clk domain
=================  ===  =====  ==============================================

1.2 Command link
----------------

The command link is a 64-bit valid/ready input in the gpu_clk domain. A
packet transfers on a rising edge of ``gpu_clk`` at which ``cmd_valid`` and
``cmd_ready`` are both 1.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``cmd_valid``      in   1      Packet offered
``cmd_data``       in   64     Packet, see section 2
``cmd_ready``      out  1      Packet accepted when valid is also 1
=================  ===  =====  ==============================================

1.3 Crossbar request and ingress
--------------------------------

Each request asks the crossbar for one 16x16 tile of one core's
multisampled colour. The crossbar returns the tiles in request order, each
as 32 beats of 1,024 bits, with ``xb_rsp_last`` set on beat 31.

=====================  ===  =====  ==========================================
Port                   Dir  Width  Description
=====================  ===  =====  ==========================================
``xb_req_valid``       out  1      Request offered
``xb_req_ready``       in   1      Request accepted when valid is also 1
``xb_req_core``        out  3      Shader core, 0 to 7
``xb_req_tile_x``      out  7      Tile column, 0 to 127
``xb_req_tile_y``      out  8      Tile row, 0 to 255
``xb_rsp_valid``       in   1      Beat offered
``xb_rsp_data``        in   1024   Beat, see section 3.1
``xb_rsp_last``        in   1      Last beat of a tile (beat 31)
``xb_rsp_ready``       out  1      Beat accepted when valid is also 1
=====================  ===  =====  ==========================================

1.4 AXI4 write master
---------------------

The write master has the AW, W and B channels of AXI4 with 40-bit addresses,
6-bit IDs and 256-bit data. It has no read channels. The outputs in the
second table are constant.

====================  ===  =====  ===========================================
Port                  Dir  Width  Description
====================  ===  =====  ===========================================
``axi_awvalid``       out  1      Write address valid
``axi_awready``       in   1      Write address ready
``axi_awid``          out  6      Transaction ID
``axi_awaddr``        out  40     Start address, 32-byte aligned
``axi_awlen``         out  8      Beats minus one, 0 to 15
``axi_wvalid``        out  1      Write data valid
``axi_wready``        in   1      Write data ready
``axi_wdata``         out  256    Write data
``axi_wlast``         out  1      Last beat of a burst
``axi_bvalid``        in   1      Write response valid
``axi_bready``        out  1      Write response ready
``axi_bid``           in   6      Response ID
``axi_bresp``         in   2      Response, OKAY, EXOKAY, SLVERR or DECERR
====================  ===  =====  ===========================================

The constant outputs are listed below.

====================  =====  ===============  ===============================
Port                  Width  Value            Meaning
====================  =====  ===============  ===============================
``axi_awsize``        3      ``3'b101``       32 bytes a beat
``axi_awburst``       2      ``2'b01``        INCR
``axi_awcache``       4      ``4'b0011``      Normal, non-cacheable, bufferable
``axi_awprot``        3      ``3'b000``       Unprivileged, secure, data
``axi_awqos``         4      ``4'b0000``      No priority
``axi_wstrb``         32     all ones         Every byte is written
====================  =====  ===============  ===============================

1.5 Scan
--------

The scan pins are used only in the scan_shift mode. In the functional mode
``scan_en`` and ``test_mode`` must be 0. Chains 0 to 15 are clocked by
``gpu_clk`` and chain 16 by ``ref_clk``.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``scan_en``        in   1      Shift enable, also the test enable of every
                                clock gate
``test_mode``      in   1      Bypasses the reset synchronizers
``scan_in``        in   17     Chain inputs
``scan_out``       out  17     Chain outputs
=================  ===  =====  ==============================================

2 Command packets
=================

Every packet carries an opcode in ``cmd_data[63:60]``. Address fields hold
byte addresses in bits 39 to 0. The decoder forces the low bits that the
alignment column names to zero, so a misaligned address is rounded down.

The packets are listed below. Bits not named are ignored.

======  ==============  =====================================  ==============
Opcode  Packet          Fields                                 Alignment
======  ==============  =====================================  ==============
0x0     NOP             none                                   
0x1     SETUP_SURFACE   surface ID in [51:48], surface base    1 KB
                        in [39:0]
0x2     SETUP_DESC      descriptor base in [39:0]              32 bytes
0x3     SETUP_BITMAP    bitmap base in [39:0]                  4 KB
0x4     SETUP_FENCE     fence address in [39:0]                32 bytes
0x5     FENCE_LOW       fence value bits 31 to 0 in [31:0]     
0x6     FENCE_HIGH      fence value bits 63 to 32 in [31:0];   
                        closes the setup
0x8     TILE            core in [34:32], tile y in [15:8],     
                        tile x in [6:0]
0x9     PASS_END        none                                   
======  ==============  =====================================  ==============

Opcodes 0x7 and 0xA to 0xF are reserved and are discarded like NOP.

2.1 Packet order
----------------

A pass is sent as one SETUP_SURFACE, then SETUP_DESC, SETUP_BITMAP,
SETUP_FENCE and FENCE_LOW in any order, then FENCE_HIGH, then its TILE
packets, then one PASS_END. The next pass's SETUP_SURFACE may follow only
after that PASS_END. Every TILE and PASS_END therefore belongs to the latest
setup.

The decoder has three states, and each packet is accepted and handled as the
table below gives. A packet that the table discards is accepted and has no
effect.

================  =========================  ==============================  ==========================
Packet            IDLE                       SETUP                           OPEN
================  =========================  ==============================  ==========================
SETUP_SURFACE     Opens a free slot, to      Discarded                       Discarded
                  SETUP; waits while no
                  slot is free
SETUP_DESC to     Discarded                  Stored in the slot              Discarded
FENCE_LOW
FENCE_HIGH        Discarded                  Stored; issue enabled; to OPEN  Discarded
TILE              Discarded                  Discarded                       Appended to the core's
                                                                             list; waits while it is
                                                                             full
PASS_END          Discarded                  Discarded                       End marker into all eight
                                                                             lists; waits while any is
                                                                             full; to IDLE
================  =========================  ==============================  ==========================

After a gpu_clk reset the decoder is IDLE, so packets left over from a
dropped pass are discarded until the next SETUP_SURFACE. A pass setup that
is not complete when the reset comes is dropped with the rest.

A packet that waits is held in the decoder's input buffer, which holds
three packets, and ``cmd_ready`` falls once that buffer is full.

2.2 Pass slots
--------------

Two passes can be open at once, in slots 0 and 1. SETUP_SURFACE takes the
free slot (slot 0 when both are free), and the pass that was opened first is
the older. When a PASS_END is accepted while both slots are taken,
``cmd_ready`` is 0 from the next cycle until the older pass's slot frees, so
no packet after that PASS_END, and in particular no third SETUP_SURFACE, is
accepted before then. A slot frees when its fence write has been
acknowledged and its bitmap has been cleared.

3 Data formats
==============

3.1 Ingress beat
----------------

A tile holds 16 blocks of 4x4 pixels. Block k lies in block row k/4 and
block column k mod 4 of the tile. Beat 2k carries rows 0 and 1 of block k,
and beat 2k+1 its rows 2 and 3. A beat holds eight pixels of 128 bits, pixel
p in bits 128p+127 to 128p. Pixels 0 to 3 are one row of the block, left to
right, and pixels 4 to 7 the next row. A pixel holds four samples of 32
bits, sample s in bits 32s+31 to 32s, and a sample holds the channels R, G,
B and A in bytes 0 to 3.

3.2 Resolve
-----------

Each channel of a resolved pixel is (a + b + c + d + 2) >> 2, where a to d
are that channel of the four samples. A resolved pixel is 32 bits, with R in
byte 0.

3.3 Tile CRC
------------

The CRC is the IEEE 802.3 CRC-32 as zlib's ``crc32`` computes it (reflected,
polynomial 0xEDB88320, initial and final value all ones). It runs over the
1,024 bytes of the resolved tile in ingress order: beat 0 to 31, pixel 0 to
7 within a beat, bytes R, G, B, A within a pixel.

3.4 Block codes
---------------

The 16 resolved values of one channel of one block, in row-major order
(v0 to v15), are coded as one field. Let m be their minimum and w the number
of bits of the largest difference vi - m (w is 0 when all are equal).

======  =============  ===============================================  =====
Code    Condition      Field                                            Bits
======  =============  ===============================================  =====
0 to 6  w at most 6    m (8 bits), then v0 - m to v15 - m, w bits each  8+16w
7       w is 7 or 8    v0 to v15, 8 bits each (raw)                     128
======  =============  ===============================================  =====

3.5 Payload
-----------

The payload is one bit stream holding the 64 fields in the order block 0 R,
G, B, A, block 1 R, and so on to block 15 A. Each field is packed least
significant bit first, so bit i of the stream is bit i mod 256 of payload
beat i/256. The last beat is padded with zeros. A payload is 2 to 32 beats
long.

3.6 Descriptor
--------------

Each tile has one 256-bit descriptor.

===========  ===================================================================
Bits         Content
===========  ===================================================================
191 to 0     Code of block k, channel c in bits 3(4k+c)+2 to 3(4k+c)
223 to 192   Tile CRC
229 to 224   Payload length in beats, 2 to 32
255 to 230   Zero
===========  ===================================================================

3.7 Bitmap
----------

Each pass has a bitmap of 256 rows of 128 bits. Row y, bit x is set when
tile (x, y) of the pass has retired. In memory, row y starts at bitmap base +
16y, so beat j of the write-out holds row 2j in bits 127 to 0 and row 2j+1
in bits 255 to 128.

3.8 Fence record
----------------

The fence record is one 32-byte beat.

===========  ===================================================================
Bytes        Content
===========  ===================================================================
0 to 7       Fence value
8 to 15      Timestamp, ref_clk count at the time the record is formed
16 to 19     Surface ID in bits 3 to 0, other bits zero
20 to 23     Flags. Bit 0 is 0 in stepping A0 and the write error flag in
             stepping B0 (*Oilbird-RSV specification*, section 6.2). Bits
             31 to 1 are zero
24 to 31     Zero
===========  ===================================================================

4 Writes
========

For tile (x, y) the tile index is 128y + x. The table below lists the writes
of one tile, issued in this order, all with the AXI ID the tile holds.

===============  ======================================  =======================
Write            Address                                 Beats
===============  ======================================  =======================
Payload, first   surface base + 1024 x index             min(n, 16)
Payload, second  surface base + 1024 x index + 512       n - 16, only if n > 16
Descriptor       descriptor base + 32 x index            1
===============  ======================================  =======================

Here n is the payload length. A tile takes an ID from a pool of 64 when its
first burst issues, and the ID returns to the pool once the tile has
retired and its bitmap bit has been written. A tile retires when its last
burst has issued and every one of its bursts has had its response.

When a pass completes, its bitmap is written as eight bursts of 16 beats, to
bitmap base + 512j for j from 0 to 7, and then its fence record as one beat
to the fence address. These nine writes use one ID from the pool, which
returns to the pool on the fence's response.

Bursts never cross a 4 KB boundary, because every base is aligned as
section 2 gives. W beats follow the order of their AW requests, and an AW
request may lead its W beats or follow them.

5 Ordering and conflicts
========================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
Tile-list write and read in one cycle      The write goes first and the read
                                           waits a cycle. Entries leave each
                                           list in the order they came.
Staging bank written and read in one       The AXI side reads; the packer
cycle                                      holds its beat and back-pressures
                                           the ingress.
Bitmap update against read-out and clear   Cannot meet: a pass's read-out
                                           starts only after its last update
                                           has been written.
Two updates of one bitmap row in           The second sees the first, so both
successive cycles                          bits are set.
AW issue and B response on one ID in one   They cancel; the ID's count of
cycle                                      outstanding bursts is unchanged.
B responses on one ID in successive        Each is counted, one a cycle.
cycles
B response on an ID with no outstanding    Must not be sent (AXI4). It is
burst                                      ignored only while no AW request of
                                           that ID waits in the block or for
                                           its response.
Third pass setup                           Waits, with cmd_ready low, until
                                           the older slot frees.
Tiles of two passes                        The older pass is served first;
                                           within a pass, cores are served
                                           round-robin.
Two passes completing                      In pass order: the younger
                                           completes only once it is the older.
Completing pass and tiles waiting for an   Either may take a freed ID first.
ID                                         The write-out waits while the pool
                                           is empty.
Order of payload writes between tiles      Free, apart from the fence, which
                                           follows every write of its pass.
=========================================  ====================================

In stepping B0 a tile read needs two free staging slots, and a pass with
the same surface ID as the pass before it issues no tile read until the
fence of that pass has been acknowledged. The rules and their cycle
counts are given in *Oilbird-RSV specification*, section 6.1.

5.1 Completion
--------------

A pass completes when it is the older open pass, its PASS_END has been
accepted, every list has passed its end marker, and every one of its tiles
has retired and had its bitmap bit written. The bitmap write-out then starts
once an ID is free. The fence's AW request leaves within 6 cycles of the
handshake of the bitmap's last B response, provided no other AW request is
waiting and ``axi_awready`` is 1. Its W beat also leaves within those 6
cycles when no other W beat is waiting and both ``axi_awready`` and
``axi_wready`` are 1. A pass with no tiles still writes its bitmap (all
zeros) and its fence.

6 Resets
========

6.1 gpu_clk reset
-----------------

A reset of gpu_clk alone returns the unit to idle and drops every pass and
every tile in flight. It must be applied to the crossbar stop and the AXI
port at the same time, so that no response to a request made before the
reset reaches the unit after it. While ``gpu_rst_n`` is low, and from the
moment it falls, ``cmd_ready``, ``xb_rsp_ready``, ``axi_bready``,
``xb_req_valid``, ``axi_awvalid`` and ``axi_wvalid`` are 0. After the reset
both bitmaps are cleared by a sweep of 256 cycles, and ``cmd_ready`` stays 0
until it ends. The sweep ends no later than 272 cycles after ``gpu_rst_n``
rises. The timestamp counter keeps counting. The fence timestamp reads
0 until the capture first takes the count after the reset.

From the first cycle after ``gpu_rst_n`` rises, every single-bit output
(``axi_wlast`` included) is 0 or 1 and never unknown, although the memories
start with unknown contents. The payload of a request or write address is
known whenever its valid is 1.

6.2 ref_clk reset
-----------------

A reset of ref_clk alone restarts the timestamp count at zero and leaves the
rest of the unit running. The counter's reset is timed through two ref_clk
flops, so the count may advance at the first two ref_clk edges after
``ref_rst_n`` falls, however short the reset, and it is then 0 until it
restarts. Counting the rising edges of ``ref_clk`` at which ``ref_rst_n`` is
sampled high, the count becomes 1 at the sixth such edge and increases by
one at every later edge. A fence formed during the reset, or after it until
the count restarts, carries the last count captured before the reset. The
count first read after the reset is a count reached since, starting from 0.

The timestamp of a fence record is a count that the counter held at some
time between the handshake of the last B response of the pass's tile writes
(or the pass's PASS_END, for a pass with no tiles) and the handshake of the
fence's W beat. The capture in gpu_clk lags the counter by at most four
gpu_clk cycles, so a count held up to four gpu_clk cycles before the window
opens is also correct.

At power-up, ``gpu_rst_n`` must stay low until ``ref_clk`` has made three
rising edges since ``ref_rst_n`` was asserted. Otherwise a fence formed
before the count first restarts carries an undefined timestamp. Note that a
simulation which starts with ``ref_rst_n`` already low has no falling edge
to clear the synchronizer, which then clears only at the first ref_clk
edge, so there the rule needs four edges.

6.3 First cycle after a reset
-----------------------------

A command offered in the first cycle after the gpu_clk sweep ends is
accepted in that cycle. A request or response on any other port is accepted
in the first cycle after ``gpu_rst_n`` rises that the port's ready allows.
