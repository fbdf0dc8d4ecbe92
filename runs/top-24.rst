top-24: the top routed, and its clock tree evened out after routing
===================================================================

The first clock tree and route (top-15) finished detailed routing with 2
violations, but the route stage was not what the flow needs. Global routing
went on over 1,559 gcell edges, ``repair_design`` on the global routes
inserted 20,284 buffers for 162 slew misses (it buffers every net into the
slices for sharper edges), and the design grew from 41,891 to 53,102 cells
with the worst slack at -581.8 ps.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - Change
   * - top-16
     - the port budgets took their reference register before the wires were
       estimated
     - ``cts.tcl`` and ``route.tcl`` read the constraints after the first
       estimate, and estimate again after
   * - top-16
     - the timed global route held the late broadcast nets along the foot of
       the strip (1,559 edges over)
     - global routing without timing: 65 edges over
   * - top-18, top-19
     - placed by timing, the broadcasts' buffers lined up along the foot of
       the strip (9,043 tracks over at placement)
     - placement for routes alone: 18 tracks over at placement, 85 edges at
       the route stage, one track each beside the via stacks under the M7
       straps
   * - top-20
     - setup and hold repair on the untimed global routes added 14,500 cells
       and left 5,816 edges over
     - no repair on the global routes
   * - top-21
     - the router's only 2 violations were M5's width table and minimum area
       at the 48 nm ``clk`` pin
     - ``clk`` pin 24 nm wide: 0 violations
   * - top-22
     - balanced within 20 ps at the tree stage, the routed tree put the
       slices' registers up to 31 ps after the top's mean
     - ``repair_clock_tree`` on the routed design (top-24)

The route stage stops when global routing finds an edge without a free track.
It no longer stops on the edges that only exceed the adjusted capacity: the
85 that remain are each one track over, next to the via stacks that take the
rails up to the M7 straps, and the detailed router cleared them. Zero
overflow on the adjusted capacity was not reached.

Clock offsets
-------------

The slice's view gives a clock insertion of about 186 ps at the slow corner
and 112 ps at the fast one. With that added to each slice pin's arrival, the
slices' registers stand against the mean of the top's registers as follows
(extracted wires, ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Top mean
     - Slice pins
     - Offsets
   * - top-22 (tree stage)
     - slow
     - 571.6
     - 390.9 to 405.4
     - +5 to +20
   * - top-22 (tree stage)
     - fast
     - 347.9
     - 242.0 to 255.1
     - +6 to +19
   * - top-22 (routed)
     - slow
     - 597.6
     - 411.1 to 443.0
     - -1 to +31
   * - top-22 (routed)
     - fast
     - 374.1
     - 258.2 to 293.5
     - -4 to +31
   * - top-24 (routed, tree repaired)
     - slow
     - 613.5
     - 419.1 to 445.4
     - -8 to +18
   * - top-24 (routed, tree repaired)
     - fast
     - 383.8
     - 261.8 to 292.8
     - -10 to +21

These are the top's own figures with the slice's Liberty insertion. The flat
timing of both levels, which finding R10 names, was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Router violations
   * - top-15
     - -581.8
     - -54.0
     - 53,102
     - 2
   * - top-21
     - -505.1
     - -44.5
     - 41,426
     - 2
   * - top-22
     - -502.5
     - -46.9
     - 41,426
     - 0
   * - top-24
     - -487.4
     - -34.2
     - 41,426
     - 0

Run top-23, on slice views read while they were being rewritten, gave offsets
of -52 to +71 ps and is not kept. The setup misses are the round trips of
top-14 and the one-cycle crossings of the strip. The hold misses are the
near-memory inputs of the slices, which the flow keeps as bare feedthroughs,
so their hold follows the clock offset of each slice.
