top-12: SLVT given back after setup repair
==========================================

Setup repair at placement is free to use SLVT cells. In top-09 it turned
41.9% of the top's cells to SLVT, against the limit of 28% in the
specification, because most of the failing ends lie on paths that no sizing
closes (see top-14), and repair spends on them to the end.

Trials
------

top-10 barred SLVT from setup repair. The worst slack fell from -128.1 to
-337.6 ps, so the top's late paths do need SLVT on their gates. top-11 ran a
single setup repair with SLVT allowed and then swapped SLVT cells back. It
ended at -197.0 ps: without the RVT and LVT pass first, the repair took a
different course and ended 70 ps worse.

Fix
---

``repair_setup`` in ``flow/top/settings.tcl`` now repairs in three passes:
RVT and LVT only, then SLVT allowed, then RVT and LVT again. Between the last
two, ``recover_slvt`` swaps SLVT cells for their LVT twins, those with the most
setup slack first, in batches of 250 that are timed one after the other, and
stops when no SLVT cell keeps more than 20 ps of setup slack or the share
reaches 20%.

.. code-block:: text

   SLVT recovery 1: 14394 of 33914 cells SLVT, 6304 with over 20 ps
   ...
   SLVT recovery 25: 8441 of 33914 cells SLVT, 0 with over 20 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - Cells
   * - top-09
     - RVT and LVT, then SLVT
     - -128.1
     - -81.4
     - 41.9%
     - 33,410
   * - top-10
     - RVT and LVT only
     - -337.6
     - -274.3
     - 0.0%
     - 33,452
   * - top-11
     - SLVT, then recovery
     - -197.0
     - -156.5
     - 24.0%
     - 35,242
   * - top-12
     - RVT and LVT, SLVT, recovery, RVT and LVT
     - -131.0
     - -90.8
     - 26.1%
     - 33,281

The same procedure runs after the clock tree and on global routes. The
recovery leaves alone the SLVT cells on failing paths, so the share stays near
26% while the top misses timing. It should fall once the RTL round trips of
top-14 are gone.
