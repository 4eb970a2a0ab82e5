.. ======================================================================
.. units.rst
.. Unit boundaries inside oilbird_rsv
.. ======================================================================

===========================
Oilbird-RSV unit interfaces
===========================

The top level ``oilbird_rsv`` joins the units through the signals listed
here. Every unit in the gpu_clk domain takes ``clk`` and ``rst_n``, the
synchronous active-low reset from the gpu_clk ``reset_sync``. A pulse is 1
for one cycle. Pass slots are numbered 0 and 1.

1 Tile tag
==========

A tile in flight is named by a 16-bit tag: bit 15 is its pass slot, bits 14
to 7 its tile y, and bits 6 to 0 its tile x. Bits 14 to 0 are the tile index
of the interface specification.

2 Tile-list entry
=================

A tile-list word is 28 bits: bit 17 is 1 for an end marker, bit 16 the pass
slot, bits 15 to 8 tile y and bits 6 to 0 tile x. The other bits are 0.

3 Signals between units
=======================

3.1 command_decoder
-------------------

=========================  ====  =====  =======================================
Signal                     Dir   Width  Description
=========================  ====  =====  =======================================
cmd_valid, cmd_data,       pins         Command link
cmd_ready
list_push                  out   8      Write one entry into each marked list
list_entry                 out   28     Entry written
list_full                  in    8      List cannot take another entry
sweep_done                 in    1      Bitmap clear after reset has ended
slot_open                  out   2      Slot holds a pass
issue_enable               out   2      Slot's tiles may issue (A0: setup
                                        complete)
slot_ended                 out   2      PASS_END accepted for the slot
older_slot                 out   1      Slot of the older pass when both are
                                        open, else the open one
slot_surface_id            out   2x4    Surface ID
slot_surface_base          out   2x40   1 KB aligned
slot_desc_base             out   2x40   32-byte aligned
slot_bitmap_base           out   2x40   4 KB aligned
slot_fence_addr            out   2x40   32-byte aligned
slot_fence_value           out   2x64   Fence value
tile_accept                out   1      Pulse: a TILE entry was written
tile_accept_slot           out   1      Its slot
slot_free                  in    2      Pulse: the slot is released
=========================  ====  =====  =======================================

3.2 tile_list (one per core)
----------------------------

=========================  ====  =====  =======================================
Signal                     Dir   Width  Description
=========================  ====  =====  =======================================
push                       in    1      Append an entry
push_entry                 in    28     Entry
full                       out   1      Registered; no room for one more
head_valid                 out   1      Head entry present
head_entry                 out   28     Head entry
head_pop                   in    1      Remove the head
=========================  ====  =====  =======================================

3.3 store_scheduler
-------------------

=========================  ====  =====  =======================================
Signal                     Dir   Width  Description
=========================  ====  =====  =======================================
head_valid, head_entry,    in/   8      One set per list
head_pop                   out
issue_enable, older_slot   in           From the decoder
staging_free               in    4      Free staging slots, 0 to 14, updated
                                        for every reserve of earlier cycles
staging_reserve            out   1      Pulse: one slot reserved for a request
xb_req_*                   pins         Crossbar request
read_tag_valid             out   1      Oldest request without data
read_tag                   out   16     Its tag
read_tag_pop               in    1      The datapath took the tag
end_pass_valid             out   1      Pulse: a list passed an end marker
end_pass_slot              out   1      Of this slot
=========================  ====  =====  =======================================

The scheduler removes at most one head a cycle. End markers leave as soon
as they reach the head, ahead of tiles.

3.4 tile_datapath
-----------------

The datapath holds the ingress buffer, the resolve lanes, the CRC, the
compressor, the beat packer and the staging buffer.

=========================  ======  =====  =======================================
Signal                     Dir     Width  Description
=========================  ======  =====  =======================================
scan_en                    in      1      Test enable of the datapath's clock
                                          gates
xb_rsp_*                   pins           Crossbar ingress
read_tag_valid, read_tag,  in/out         Popped at the first beat of each tile
read_tag_pop
staging_free               out     4      Free slots of 14
staging_reserve            in      1      Pulse from the scheduler
done_valid                 out     1      Oldest tile fully staged
done_tag                   out     16     Its tag
done_beats                 out     6      Its payload length, 2 to 32
done_ready                 in      1      The master took the tile
stage_read                 in      1      Read one beat of the oldest staged tile
stage_beat                 in      6      Beat 0 to 31 of the payload, 32 for
                                          the descriptor
stage_data_valid           out     1      Three cycles after stage_read
stage_data                 out     256    The beat read
stage_release              in      1      Pulse: the oldest staged tile is read
                                          out; its slot frees
=========================  ======  =====  =======================================

Staged tiles are read out in the order they were reserved. Slot k of 14 is
bank k mod 2, slot k/2 within the bank, at word 33 x (k/2) + beat. Reads of
a bank take priority over the packer's writes.
``stage_release`` may come with the ``stage_read`` of beat 32, and that read
still reads the released tile. A stage_read in the cycle of
stage_release still reads the tile being released. A tile's beats can be
read from the first cycle in which done_valid shows it. A tile is the 32
beats up to and including the one with xb_rsp_last, and its tag is taken
from read_tag when its first beat leaves the ingress port register.

3.5 axi_write_master and write_tracker
--------------------------------------

Together they take the staged tiles, issue the AXI writes, count responses
per ID, update the bitmaps, complete passes and write the fences. Besides
the AXI pins and the signals of 3.4 they use the following.

=========================  ====  =====  =======================================
Signal                     Dir   Width  Description
=========================  ====  =====  =======================================
slot_open, slot_ended,     in           From the decoder
older_slot, slot_*
tile_accept,               in           From the decoder
tile_accept_slot
end_pass_valid,            in           From the scheduler
end_pass_slot
slot_free                  out   2      Pulse to the decoder
sweep_done                 out   1      Bitmap clear after reset has ended
timestamp                  in    64     From timestamp_capture
=========================  ====  =====  =======================================

The AW, W and B pins, including ``axi_bready``, belong to
``axi_write_master``. The two units are joined by the signals below, given
from the master's side. The tracker's ID pool hands out the ID that a tile
takes, and an ID returns to it when its tile's bitmap bit is written.

==========================  ====  =====  =======================================
Signal                      Dir   Width  Description
==========================  ====  =====  =======================================
pool_valid, pool_id         in    1, 6   Free ID offered
id_take                     out   1      Pulse: a tile takes pool_id
id_take_tag                 out   16     Its tag
aw_issue                    out   1      Pulse: a burst entered the AW queue
aw_issue_id                 out   6      Its ID
aw_issue_last               out   1      Last burst on the ID (tile, bitmap or
                                         fence)
response_valid              out   1      A B response was taken at the pin in
                                         the cycle before
response_id                 out   6      Its ID
pass_job_valid              in    1      Bitmap write-out or fence waiting
pass_job_fence              in    1      1 for the fence
pass_job_slot, pass_job_id  in    1, 6   Its slot and ID
pass_job_take               out   1      Pulse: the master took the job
bitmap_read                 out   1      Read write-out beat bitmap_beat, at
                                         most every other cycle
bitmap_beat                 out   7      Beat 0 to 127
bitmap_data_valid           in    1      Four cycles after bitmap_read
bitmap_data                 in    256    The beat
fence_record                in    256    Record of the pass being fenced,
                                         with the current timestamp
==========================  ====  =====  =======================================

3.6 Timestamp
-------------

``timestamp_counter`` runs on ref_clk and gives ``count_gray`` (64 bits)
and ``count_valid``. ``timestamp_capture`` runs on gpu_clk, synchronizes
both, and gives ``timestamp`` (64 bits, binary).

4 Wrappers
==========

=================  ===========================================================
Wrapper            Ports
=================  ===========================================================
sram_64x28         clk, ce, we, addr[5:0], wdata[27:0], rdata[27:0]
sram_256x128       clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
clock_gate         clk, enable, test_enable, gated_clk
reset_sync         clk, rst_n_in, test_mode, rst_n_out
bit_sync           #(WIDTH) clk, rst_n, d, q
=================  ===========================================================

An SRAM wrapper registers ce, we, addr and wdata, so read data appear two
cycles after the request. ``test_enable`` of every clock gate is
``scan_en``. ``reset_sync`` asserts its output asynchronously and releases
it after two edges; ``test_mode`` passes ``rst_n_in`` straight through.
