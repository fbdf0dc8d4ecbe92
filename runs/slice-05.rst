slice-05: rails beside the line buffers
========================================

The power grid step warned that the VSS rail on M2 at y = 44.28 um, running
from x = 44.10 to 70.98 um just above the line buffers, had no via to the M5
straps along more than two strap pitches. The warning is kept in
``tools/logs/slice-05-grid.txt``.

Cause
-----

Rows are cut 2 um around each macro, and the macro grid's halo, inside which
the cell grid drops its straps, was 2 um as well. The first rail above the
line buffers therefore lay right at the edge where the M5 straps ended, and
no via fitted. That rail was fed only through its ends.

Fix
---

The macro grid's halo is now 1 um, so the cell straps run on past the first
rail and drop a via onto it. The grid check then found every shape of both
nets connected and the step printed no warning. Placement timing moved with
the new RTL of this run, not with the grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Rails without vias
     - WNS (ps)
     - Global-route overflow (gcell edges)
   * - slice-04
     - 1
     - 41.8
     - 50
   * - slice-05
     - 0
     - 39.0
     - 29

The static drop was not analysed here, as that needs the routed design.
