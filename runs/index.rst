.. ======================================================================
.. index.rst
.. Table of implementation runs
.. ======================================================================

========================
Oilbird-RSV run table
========================

Each row is one run of the flow or of the sign-off command on the full
design. Slack is at SS (0.63 V, 100 C) with the 5% derate and 28 ps setup
uncertainty, and hold at FF, read by the flow's own timer at the last stage
reached (runs 1 and 2 before the clock tree, so without hold). Cell area
excludes macros and tap cells, and is given twice: after detailed
placement, from the placement summary, and on the final database, where
the clock tree, hold buffers and repairs have been added. Each run has a
record in this folder, named in the last column, and the folders beside
the records hold excerpts of their reports.

===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  ==========  =====================
Run  Commit      LANES   Stage reached  WNS (ps)  TNS    Hold  Overflow  DRC    Placed      Final       Record
                                                                                area (um2)  area (um2)
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  ==========  =====================
1    b7f4771     8       5_place        +3.8      0      --    --        --     14,426      --          place-lanes8.rst
2    c368fce     4       5_place        +53.0     0      --    --        --     13,546      --          place-lanes4.rst
3    c5b6dd5     4       function       --        --     --    --        --     --          --          signoff-function.rst
4    e391b27     4       9_final        +26.6     0      -6.1  0         7      13,537      14,652      first-pass.rst
5    6eb1495     4       function       --        --     --    --        --     --          --          first-pass.rst
6    c05adaf     4       9_final        +25.0     0      +0.1  0         0      --          14,623      second-pass.rst
7    dd7f18d     4       9_final        +30.0     0      +1.5  0         0      13,537      14,662      closing-run.rst
8    dd7f18d     4       B0 9_final     +14.0     0      +1.5  --        0      --          --          b0-trial.rst
9    36cfe90     4       9_final        +6.4      0      +2.9  0         0      13,537      14,601      release-run.rst
9    83b87c5     4       B0 9_final     +6.4      0      +2.4  --        0      --          --          release-run.rst
10   e95fee3     4       9_final        +27.1     0      +0.2  0         0      13,537      14,549      release-1.1.rst
10   e95fee3     4       B0 9_final     +24.7     0      +0.4  --        0      --          --          release-1.1.rst
11   6127380     4       9_final        +27.1     0      +0.2  0         0      13,537      14,549      release-1.2.rst
11   6127380     4       B0 9_final     +24.7     0      +0.4  --        0      --          --          release-1.2.rst
12   02a5a01     4       9_final        +0.0      0      +3.3  0         0      13,537      14,068      hold-recovery.rst
13   1b9a856     4       9_final        +29.0     0      +3.3  0         0      13,537      14,068      release-1.3.rst
13   1b9a856     4       B0 9_final     +29.0     0      +2.9  --        0      --          --          release-1.3.rst
14   2743813     4       9_final        +29.0     0      +3.3  0         0      13,537      14,068      release-1.4.rst
14   2743813     4       B0 9_final     +29.0     0      +2.9  --        0      --          --          release-1.4.rst
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  ==========  =====================

A dash means the stage that gives the figure was not reached, or, for
run 6's placed area, that no placement summary was written. Runs 3 and
5 are the sign-off command's function checks (lock, design, bench, and
mutants; run 5 also coverage). For run 4, WNS is the flow's own extracted
figure, hold and DRC are the sign-off command's (hold at FF, DRC as the
router's markers). Its placed area is the design area of its placement
report (22,794 um2) less the macros (9,129.1 um2) and taps (128.3 um2)
of the same floorplan, and its final area was measured on its final
database by ``make figures``. Run 6 gives the sign-off command's setup
(at SS), hold (at FF) and routing markers, and its final area as the
command's ``cell_area_um2``, from its sign-off run at ``1811cec``. Run 7
gives the sign-off command's setup, hold, routing markers and final
area from its sign-off run at ``dd7f18d``, and its placed area from the
placement summary of its ``5_place``. Run 8 is the B0 change made on a
copy of run 7's final database, with the flow's own setup and hold from
its final stage and the router's markers; its overflow and areas do not
apply to a metal-only change. Run 9 gives each stepping's sign-off setup,
hold and routing markers; A0's final area is the command's
``cell_area_um2`` and its placed area the design area of its placement
report (22,795 um2) less the macros and taps, as for run 4. Its B0 row
names the commit of B0's sign-off. Run 10 gives the same figures as run 9,
from the sign-off runs of its second ``make signoff``. Run 11 gives the same
figures as run 10, from its one ``make signoff``, whose databases are
byte-identical to run 10's.
Run 12 gives the sign-off command's setup, hold, routing markers and
final area from its A0 sign-off run at ``02a5a01``, which failed only
the comparison with the recorded figures of run 11; its placed area is
run 11's, whose placement it repeats byte for byte. Run 13 gives the
same figures as run 11, from its one ``make signoff``. Run 14 gives the
same figures from its one ``make signoff`` in a fresh clone of
``2743813``, whose final databases of both steppings are byte-identical
to run 13's. A first attempt at run 14, from ``eba5df9``, lost its build
folder before B0 was signed off and has no row.
Release 1.5 built no stage: its hand-off views were made from run 14's
build folder at ``d6b661b`` (``release-1.5.rst``), so it has no row.
