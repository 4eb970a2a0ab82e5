.. ======================================================================
.. index.rst
.. Table of implementation runs
.. ======================================================================

========================
Oilbird-RSV run table
========================

Each row is one run of the flow or of the sign-off command on the full
design. Slack is at SS (0.63 V, 100 C) with the 5% derate and 28 ps setup
uncertainty, read by the flow's own timer before the clock tree is built,
so hold, overflow and DRC are not yet measured. Cell area excludes macros
and tap cells. Each run has a record in this folder, named in the last
column, and ``runs/place-lanes4/`` holds excerpts of run 2's reports.

===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================
Run  Commit      LANES   Stage reached  WNS (ps)  TNS    Hold  Overflow  DRC    Area (um2)  Record
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================
1    b7f4771     8       5_place        +3.8      0      --    --        --     14,426      place-lanes8.rst
2    c368fce     4       5_place        +53.0     0      --    --        --     13,546      place-lanes4.rst
3    c5b6dd5     4       function       --        --     --    --        --     --          signoff-function.rst
===  ==========  ======  =============  ========  =====  ====  ========  =====  ==========  =====================

A dash means the stage that gives the figure was not reached. Run 3 is
the sign-off command's function checks (lock, design, bench, mutants).
