slice-17: line buffer pins under the M5 tracks
===============================================

The RTL with the new landing updates and replay arbitration synthesizes to
28,805 cells and 6,345 flops, and its core is 1,984 sites wide against 1,993
before. Placement, the clock tree and global routing ran as on slice-16, with
14.2 ps of setup and 11.2 ps of hold slack after repair at global routing. The
detailed router then left 653 violations, and extraction stopped on the shorts:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_06348_ net:VDD
       bbox = (62.4200, 9.0000) - (62.4370, 9.0240) on Layer M4
   violation type: Short
       srcs: net:_06410_ net:VSS
       bbox = (45.7960, 8.6880) - (45.8170, 8.7120) on Layer M4
   [ERROR RCX-0577] 69 faults of the layout; no parasitics are kept.

All of them lie on the pin edges of the two line buffers, 417 at x = 62.4 um
(``u_buffer.u_line_low``, pins facing east) and 236 at x = 45.8 um
(``u_buffer.u_line_high``, pins facing west), over the whole pin column from
y = 8.6 to 40.5 um. 649 are on M4 and 4 on M5.

Cause
-----

The ``fakeregfile_128x64`` pins are 24 nm squares on the M4 edge, and its
VDD and VSS stripes on M4 start 48 nm from that edge, 24 nm short of the pins.
Its M4 obstruction leaves the pins and that gap open. The seam between the
buffers was the site nearest the middle of the core, 54.108 um with the new
width, so the east buffer's pins spanned x = 62.444 to 62.468 um and the M5
track at 62.460 um crossed every one of them. The west buffer's pins had the
track at 45.756 um over them in the same way. The router took each pin by a
VIA45 on that track:

.. code-block:: text

   NEW M4 ( 62460 8988 ) RECT ( 11 -12 61 12 )
   NEW M4 ( 62460 8988 ) VIA45

The via's M4 enclosure reaches 23 nm each side of the track, to 62.437 um,
17 nm from the stripe end at 62.420 um, where 24 nm is needed. On the west
buffer the router's min-area patches ran onto the stripes, which start at
45.796 um, and shorted. With the old width the seam lay at 54.378 um and the
nearest tracks fell 10 and 22 nm outside the two pin edges, so no track
crossed a pin.

Fix
---

``flow/slice/floorplan.tcl`` now moves the seam by whole sites, up to eight
either way from the middle, until the nearest M5 track beyond each pin edge
lies 12 to 20 nm outside the macro, and stops if no site qualifies. For this
netlist the seam moved four sites east, to 54.324 um, with the tracks 16 nm
outside both pin edges. No check was changed. Run slice-18 took the slice from
the floorplan to GDS with it in 85 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Seam (um)
     - Router violations
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - slice-17
     - 54.108
     - 653
     - 14.2 at global route
     - 11.2 at global route
     - 33,829
   * - slice-18
     - 54.324
     - 0
     - 5.8
     - 6.3
     - 33,530

The slice-18 figures are on extracted wires. Global routing ended with two
gcell edges over the adjusted capacity, both with free tracks, and the ECO
stage found no miss. Setup fell from 31.1 ps on slice-16 to 5.8 ps, on the
near-memory output ``near_wr_meta[0]`` at the slow corner, which has 600 ps
outside the pin. The fast corner holds by 6.3 ps, and so do the scan shift
paths. The path from ``u_far.pick_sector`` (65 loads)
to ``u_far.fill_ordered``, which synthesis reported at -49.4 ps with ideal
clocks and fan-out wires, meets by 79.0 ps after placement and by 81.3 ps on
extracted wires.

Sign-off
--------

The sign-off run on slice-18 (timing, clocks, electrical, routing, design
rules, LVS, drop, power, placement, macros, grid, antenna, structure,
crossings, equivalence and the RTL check) ended with this verdict:

.. code-block:: text

   SIGNOFF PARTIAL msc_slice (not signed off): 15 passed; not applicable: antenna;
   not run: lock, design, bench, coverage, mutants, gatesim, size, frozen, corners,
   parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The checks that were not run were left out of this run on purpose, and the
antenna check does not apply because the kit has no antenna rules. The design
rule deck ran on 36 of the die's 176 windows. Two of them hold the line buffer
pin edges, both edges from y = 8.6 to 10 um and the east edge up to 19.5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup slack, slow corner (ps)
     - 5.8
     - 27.9
   * - Hold slack, fast corner (ps)
     - 6.3
     - 7.5
   * - Scan shift hold (ps)
     - 6.3
     - 7.5
   * - Clock skew / port skew (ps)
     - 8.8 / 4.3
     - 9.3 / 5.0
   * - Static drop (% of supply)
     - not run
     - 0.52
   * - Power (mW)
     - not run
     - 61.0

Both figures of setup belong to the same path from ``u_near.near_wr_meta[0]``,
with about the same launch clock (198.0 and 197.3 ps). The flow takes the
capture clock of the 600 ps budget at 168.9 ps (``u_queue.staging_data[351]``)
and adds 6.8 ps of reconvergence credit, while sign-off takes it at 195.6 ps
(``u_table.frame[5][18]``). The required time therefore differs by 20 ps and
the arrival by 2 ps. Why the two reference arrivals differ was not traced.

Note that the repeat of the flow on the committed RTL wrote the same DEF and
netlist as the signed-off run. One more run of the flow (slice-19) picked up
RTL edits that were not yet committed (30,667 cells and 6,375 flops, a core of
2,005 sites). The seam then moved one site, and the router again left no
violation, with 18.9 ps of setup and 4.8 ps of hold. That run was not signed
off, and the build folder was rebuilt from the committed RTL after it.
