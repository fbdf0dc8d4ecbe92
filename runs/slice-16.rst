slice-16: routed slice and first whole sign-off
================================================

This run takes the slice-11 netlist from placement to GDS with the floorplan
of slice-13. The clock tree, global routing and detailed routing each ran
within a minute, and the whole flow from the floorplan to the GDS takes
about two minutes on 8 threads. Global routing ended without overflow (three
gcell edges over the adjusted capacity, all with free tracks), and the router
left no violation.

Clock tree
----------

The tree is built on the registers alone, with clock wires estimated on M5
and a skew limit of 30 ps. Each macro's clock pins are then driven by a
``BUFx12`` on the parent net of the nearest leaf, because one macro clock pin
loads about as much as 40 flops. Hung directly on a leaf, the line buffer
macro ran 40 ps behind the registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - Register latency, min to max (ps)
     - 181.2 to 191.1
     - 101.5 to 113.8
   * - Port registers from the mean, worst (ps)
     - 4.4
     - 5.8
   * - Macro clock pins from the mean (ps)
     - +4.0 to +20.1
     - up to +13.7

Cause and fix
-------------

The routed timing first came from constraints that were read before
extraction, so the port budgets were counted from the mean clock arrival of
the estimated wires. The route, ECO and finish stages now read the
constraints again once the extracted wires are in. That moved setup from
29.4 to 31.1 ps and hold from 4.6 to 3.2 ps, within 1.3 ps of the sign-off
figures below. The ECO stage found no miss and kept the routed design.

The first sign-off run failed the deck's rule M4.S.2 at 42 places along the
east-facing line buffer. The GDS merge had drawn the macros' LEF pins into
their otherwise empty cells, and the line buffer's M4 supply stripes end
24 nm from its signal pins. The merge now leaves the kit's macros without
layout, as the stock flow does. The design check then passed on two draws of
windows, and LVS took the macros as black boxes at their LEF pins.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup slack, slow corner (ps)
     - 31.1
     - 32.4
   * - Hold slack, fast corner (ps)
     - 3.2
     - 3.5
   * - Scan shift hold (ps)
     - 3.2
     - 3.5
   * - Clock skew / port skew (ps)
     - 9.8 / 4.4
     - 12.8 / 6.1
   * - Clock slew at registers (ps)
     - 38.9 (slow corner)
     - 27.4 (typical corner)
   * - Static drop (% of supply)
     - not run
     - 0.52
   * - Power (mW)
     - not run
     - 60.7, of which 44.8 in the macros

Timing, clocks, electrical, SDC, placement, routing, grid, power, drop, LVS,
equivalence and the RTL check pass. With the two settings added to the
configuration, structure and crossings pass too. The bench, coverage,
mutant and gate-level simulation checks fail for reasons outside the layout,
and are listed in ``signoff/pending`` with the record check. The hold slack
of the near-memory read inputs is the smallest margin in the slice (see
slice-14), and the top's flat timing has to confirm it.
