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
excludes macros and tap cells. Each run has a record in this folder, named
in the last column, and the folders beside the records hold excerpts of
their reports.

===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================
Run  Commit      LANES   Stage reached  WNS (ps)  TNS    Hold  Overflow  DRC    Area (um2)  Record
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================
1    b7f4771     8       5_place        +3.8      0      --    --        --     14,426      place-lanes8.rst
2    c368fce     4       5_place        +53.0     0      --    --        --     13,546      place-lanes4.rst
3    c5b6dd5     4       function       --        --     --    --        --     --          signoff-function.rst
4    e391b27     4       9_final        +26.6     0      -6.1  0         7      --          first-pass.rst
5    6eb1495     4       function       --        --     --    --        --     --          first-pass.rst
6    c05adaf     4       9_final        +25.0     0      +0.1  0         0      --          second-pass.rst
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================

A dash means the stage that gives the figure was not reached. Runs 3 and
5 are the sign-off command's function checks (lock, design, bench, and
mutants; run 5 also coverage). For run 4, WNS is the flow's own extracted
figure, hold and DRC are the sign-off command's (hold at FF, DRC as the
router's markers), and the area column is left empty because that run
was not measured the same way. Run 6 gives the sign-off command's setup
(at SS), hold (at FF) and routing markers, from its sign-off run at
``1811cec``, and its area column is left empty for the same reason.
