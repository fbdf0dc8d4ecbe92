top-02: congestion at the middle of the strip
=============================================

The first placement of the top (top-01) used a strip of 80 um and a target
density of 0.60. Setup met on the top's own paths, but global routing ended
far from a routable state:

.. code-block:: text

   [INFO GRT-9038] Overflow: 404720 tracks on 317276 gcell edges, 217511 edges short of tracks.
   [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 395% near (361.4, 67.3) um.

Cause
-----

Nearly all of the top's cells sat between x = 400 and 600 um, in the lower
third of the strip, next to the slices' north pins. Counting the nets by their
extent in x, about 3,500 cross the middle of the die, against the 1,400 that
the strip was sized for. The response and far-request merges are built as
single gates that each take bits of two or three slices, so the placer pulled
them to the middle and every slice's 512-bit response and 128-bit far request
runs there on its own. The overflow over the slices is a result: with M1 to
M6 blocked there, the router detoured nets it could not fit in the strip.

To tell wiring capacity from local crowding, top-02 doubled the strip to 160
um with the same netlist and density. The overflow stayed the same, so the
strip height is not what limits routing.

Fix
---

top-03 placed the cells at a target density of 0.30 with routability driving
the placer, on the 80 um strip. The cells then spread over the strip and the
overflow fell by a factor of twelve, with no gcell above 100% of what
detailed routing can fill (the tightest at 103%).

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Density
     - Overflow (tracks)
     - Die above 100%
     - WNS (ps)
   * - top-01
     - 80
     - 0.60
     - 404,720
     - 14%
     - -18.8
   * - top-02
     - 160
     - 0.60
     - 402,272
     - 10%
     - -20.8
   * - top-03
     - 80
     - 0.30
     - 33,481
     - 0.0%
     - 53.9

The strip stays at 80 um. Global routing in top-03 uses 51% of M4 and 49% of
M6, but the crossing count of 3,500 is still more than twice the plan's.
Merges built along the strip (one gate group per
slice, kept as a module and fenced above its slice) would bring it back to
about 1,400. Timing in these runs covers the top's own paths only, because
no slice timing view exists yet, and the clocks are ideal. Detailed routing
was not run.
