Floorplan
=========

Slice
-----

The slice is a rectangle of fixed height whose width follows the synthesized
netlist. The two ways of the metadata cache stand on the west and east edges,
the line buffer stands at the middle of the south edge over the near-memory
port, and the links to the top enter along the whole north edge. Every port is
registered next to its pin.

Outline
~~~~~~~

The core holds the cells and macros at 54% utilization. The height is fixed at
555 rows of 0.27 um (149.85 um), so that all eight slices and the strip above
them fit the die height of the plan, and the width is found from the area.
Each flop is counted at the size of its scan twin, because the flops are
swapped after the floorplan. The floorplan script measures the netlist and
prints the outline, so you can repeat the figures below from its log.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area of the synthesized netlist, flops as scan flops
     - 4,632 um2 (6,343 flops)
   * - Macro area (two of each macro)
     - 4,073 um2
   * - Core area, (4,632 + 4,073) / 0.54
     - 16,120 um2
   * - Core, 1,993 sites of 0.054 um by 555 rows
     - 107.62 x 149.85 um
   * - Die, with 0.54 um on every side
     - 108.70 x 150.93 um

The figures are those of the netlist of run slice-11 in ``runs/``. A change
of the RTL changes the width, and the top must take the width from the
slice's abstract (``build/msc_slice/floorplan/msc_slice.lef``) once the
outline is frozen.

Macros
~~~~~~

The script finds each macro by its master, and takes the lower of two
instance names in name order as way 0 or line buffer 0. All macro pins lie on
the M4 west edge of the macro, so the orientation decides where they face.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - Sector macro, way 0 (``fakeram_256x128``)
     - West edge, south corner
     - MY
     - East
   * - Tag macro, way 0 (``fakeram7_256x32``)
     - West edge, on the sector macro
     - MY
     - East
   * - Sector macro, way 1
     - East edge, south corner
     - R0
     - West
   * - Tag macro, way 1
     - East edge, on the sector macro
     - R0
     - West
   * - Line buffer 0 (``fakeregfile_128x64``)
     - Middle of the south edge, west of the centre line
     - R0
     - West
   * - Line buffer 1
     - Middle of the south edge, east of the centre line
     - MY
     - East

The two columns of way macros are 126 um tall, which leaves a band of about
24 um along the north edge free over the whole width for the port registers
of the top links. The line buffers stand back to back 8.1 um above the south
edge, so that the near-memory port registers get a band under them and the
read and write data of both buffers leave on opposite sides.

Rows are cut 2 um around every macro, and no cell is placed there. The cell
grid's M5 straps stop 1 um from a macro, closer than the rows, because the
first rail beside a macro otherwise gets no via to the straps.

Pins
~~~~

Pins lie on M3 and M5 on the north and south edges only, every second track.
``clk`` is fixed at the middle of the north edge on M5. The other north-edge
pins are grouped by interface, west to east, and each group gets a stretch of
the edge in proportion to its pin count plus 16 spare slots.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
   * - Test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``mbist_*``
     - North, west end
   * - Configuration
     - ``cfg_*``
     - North
   * - Request
     - ``host_req_*``
     - North
   * - Response
     - ``host_rsp_*``
     - North, across the middle
   * - Far memory
     - ``far_*``
     - North, east end
   * - Near memory
     - ``near_*``
     - South, under the line buffers, from 12 um west of them to 12 um
       east of them

The near-memory pins sit at the same offset from the slice's west edge in
every copy, since all copies use one abstract.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps over the cells
     - 0.12
     - 5.4
   * - M6
     - Horizontal straps, the slice's supply pins
     - 0.288
     - 5.4
   * - M5
     - Vertical straps over each macro, across its M4 supply pins
     - 0.12
     - 2.4

Taps and end caps (``TAPCELL_ASAP7_75t_R``) are placed every 25 um along each
row, inside the kit's 30 um rule. The top reaches the M6 straps through via
stacks from its M8 and M9 mesh.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6. M1 carries only the
cells' pins and rails, and nothing of the slice lies above M6, which the top
keeps for its own signals and its mesh.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan, with ``scan_en``
on its enable. After global placement the flops are stitched by place into
four chains, ``scan_in[k]`` to ``scan_out[k]``. The flops are sorted west to
east into four strips of equal count, and each chain runs down the west half
of its strip and up the east half, so it starts and ends near the north edge.
No chain ends on a synchronizer stage. A chain may hold at most 1,600 flops,
so a slice holds at most 6,400.
