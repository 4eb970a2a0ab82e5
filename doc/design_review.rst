.. ======================================================================
.. design_review.rst
.. Failing cases found in review and their fixes
.. ======================================================================

===========================
Oilbird-RSV design review
===========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding is a concrete case worked through
the plan that fails, and the plan was fixed before the RTL was started.
Later changes to the architecture were reviewed the same way. A serious
finding loses data, hangs the unit or misses a target, and a minor one is
a wrong figure or a gap in a check.

The cover column names the testbench run, model test or sign-off check
that exercises each case. Model tests are those of ``model/test_model.py``.
Runs are named as in *Oilbird-RSV testplan*.

1 Review of the plan
====================

The findings on the plan are listed below.

=====  ====================================  ========  ====================================  ==============================
Case   Failing case                          Severity  Fix                                   Covered by
=====  ====================================  ========  ====================================  ==============================
R1     With axi_wready registered at the     Serious   Sending interfaces drive their pins   Testbench run backpressure,
       pin the master learns of a transfer             from the head of a two-entry output   both seeds (no lost or
       a cycle late, so it repeats a beat              queue, and the ready pin drives its   repeated beat, full rate at
       or runs at half rate (64 cycles for             advance directly with about 400 ps    ready high). The ready-to-
       a 31-beat tile). The same holds for             from pin to enable.                   enable paths in the placed
       axi_awready and xb_req_ready.                                                         timing report.
R2     The last two tiles of a pass retire   Serious   A tile leaves its pass's count only   Testbench run passes (final
       on back-to-back B responses into                when its bitmap write commits.        responses back to back into
       row 0. Completion at retirement                                                       one row). Tracker pipeline
       reads row 0 before both updates                                                       model.
       land, so the written bitmap misses
       them and the next pass in that slot
       inherits them.
R3     With raw tiles the packer writes a    Serious   The reader wins and the packer holds  Testbench run raw_stall
       bank nearly every cycle, and a                  its beat, back-pressuring the         (tile_cycles reported).
       reader that yields waits about 33               ingress.
       cycles every second tile.
R4     A raw tile with a header beat and a   Serious   The codes and the CRC share one       Testbench run raw_stall.
       separate CRC write needs 34 W beats             256-bit descriptor, so a raw tile     Model tests of payload length
       at eight lanes, a ratio of 1.0625.              needs 33 beats (1.031).               and descriptor layout.
R5     The first B0 issue rule was           Serious   Only the older slot holds the         Message protocol model with
       symmetric and applied after the                 younger slot's issue enable, and      the B0 rule and an invariant
       round-robin. Two passes on one                  enables gate each core's request      of the hold. The B0 testbench
       surface then wait on each other, or             before the round-robin, with the      case (a core whose list starts
       a core whose head is a younger-pass             older pass served first in A0 too.    with the older pass's end)
       tile blocks the older pass on                                                         comes with the B0 patch.
       another core.
R6     B0 has no place for its error flag.   Serious   A 32-byte fence record with flags     B0 testbench case (SLVERR on
       A 16-byte record is full, synthesis             bit 0, the ``axi_bresp`` register     one write while the tracker is
       removes the unread ``axi_bresp``                kept in A0, and the tracker's spare   otherwise idle) and B0's
       register, and a spare flop on a                 flops on ungated leaves.              equivalence proof, both with
       gated leaf misses responses.                                                          the B0 patch.
R7     A tile accepted in the first cycle    Serious   ``cmd_ready`` stays low until the     Testbench run gpu_reset (a
       after a gpu_clk reset can retire                sweep ends.                           command offered in the first
       within about 100 cycles, inside the                                                   cycle after the sweep).
       256-cycle bitmap sweep, and its bit
       is cleared.
R8     The Gray register clears on one       Serious   The reset clears a valid flag on its  Testbench run ref_reset
       ref_clk edge together with the                  first ref_clk edge and the Gray       (every fence timestamp is a
       status flag, and a mixed word can be            register one edge later. The capture  count that was reached or the
       captured ahead of the status.                   takes the count only under the        held value).
                                                       synchronized flag.
R9     With the compressor, CRC, decoder     Serious   The packer moves into the staging     Floorplan check in CI and the
       and scheduler in the west region,               channels, the retire queue and        trial placement's density map
       that region runs at about 86% and               bitmap logic into the bitmap          against the region table of
       the south-east corner over 100%.                channel, and the CRC into the south   the specification, section
                                                       band. Every region is planned at      3.4.
                                                       60% or less.
R10    Fences on different IDs to one        Minor     A pass completes only as the older    Message protocol model.
       address can land out of order.                  open pass, and its slot frees on the  Testbench run passes.
                                                       fence's response.
R11    The bases alone fill 2 beats, so a    Minor     Fixed in the plan.                    Model tests of payload length.
       payload is 2 to 32 beats, not 1.
R12    Two rows per beat and a clear on one  Minor     The specification states the          Testbench run workload
       port hold W for 256 to 512 cycles a             read-out and its cost (section 1.4),  (tile_cycles with pass
       pass, which the plan did not count.             and the workload includes pass        boundaries).
                                                       boundaries.
R13    With zero minimum external delay, an  Minor     The south branch is aimed slightly    Sign-off hold at FF on port
       input register clocked more than                early at FF, and an input register    paths.
       about 18 ps late fails hold.                    may have one delay cell.
R14    A flow constraint holding scan_en at  Minor     The flow's constraints leave scan_en  Sign-off hold at FF in
       1 leaves gated registers untimed in             free.                                 scan_shift.
       shift, so their hold is never
       repaired.
R15    SDFH's clock-to-output (up to 85 ps)  Minor     Fixed in the plan.                    Placed and sign-off setup
       and setup (up to 45 ps) leave about                                                   timing at SS.
       750 ps, not 780.
R16    If the AXI port were not reset with   Minor     Resetting the AXI port with the unit  Testbench run responses (a B
       the unit, a late response would                 is an integration requirement, and a  for an ID with no outstanding
       underflow a cleared count.                      response to an ID whose count is      burst).
                                                       zero is ignored.
=====  ====================================  ========  ====================================  ==============================

2 Later changes
===============

The cases below were found when the packet format, the reset scheme and
the address rules were settled. Each fix is part of *Oilbird-RSV
interface*.

=====  ====================================  ========  ====================================  ==============================
Case   Failing case                          Severity  Fix                                   Covered by
=====  ====================================  ========  ====================================  ==============================
R17    B0 hangs if the packets of two        Serious   A setup may follow only the previous  The command driver's assertion
       passes on one surface overlap,                  PASS_END, and every TILE and          of the packet order, in every
       because tiles of the younger pass               PASS_END belongs to the latest setup  testbench run.
       are then held behind an older pass              (interface section 2.1).
       that cannot end.
R18    After a gpu_clk reset, leftover       Serious   Every packet carries an opcode, and   Testbench run gpu_reset
       packets of the dropped pass could               the decoder discards everything       (leftovers sent after the
       join the next pass.                             until the next SETUP_SURFACE          reset). Model test of the
                                                       (interface section 2.1).              decoder after a reset.
R19    An asynchronous assertion of          Serious   The counter's reset passes through    Testbench run ref_reset (reset
       ref_rst_n could clear the count and             two more ref_clk flops, so its        asserted just before a ref_clk
       the valid flag on one edge and                  assertion is timed. The count and     edge).
       defeat the valid-then-Gray                      Gray register clear only once the
       sequence.                                       registered valid flag is low.
R20    A write burst could cross a 4 KB      Serious   Bases are aligned as interface        The testbench's AXI assertion
       boundary for a misaligned base.                 section 2 gives, with the low bits    in every run. Model tests of
                                                       forced to zero.                       alignment and 4 KB crossings.
R21    The command port could accept a       Serious   Every ready and valid port is ANDed   Testbench run gpu_reset (reset
       transfer on the first clock edge of             with the reset synchronizer's         asserted between edges while
       a reset.                                        output, which falls asynchronously.   cmd_valid and cmd_ready are
                                                                                             1).
=====  ====================================  ========  ====================================  ==============================
