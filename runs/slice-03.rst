slice-03: setup repair with pin swaps
=====================================

The first placement of the slice RTL (slice-02) ended 48 ps short at the slow
corner, with 10.4 ns of total negative slack over many endpoints. The worst
paths started at the far builder's fill pointer and ended in the in-flight
table's writeback counters, the near builder's credits and the request
queue's retry counts, through about 30 levels of logic:

.. code-block:: text

   -48.2  30  u_far.fill_pointer[2]/QN  u_table.writeback_count[10][6]/D
   -44.8  32  u_table.evictor_vector[0][60]/QN  u_table.evictor_valid[0]/D
   -44.6  29  u_far.fill_pointer[2]/QN  u_near.credits[3]/D

Cause
-----

The setup repair ran with pin swaps and logic rebuilds turned off, to keep
the netlist close to the synthesized one. On this netlist that left repair
with sizing and buffering alone, which cannot shorten a path of 30 levels.

Fix
---

The repair now runs with its default moves, pin swaps and local rebuilds
included. These keep the function, and the equivalence check runs on the
synthesized netlist in any case.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT share
   * - slice-02
     - -48.2
     - -10,429.8
     - 39,282
     - 21.7%
   * - slice-03
     - -17.9
     - -40.8
     - 39,992
     - 24.5%

The same paths stayed worst, and were sent back to the RTL. The next RTL
(slice-04) shortened them, and placement then met the clock with 41.8 ps
to spare. Timing here is at placement with ideal clocks, before the clock
tree, so it is an estimate.
