slice-12: first route and two floorplan faults
===============================================

The first clock tree and route of the slice-11 netlist reached global routing
without overflow and with 16.8 ps of setup and 10.1 ps of hold slack after
repair. The detailed router then left four violations, and the fill step
stopped:

.. code-block:: text

   violation type: Metal Spacing   net:_06504_ inst:u_pipeline.u_sector_way0.u_macro
       bbox = (8.8760, 84.5760) - (8.9630, 84.6240) on Layer M4
   violation type: Metal Spacing   net:_06472_ inst:u_pipeline.u_sector_way1.u_macro
   violation type: Min Area        net:clk   (54.336, 150.581) on Layer M5
   violation type: Width Table     net:clk   (54.324, 150.530) on Layer M5
   [ERROR DPL-0050] No fillers found for LVTN.

Cause
-----

Each tag macro stood directly on its sector macro. The tag macro's lowest
pin (``rd_out[0]``) lies 48 nm above its edge, so the router's access to it
came within 36 nm of the sector macro's M4 obstruction, where a wide shape
needs 72 nm. The ``clk`` pin was drawn 48 nm wide, and M5 allows only the
widths of its width table (24 nm, 120 nm and up). The fill step offered only
RVT fillers, and rows that hold LVT or SLVT cells need fillers of their own
implant.

Fix
---

The floorplan now puts each tag macro two rows (0.54 um) above its sector
macro, and draws ``clk`` 24 nm wide (``flow/slice/floorplan.tcl``). The fill
step offers the fillers of all three flavours. The band north of the tag
macros shrinks from 24.4 to 23.8 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup at global route (ps)
     - Hold at global route (ps)
     - Filled
   * - slice-12
     - 4
     - 16.8
     - 10.1
     - No
   * - slice-13
     - 0
     - 23.8
     - 10.1
     - Yes

On extracted wires slice-13 has 29.4 ps of setup and 4.6 ps of hold slack.
