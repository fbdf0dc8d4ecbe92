top-08: merge fences over the slices, off the foot of the strip
===============================================================

The RTL now chains the response and far-request merges along the strip, one
stage above each slice, and synthesis keeps the stages as blocks
(``u_response_merge_0`` to ``_7``, about 525 cells each, and ``u_far_merge_0``
to ``_7``, 131 cells each). ``flow/top/place.tcl`` fences each stage above its
own slice's pins in an exclusive region, found by the stage's instance name.
These are also the first top runs timed into the slices, through the routed
slice's timing views (slice-16).

Cause
-----

In top-07 the fences took the lowest 16 um of the strip, right above the
pins. Global routing overflowed by 30,695 tracks, every one of them on a
horizontal layer between y = 150 and 190 um, the lowest 35 um of the strip,
with the upper half of the strip nearly empty:

.. code-block:: text

   M4             2176771        837394           38.47%             2 /  0 / 9508
   M6             1535399        598266           38.96%             2 /  0 / 15329
   Total         14442480       3516560           24.35%             7 /  6 / 30695

The chains (521 and 129 wires leaving each fence) then ran in the same rows
as the request and far-response broadcasts, whose buffers sit next to the
slice pins they drive.

Fix
---

top-08 moved the fences to 28 to 72 um above the foot of the strip. The
merge cells gather at the lower edge of their fences, so the chains run about
30 um above the broadcasts.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences (um above the strip foot)
     - Overflow (tracks)
     - WNS (ps)
     - Cells
     - SLVT
   * - top-07
     - 0 to 16
     - 30,695
     - -217.6
     - 36,160
     - 35.1%
   * - top-08
     - 28 to 72
     - 11,773
     - -129.5
     - 33,011
     - 41.6%

Both runs used the layer adjustment of 0.3 on M2 to M7. The worst path of
both starts at the response network's skid register and returns to its output
register through every merge stage, see top-14. The SLVT share, over the limit
of 28%, is taken up in top-12.
