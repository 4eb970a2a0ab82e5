.. ======================================================================
.. protocol_model.rst
.. Murphi models of the write and fence protocol
.. ======================================================================

===============================
Oilbird-RSV protocol models
===============================

The write side of Oilbird-RSV is checked by two Murphi models before and
beside its RTL. The message model (``model/murphi/messages.m``) follows a
tile from its TILE packet to its bitmap bit, and a pass from its setup to
the release of its slot, as messages between the decoder, the tile lists,
the scheduler, the crossbar, the staging buffer, the write master, the AXI
slave and the write tracker. The pipeline model
(``model/murphi/tracker_pipeline.m``) clocks the write tracker one cycle
per rule firing, with its per-ID count table, retire queue, bitmap
read-modify-write, pass counts, read-out and clear, against a master and
bus that act freely every cycle. Both are checked with rumur at the
smallest sizes at which requests collide.

1 Message model
===============

Every message is checked where it arrives. A message that the receiver's
state does not expect stops the run with an error. The messages are
listed below.

==========================  =====================  ==============================
Message                     From, to               Expected when
==========================  =====================  ==============================
TILE, PASS_END              Command link, decoder  Decoder open (state machine of
                                                   the interface specification)
end_pass                    Scheduler, tracker     Slot open and ended, fewer
                                                   than all markers counted
Tile read                   Scheduler, crossbar    Issue rule of the stepping
Crossbar burst              Crossbar, staging      Read outstanding, and for a
                                                   doubled burst a free slot
                                                   besides its own
AW burst (with W beats)     Master, slave          ID owned by the job
B response                  Slave, tracker         ID owned, count above zero,
                                                   tile not yet retired
Bitmap update               Retire queue, bitmap   Tile retired, its pass open
                                                   and not completing
Fence AW                    Master, slave          Pass order, every tile and
                                                   bitmap write answered
slot_free                   Tracker, decoder       Slot open and ended
==========================  =====================  ==============================

The scheduler may pick any ready core of the pass it serves, so the model
covers every round-robin position. The B0 issue rule is the constant
``STEPPING_B0``. A tile read then needs two free staging slots, and the
younger slot issues nothing while the older slot is open on the same
surface and its fence has not been acknowledged. The release at the
fence's response, the property of the hold and its fault switches come
with the B0 patch, so the B0 runs take the message model of the patched
tree.

A tile read reserves its staging slot and joins the crossbar's queue,
which stands for the request on ``xb_req``. The crossbar returns tiles in
request order, one burst at a time, and a burst lands in staging in one
step. A0 is checked against the current crossbar, whose burst is one
tile. B0 is checked against the crossbar's next stepping, which may double
any burst, so every interleaving of single and doubled bursts is covered.

The specification gives the doubled burst only as the reason for the B0
rule, and the model reads it as follows. A doubled burst carries the
requested tile and a second tile's worth of beats, and staging must take
both without back-pressure. The tile goes to the slot that its read
reserved. The second part needs a slot that no read holds, and that slot
is free again when the burst ends. This is the only reading under which
the rule changes anything. A read still reserves one slot, so a burst
that carried only tiles of earlier reads would find every slot it needs
already reserved. Bursts do not overlap on the one ingress, so a single
spare slot serves every burst in turn, which is the one slot of 14 that
the B0 rule keeps free (*Oilbird-RSV specification*, section 6.1). A
doubled burst that finds no free slot stops the run with an error.

2 Pipeline model
================

Each firing of the rule ``cycle`` is one gpu_clk cycle. The master and bus
choose, per cycle, whether a tile is accepted, whether a tile takes the
pool's ID or issues a burst, whether a response arrives (including one
stale response on an ID whose count is zero) and whether a setup, a
PASS_END or an end marker occurs. The tracker stages follow the RTL, as the
table below shows.

=====================  ===========================================================
Stage                  Action in the cycle
=====================  ===========================================================
Issue, B registers     AW issue and response of the previous cycle
Count table            Per-ID increment and decrement, cancel on one ID, zero
                       count ignored, retire on a response that empties a count
                       whose last burst has issued
Retire queue           IDs of retired tiles, in order
Lookup, candidate      Tag of the ID, then the row read when the port is free
Read, merge            Macro read two cycles before the merge, write of the row
                       with the tile's bit and the forwarded bit
Commit                 Pass count decremented, ID back to the pool
Pool                   Next free ID registered from the mask after this cycle's
                       take and release
Completion             Older slot, ended, all markers, count zero, then two
                       read-out reads, two clear writes and the slot release
=====================  ===========================================================

The bitmap macros are modelled with their input registers, so a read
returns the row as it was two cycles after the request. Only the stall
that the single port needs is modelled: a read waits while the update two
stages ahead writes.

3 Sizes
=======

The sizes below are the smallest at which IDs, rows, slots and staging
slots are contended. With two staging slots the rule of one free slot
lets two reads wait at the crossbar, so a doubled burst can find staging
full, while the rule of two free slots still lets a read issue.

==================  ========  =========
Size                Messages  Pipeline
==================  ========  =========
Cores               2         2
Pass slots          2         2
Passes per run      3         2
Tiles per run       3         2
IDs                 2         2
Staging slots       2         (none)
Reads at crossbar   2         (none)
Bitmap positions    2         2 rows x 2
Bursts per tile     2         2
Bitmap bursts       2         (none)
List depth          3         (none)
==================  ========  =========

4 Properties
============

Each property is listed below with the model that checks it.

====================================  ===========  ===================================
Property                              Kind         Model
====================================  ===========  ===================================
ID held by one owner                  Ownership    Messages
Retire queue holds retired tiles      Ownership    Messages
once
Staging slot held by one tile         Ownership    Messages
Doubled burst finds a free staging    Ownership    Messages, B0 only
slot                                               (checked at the burst)
Slot holds one pass                   Ownership    Messages
Pool offers a free ID                 Ownership    Pipeline
ID held by one tile                   Ownership    Pipeline
Response count matches the bus        Data         Both
Pass tile count equals its            Data         Both
unwritten tiles
Bitmap holds only tiles of the open   Data         Both
pass
Read-out sees every update            Data         Both (checked at the read)
Fence after every write of its pass   Order        Messages (checked at the fence)
Fences in pass order                  Order        Messages (checked at the fence)
Younger pass held until the older     Order        Messages, B0 only
fence's response
No deadlock                           Deadlock     Both
Every pass is fenced                  Liveness     Messages
====================================  ===========  ===================================

The B0 hold is stated over the tiles rather than over the issue enable.
While both slots are open on one surface and the older pass's fence has
had no response, no tile of the younger slot may be staged, held by an ID
or set in its bitmap. A tile waiting at the crossbar counts as read, so
the first younger read breaks the property at once, before its burst
lands.

5 Results
=========

The results below are from one run of ``make model`` with
``MODEL_THREADS=3``, in which the B0 model was taken from the patched tree
and so checked the rule that releases the younger pass at the older
fence's response, together with the property of the hold, and the rule
of two free staging slots against the doubled burst. The verifiers were
compiled with ``cc -O2 -mcx16`` and ran on a shared machine, so the times
are a guide only. No run found an error. An invariant adds no state, so
the B0 count is the same with and without the hold's property.

===================  ==========  ===========  ==========
Run                  States      Rules fired  Time
===================  ==========  ===========  ==========
Messages, A0         3,810,043   14,601,040   128 s
Messages, B0         1,788,579   6,602,968    52 s
Pipeline             2,024,652   15,115,140   145 s
===================  ==========  ===========  ==========

The crossbar's queue raised the message model's counts. An earlier run
of the same command, on the model that staged a read at once, gave
2,705,467 states for A0 and 1,483,423 for B0. The pipeline model was the
same in both runs and took 117 s in the earlier one.

The pipeline model first ran at three passes and three tiles. It was
stopped after 15 minutes with over 14 million states and a growing queue,
so it was cut to two passes and two tiles. Its liveness property was also
dropped, because rumur's liveness pass did not finish in ten minutes. The
model instead restarts when every pass is done, so that a state that can
only stutter is reported as a deadlock.

6 Fault runs
============

Each property was seen to fail once. A constant ``FAULT`` in each model
breaks one rule when it is set, and ``make model-faults`` runs every value
and fails if any run passes. The committed models set ``FAULT`` to 0. The
B0 runs take the patched message model, as ``make model`` does, and the
liveness failure of fault 4 was seen in a separate run of the same model
with deadlock detection off. The runs are listed below with the first
report that rumur gave.

======  ========  ========================================  ======================================
Model   FAULT     Broken rule                               Report
======  ========  ========================================  ======================================
Msg     1         Pass count decremented at retirement      Pass tile count
Msg     2         ID back to the pool at retirement         Retire queue holds retired tiles once
Msg     3         Younger pass may complete first           Fence out of pass order
Msg B0  4         B0 rule holds either slot on one surface  Deadlock (liveness also fails
                                                            with deadlock detection off)
Msg     5         Slot freed before its bitmap is cleared   Bitmap bits belong to the pass
Msg     6         Staging slot freed at the first burst     Staging slot held by one tile
Msg     7         Pass end takes the ID of a tile job       ID held by one owner
Msg     8         Third setup reuses the older slot         Slot holds one pass
Msg     9         Descriptor burst not counted              Response count matches the bus
Msg     11        Fence raised after the bitmap bursts      Fence issued before the bitmap
                  issue, not after their responses          responses
Msg B0  12        Younger slot never held                   Younger pass held until the older
                                                            fence's response
Msg B0  13        Hold released when the older pass         Younger pass held until the older
                  completes                                 fence's response
Msg B0  14        Hold released when the master takes the   Younger pass held until the older
                  older fence, before its response          fence's response
Msg B0  15        Tile read needs one free staging slot     Doubled burst with no free staging
                                                            slot
Pipe    1         Issue and response on one ID add          Count matches the bus
                  instead of cancelling
Pipe    2         Response on a zero count decremented      Range error on the count
Pipe    3         Every burst marked as the last            ID held by one tile
Pipe    4         No forwarding between updates             Read-out misses an update
Pipe    5         Pass count decremented at retirement      Pass tile count
Pipe    6         Pool register computed before the take    Pool offers a free ID
Pipe    7         Retire queue pops only with two entries   Deadlock
======  ========  ========================================  ======================================

7 Findings and decisions
========================

The models found no fault in the protocol of the interface specification
once the decisions below were made. Each is now part of the design.

1. A tile's ID returns to the pool when its bitmap bit is written, not
   when the tile retires. The retire queue then holds IDs (64 entries of 6
   bits), each ID at most once, so it cannot overflow and needs no stall.
   Returning the ID at retirement lets a new tile overwrite the tag that a
   queued entry still needs (fault 2 of the message model).
2. The retire test needs no cancel term. No burst issues on an ID after its
   last one, so an issue on the same ID never meets the response that
   empties the count. The rule without the term found no error, and the
   RTL retires on a response to a count of one whose last burst has issued.
3. Only the bit of the update written in the previous cycle needs to be
   forwarded. The single port lets an update read only when no write is due
   in that cycle, so the one write that its read cannot see is that of the
   update ahead of it, and that write differs from the row only in its own
   tile's bit. The forwarding register holds a tag, not a row.
4. The pool's next ID is computed from the free mask after the take and
   the release of the same cycle (fault 6 of the pipeline model).
5. Pass-end jobs (bitmap write-out and fence) go ahead of the next tile at
   the master's job boundary, and two of the master's four data-side job
   entries are kept for them. Order does not depend on it, but the fence
   latency does.
6. A stale response that meets the first issue on its ID is dropped, and
   the issue is counted, because the count is zero when the response is
   judged.
7. The B0 issue rule must hold only the younger slot. The symmetric form
   deadlocks with two passes on one surface (fault 4).

8 What the models leave out
===========================

The message model leaves out the command packets before FENCE_HIGH (a setup
is one step), the crossbar's latency and the beats of its bursts (a burst
lands in one step), the W channel as a separate stream (an AXI burst is one
message), the eight-beat bitmap write-out (two bursts stand for eight) and
resets. The pipeline model leaves out the master's job order and the
staging buffer, the pass-end ID and its nine writes (the slot is released
after the clear), and the liveness property. Neither model has more than
two IDs, so the 64-to-1 selects and the timing of the count update are left
to the RTL and to static timing.

The B0 hold and its release at the older fence's response are checked by
the property of section 4, which fails when the hold is removed or
released early (faults 12 to 14). The message model has no clock, so the
edges from that response to the younger pass's first request are left to
the B0 testbench case of section 9.

The B0 rule of two free staging slots is checked by the doubled burst of
section 1, which finds staging full when a read needs only one free slot
(fault 15). The model leaves out what the second tile's worth of a doubled
burst holds and how the datapath frees its slot, because the specification
says neither. The B0 RTL does not free it either. Its ingress takes the
beats after each ``xb_rsp_last`` as a new tile under the next read tag, so
a second tile's worth that ends with ``xb_rsp_last`` would hold a slot
until it is written out like a tile. The model also relies on that slot
being free before the next burst lands. If the second part stayed longer,
one spare slot would not be enough once two reads wait at the crossbar. A
variant of the B0 model with three staging slots, in which that slot is
freed at any later step, stopped after 771 states on a doubled burst with
no free slot (two reads, then two doubled bursts). The two staging slots of
section 3 cannot show this, because the B0 rule then lets only one read
wait.

9 Testbench cases
=================

Each counterexample becomes a testbench case, listed below with its
check.

==================================================  ===============================================
Case                                                Check
==================================================  ===============================================
Last two tiles of a pass in one row, final          Both bits in the written bitmap, none in the
responses back to back                              next pass in that slot
Two tiles in one row retiring in successive cycles  Both bits set (forwarding)
ID released and taken again in the next cycle       No response of the old tile counted for the new
A tile of three bursts whose descriptor issues in   The tile retires only on its last response
the cycle of its first burst's response
Stale response on an idle ID, and on an ID in the   Ignored, no retirement, counts unchanged
cycle of its first issue
All 64 IDs held when a pass completes               The pass-end writes wait for a free ID and the
                                                    fence follows
Younger pass's tiles all answered before the        Fences in pass order
older's last
Third pass opened in the slot just freed, tiles in  No bit of the earlier pass in its bitmap
rows the earlier pass had set
Pass with no tiles                                  All-zero bitmap and a fence
B0: two passes on one surface, a core whose list    No deadlock, younger pass issues after the
starts with the older pass's end marker             older fence's response
==================================================  ===============================================

10 Running
==========

``make model`` builds and runs the three checks above, and ``make
model-faults`` runs every fault. Both run outside CI and write to
``build/model``, and both first lay out the patched tree in
``build/b0/tree`` (``make b0-tree``). A run fails on any error that rumur
reports.
