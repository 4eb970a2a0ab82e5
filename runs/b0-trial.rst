.. ======================================================================
.. b0-trial.rst
.. Trial of the stepping B0 change on run 7's database
.. ======================================================================

=====================================================
Run 8: trial of the B0 metal-only change on run 7
=====================================================

1 What was run
==============

The B0 stage of ``flow/b0.mk`` ran on a copy of run 7's final database
(``9_final.odb`` of ``dd7f18d``), with the patched RTL of ``eco/`` built by
``make b0-tree`` and synthesized by the flow's own script as the
reference. ``b0-connect`` found each join point by the patched
synthesis's register names, took the nearest free spare cells and proved
the changed cones against the reference before any routing.
``b0-eco`` then routed only the touched nets, and ``b0-final`` ran A0's
final stage unchanged into the B0 folder. The sign-off command ran on the
result with ``signoff/oilbird_rsv_b0.toml``, for structure, equiv, frozen,
lvs and drc only. The run was made outside ``make signoff`` and pointed
at a copy of run 7's files, so it is a trial: B0 has to be built again on
the database that closes A0.

2 Connections
=============

The spare and tie cells that each change took are listed below, counted
by ``scripts/spare_count.py`` from the B0 database. Every spare group,
its place and the cells each change took are listed in
``b0-spare-cells.txt``, written by ``scripts/spare_list.py``.

==================================  ============  ============
Figure                              Change 1      Change 2
==================================  ============  ============
Spare and tie cells (limit 30)      26            21
Logic gates                         22            13
Spare buffers as repeaters          3             5
Tie cells                           1 TIELO       0
Spare flops                         0             3
==================================  ============  ============

The cone proof matched 712 registers, macro pins and outputs behind the
reconnected pins with the patched synthesis. ``spare_count.py`` fails on
``tests/cases/spare_count_over_limit.tsv`` ("issue_rule takes 31 cells,
over 30"), and the cone proof failed on a copy of the netlist with one
gate input moved.

3 Route
=======

A detailed route of the whole die passed 30 GB, and a route in a fresh
session stopped with DRT-0222 and, on a small test, moved neighbouring
nets. The 102 touched nets were therefore routed in four rounds, each in
a copy of one strip of the die in which every other nearby net is special
wiring that the router cannot move, with guides from a global route of
the whole design, and the new wiring was spliced back. The rounds took
about 30 minutes at 3 threads and 4.8 GB each. One more net (``net6974``)
blocked a new wire and was rerouted. The router ended with no marker and
no antenna violation, and sign-off's frozen check counted 103 rerouted
nets, and no cell added, removed, resized or moved.

4 Results
=========

==========================  ===============================================
Check                       Result
==========================  ===============================================
frozen                      pass (ports, pins, pin order, outline,
                            placement, base layers, clock tree; V7 to V9)
equiv                       pass, final netlist against the patched
                            synthesis
structure                   pass
lvs                         pass
drc                         pass, on 76 of the die's 378 windows
Flow timing (final stage)   setup +14.0 ps at SS, hold +1.5 ps at FF
==========================  ===============================================

Not run on B0: slack, clocks, electrical, routing, power, ir, the function
checks on its netlist (gatesim), and the project's own scripts. The B0
configuration has no bump points yet, so its power and ir checks cannot
run. The copy-building and splicing scripts of the route have no check of
their own that has been seen to fail, and the wire comparison of
``flow/b0_compare.py`` reports without failing.
