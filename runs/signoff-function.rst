.. ======================================================================
.. signoff-function.rst
.. Function checks of the sign-off command
.. ======================================================================

=======================================
Run 3: sign-off function checks, A0
=======================================

1 What was run
==============

``signoff run signoff/oilbird_rsv.toml --only lock,design,bench,mutants``
at commit c5b6dd5 (LANES = 4). Coverage and gate-level simulation were not
run.

2 Results
=========

The command's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   ERROR mutants      1 of 2 items passed, 181 s
           error run: with no mutant on, run test=workload of oilbird_rsv_tb
           does not pass on the RTL as Yosys reads it: ... BENCH CHECK AW to
           8001c2b600: second payload burst of pass 0 tile (19, 17) core 5
           has 15 beats, expected 2 (payload 18 beats)
   PASS  bench        12 of 12 items passed, 190 s
   figures: bench_tile_cycles=64.02 bench_lanes=4 bench_raw_tile_cycles=64

The bench passes on the RTL. The mutant check could draw no mutant,
because every run of the bench fails on the design as Yosys reads and
flattens it, at the first tile whose payload needs a second burst.

3 Diagnosis so far
==================

The RTL passes every run in Verilator both from zero and from random
initial state (``--x-initial unique``, seeds 1 to 3). Each unit read by
Yosys with the command's own read script and put back alone into the RTL
bench passes the workload: the write master, the write tracker, the whole
datapath (also in the datapath's unit bench, at random starts) and the
control units together. The flat design built without random initial
state fails in the same way, so the fault is not an uninitialized
register. The top level with its reset synchronizers, read flat with the
units left as they are, passes as well, and so does the whole design when
every module is read flat on its own and the modules are put back in
their hierarchy. Keeping the clock gate out of the mutants
(``[[mutants.keep]]``) did not change the result. Only the design
flattened as one module fails, so the fault lies in an optimization
across module boundaries or in how Verilator schedules the single flat
module, and it is not found yet. Synthesis flattens the design too, so
the gate-level simulation of the netlist is the next check to run. The item stays open in
``signoff/pending``, and CI runs the check so that it shows there.

A first cause of the same symptom was found and fixed on the way (commit
c5b6dd5): the ingress returned write credits early, which overflowed the
staging write queue at LANES = 8.

4 Not checked
=============

Coverage, gate-level simulation, equivalence, structure and crossings
were not run in this run.
