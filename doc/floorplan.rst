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
     - 4,631.5 um2 (6,375 flops)
   * - Macro area (two of each macro)
     - 4,073 um2
   * - Core area, (4,631.5 + 4,073.0) / 0.54
     - 16,119.4 um2
   * - Core, 1,993 sites of 0.054 um by 555 rows
     - 107.62 x 149.85 um
   * - Die, with 0.54 um on every side
     - 108.70 x 150.93 um

The figures are those of the netlist of run slice-23 in ``runs/``, the RTL
at freeze, so the outline is now fixed. The top takes the width from the
slice's abstract (``build/msc_slice/final/msc_slice.lef``).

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

Where a macro's keep-out cuts a row short, the nearest M5 strap can stand in
the keep-out, and the rail then runs up to a strap pitch past its last via.
The macro clock buffers (``BUFx12``) draw 13 to 22 times the mean cell
current, so the clock tree step centres each of them on the rail via stack
nearest its leaf buffer.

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
No chain ends on a synchronizer stage. A chain may hold at most 1,625 flops,
so a slice holds at most 6,500.

Top level
---------

The top places the eight slices in one row along the south edge, ``u_slice_0``
on the west to ``u_slice_7`` on the east, all R0, and puts its own logic in a
strip that runs the full width of the die north of them. The host and
far-memory ports sit at the middle of the north edge, over the host port and
the response network. Each slice's near-memory port leaves the die straight
below the slice. The APB, reset, scan, test and MBIST pins are on the west
edge, beside the strip. ``flow/top/floorplan.tcl`` computes every size below
from the slice abstract, so a new abstract moves the outline without any edit.

Outline
~~~~~~~

The die width follows from the slice width *w*, the channel *c* between
slices and a margin *m* at each end of the row:

    W = 2m + 8w + 7c

The channel is 8 um, within the specification's 12 um, and the margin equals
a channel, so the outer slices see the same keep-out and grid as the inner
ones. Slice origins are placed on a grid of 0.144 um in x and 0.192 um in y,
the least common multiples of the M3 and M5 pitches and of the M4 and M6
pitches, so that every slice pin lies on a routing track of the top. With the
routed slice's abstract of run slice-23 (108.702 x 150.930 um) the slice
pitch is 116.784 um, each channel is 8.082 um and the die is 942.408 um wide,
against about 975 um in the plan.

The die height stacks the space under the slices, the slice, a gap of at
least 4 um (rounded up to the row grid), the strip and a margin for the north
pins:

    H = 6.336 + h + 4.194 + 79.92 + 2.16 = 243.54 um   (h = 150.93)

The space under the slices holds four rows of core inset and the 12-row band
of near-memory port buffers (up to 4.320 um), then the slices' 2 um keep-out,
rounded up to the 0.192 um grid. The gap above the slices is twice their
keep-out. It has no rows, so the wires to the slice pins turn there clear of
cell pins and rails. The die is 229,514 um2, and the specification's section
Die size derives the same outline from the slice's utilization.

Rows exist only in the strip (296 rows of 0.27 um) and in the near-memory
band, so no cell of the top can be placed beside or between the slices.

Strip height
~~~~~~~~~~~~

The strip is sized by its horizontal wiring, not by its cells, which fill
about 4% of it. The buses that run along it are listed below, with the width
that crosses the middle of the die when every merge of slice data happens
above the slices.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Request broadcast (data, byte enables, address, tag, control)
     - about 616
   * - Response bus (data, tag, error)
     - 521
   * - Far-memory request bus
     - 128
   * - Far-memory response broadcast
     - 128
   * - Total
     - about 1,400

M4 (pitch 0.048 um) and M6 (pitch 0.064 um) give 36.5 horizontal tracks per um
of strip. Half of them are left for local wiring, cell pins and the supply via
stacks, so the strip needs 1,400 / 18.2 = 77 um, rounded up to 296 rows
(79.92 um). That gives about 2,900 tracks on M4 and M6, of which the buses
take about half.

The figure of 1,400 holds because the response and far-request merges are
built as one stage above each slice (see Merge fences below). With both merges
at the middle of the die, about 3,500 wires crossed it (run top-02 in
``runs/``), and a strip of twice the height did not lower the router's
overflow.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Place
   * - North
     - ``host_*``, ``far_*`` (1,416)
     - M3, M5
     - the middle 300 um
   * - South
     - ``near_*`` (303 per slice)
     - the slice pin's layer
     - directly under the slice pin, at the same x
   * - South
     - ``clk``
     - M5
     - middle of the channel between slices 3 and 4
   * - West
     - ``pclk``, ``presetn``, ``rst_n``, ``apb_*``, ``scan_*``, ``test_mode``, ``mbist_*`` (153)
     - M4
     - beside the strip

The near-memory nets run 2 um from the die edge to the slice pin, and the flow
keeps repair off them, because the top keeps only 60 ps for this feedthrough.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the strip's rows
   * - M7
     - 0.544
     - 10.8
     - straps over the whole die, joined to the rails by via stacks and to each slice's M6 supply straps
   * - M8
     - 2.0
     - 6.0
     - mesh
   * - M9
     - 2.0
     - 6.0
     - mesh and the top's supply pins

The rails rise to M7 in one stack, so the strip's M4 and M6 carry no straps
and stay free for the buses. The V6 arrays are drawn with a cut pitch of
0.078 um and the V8 arrays with 0.114 um, wider than the grid generator's
defaults, which break the via spacing rules. The platform gives M8 and M9 no
resistance, so the flow sets them to the extraction rules' 8.4e-3 and 8.9e-3
before any drop analysis.

M8 and M9 carry no signals, so their straps are as wide as the rules allow
and stand at the wide-metal spacing of 1 um, 6 um apart for each rail. VDD
straps lie at x = 10.08 + 6k um and VSS straps at x = 7.08 + 6k um. With
straps of 1.6 um every 24 um and a single supply point under each bump, the
top's drop was 6.1% on VDD and 7.3% on VSS (run top-42). Straps of 2 um every
12 um, each bump feeding one strap, left 3.10% and 3.05% (run top-44), most of
it spent spreading the current through the mesh away from the bumps.

The bumps of each rail stand on a 48 um grid, in rows at y = 24 to 216 um.
VDD pads are centred at x = 16.08 + 48i um and VSS pads at x = 37.08 + 48i
um. Each bump is taken as a 16 um pad that lands on the three M9 straps of
its rail lying wholly under it, and feeds each at five points over 12 um of
its length. These points are the supply
sources of the top's sign-off configuration, generated by
``scripts/bump_sources.py``, and ``make check-bumps`` holds them to the
routed top's M9 straps.

Merge fences
~~~~~~~~~~~~

The response merge and the far-request merge are built as one stage above each
slice, chained eastward from slice 0 and westward from slice 7 into the output
registers at the middle of the strip. Each chain passes a relay register
between stages 1 and 2 and between stages 6 and 5. Synthesis keeps each stage
as a block, and ``flow/top/place.tcl`` fences it in an exclusive region over
its own slice's pins, found by its instance name. Only one partial response
(521 wires) and one partial far request (129 wires) then run along each half of
the strip.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - x from the slice origin (um)
     - y above the foot of the strip (um)
   * - ``u_response_merge_<s>``
     - about 525
     - 46.0 to 88.5
     - 12 to 52
   * - ``u_far_merge_<s>``
     - 131
     - 88.5 to 114.0
     - 12 to 52

The x ranges cover the slice's ``host_rsp_*`` pins (50.6 to 88.3 um from its
origin) and ``far_req_*`` pins (88.4 to 105.7 um). The far fence reaches into
the channel. The fences stand off the foot of the strip, because the request
and far-response broadcasts to the slices run along the lowest rows, next to
the pins they feed. With the fences at the foot (run top-07) both shared the
same rows and global routing overflowed by 30,695 tracks. Clock, repair and
hold buffers join no group, so the fences leave the rows below, above and
between them free.

Placement and scan
~~~~~~~~~~~~~~~~~~

The top's cells are placed for routes alone, at a target density of 0.30. At
0.60 they packed at the middle of the strip, next to the slices' north pins,
and the router could not close there. Placed by timing, the broadcasts'
buffers lined up along the foot of the strip and global routing overflowed by
9,043 tracks, at about the same slack.

After global placement ``flow/top/scan.tcl`` puts the top's scan flip-flops
(4,780 in run top-05, 8,066 counted from the current RTL) at the heads of the
32 chains, about the same count on each, west to east, so that chain *c* feeds
``scan_in[c mod 4]`` of slice *c* / 4. The pclk flip-flops come first, and a
lock-up latch (``DLLx1``) on pclk follows the last of them. A synchronizer's
first stage is always followed by its own second stage. With the current RTL
each top chain then holds at most 253 + 1,625 = 1,878 flip-flops, within the
2,000 of the specification, as long as each slice chain stays within 1,625.

Setup is repaired in three passes: RVT and LVT, then SLVT, then RVT and LVT
again. Between the last two the flow swaps SLVT cells back to LVT, those with
the most setup slack first, in timed batches of 250, until no SLVT cell keeps
more than 10 ps of setup slack or the share is down to 20%. The same
procedure runs after the clock tree and on global routes.

Signal wires are estimated at 0.264 fF and 34.2 ohm for each um of
placement estimate, as measured net by net on the routed top of run top-47
against OpenROAD's extraction, which sign-off runs (``make
wire-calibration``; the 22,412 signal nets of 40 um or more). The earlier
value of 0.38 fF/um, taken from the strip's buses in run top-29, read the
same placement 103 ps worse (-141.6 ps against -38.6 ps). On run top-52's
routed top the same measurement gives 0.241 fF/um and 32.9 ohm/um, so the
estimate is about 9% pessimistic on average.

After the first setup repair, the nets of 25 um or more on the paths that
still miss are given M6 and M7, where the wire has 12 ohm/um against 34 on
average, and setup is repaired again, for up to three rounds. In run top-52
these were the 11 nets of one chain, slice 7's response valid to the
centre's decision registers (eleven ``BUFx12f`` stages about 40 um apart),
and the placed slack went from -72.8 ps to +9.0 ps at the slow corner. The
layers are stored with the nets, and the router kept 99.5% of their wire on
M6 and M7 (``scripts/net_layers.py`` on the final DEF). The layout tool
gives the layers through its hook (see ``tools/README.rst``); without it
the flow repairs on the average values alone.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge in the channel between slices 3 and 4 and
rises through the channel, which has no rows, to a root buffer
(``BUFx16f``) at the middle of the strip, straight above the pin. The tree
builder hangs the top's registers below it. Each slice clock pin gets a feed
of its own from the root buffer's output instead (DR-10): a chain of
``BUFx12f`` cells along the foot of the strip, at most 60 um apart, with as
many stages as it needs to reach its aim. The aim is the mean clock arrival
at the top's registers less the slice's insertion delay from its timing view
(``max_clock_tree_path``, about 190 ps at the slow corner and 115 ps at the
fast one), so that the slices' own registers are clocked with the top's.
``flow/top/slice_clocks.tcl`` builds the feeds after the tree and keeps
repair off them.

The feeds are trimmed by swapping the threshold voltage of their stages,
which keeps every footprint and wire, so that a routed design can be trimmed
too. After the tree and again after the routed repair, each feed is first
brought to the aim at the slow corner. Each slice's feed is then trimmed for
the most slack on its own paths at both corners, because wire delay keeps its
value at the fast corner while the cells' delay shrinks, and the long feeds
of slices 0, 1, 6 and 7 otherwise arrive late there.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean (ps)
     - Slice clock pins (ps)
     - Aim (ps)
   * - slow
     - 636.3
     - 445.5 to 461.0
     - 439.7
   * - fast
     - 381.6
     - 256.9 to 283.5
     - 262.5

The table gives run top-52 on extracted wires; the port registers' clocks lie
within -9.6 and +12.8 ps of their mean at the slow corner (+41.1 ps in run
top-47). Slices 0 and 7 stand furthest from their aims at the fast corner,
where the trim balances a setup miss at the slow corner against a hold miss
at the fast one on their near-memory inputs. Shorter feed stages do not cure
it: with stages of at most 40 um and each feed's head beside the root (run
top-50), the far feeds needed more stages, arrived 26 ps late at the slow
corner and 36 ps late at the fast one after the routed repair, and slice 0
missed hold by 33.2 ps. Global
routes lead some clock nets round the crowded foot of the strip, so
``flow/top/route.tcl`` evens out the routed tree before the rows are filled.

The constraints are read again once the tree is built, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired at
both corners, the shift paths included, with a hold margin of 10 ps.

Routing
~~~~~~~

Signals are routed on M2 to M7 and the supply mesh holds M8 and M9. Global
routing keeps 30% of M2 and M3 and 15% of M4 to M7 for detailed routing, since
M4 to M7 carry no cell pins in the strip. It routes without timing: timed, it
held about a thousand late broadcast nets straight along the foot of the strip
and overflowed there. The route stage stops where a gcell edge has no free
track, and counts the edges that exceed the adjusted capacity.

Setup and hold are repaired once more on the global routes, without a
``repair_design`` pass, which on global routes buffered every net into the
slices for sharper edges. The rows are filled with plain fillers after
detailed routing.

The ECO stage repairs setup and hold on the extracted routes, then upsizes
the small buffers (``BUFx2`` to ``BUFx6f``) whose output edge is slower than
40 ps on the paths that still miss into the top's registers to ``BUFx12f``
of the same threshold voltage, legalizes them and routes their nets again.
In run top-47 slice 7's MBIST result reached the centre 26.3 ps late through
such a chain of slew-repair buffers, which the timing repair had left; in
run top-52 the step upsized 26 buffers on 8 paths, and no path into a top
register misses. Paths into the slices and to the ports are left to the feed
trims, since their slack follows the slices' clocks.

Last, each near-memory input buffer gets the threshold voltage that leaves its
slice pin the most slack, taking setup at the slow corner and hold at both.
The worst setup and the worst hold into a slice fall on different pins, and
each pin's own buffer moves that pin alone. A twin keeps the footprint, so no
wire changes. The feeds are trimmed once more between two such passes. In run
top-57 the passes gave 624 and 218 buffers another threshold voltage, and the
least slack of slices 0 and 7 rose from about -16 ps to -11 ps.

The moves stage (``flow/top/moves.tcl``, after the ECO and before the ports
stage) mends two kinds of late path that no repair after placement reaches,
since none moves a register or its clock pin:

* A register that ends a late path behind a chain of repeaters, whose output
  has the slack to carry that chain, moves to the chain's head beside the
  gate that drives it; the chain keeps its place and wires and carries the
  register's output to the old loads. The register takes the nearest clock
  leaf of its own tree, and its scan inputs are repeated every 50 um.
  Placement had put ``u_far_arbiter.slice_rsp_valid[0]`` toward slice 0 and
  the gates that decode its next value 186 um east with the rest of the far
  arbiter; after the move the path from ``far_rsp_valid`` runs east to the
  gates only.
* A register that starts a late path into an output port takes a clock
  branch of its own: a chain of one to three buffers of the tree's flavour
  from a net of the same root within 60 um, together with a flip-flop on the
  same clock net that feeds it alone (a synchronizer's first stage). The
  gain it asks for is what the path needs without the credit for the clock
  path that it shares with its budget's reference register, since in flat
  timing that register lies inside a slice. The chain must keep the register
  within the sign-off's port skew limit (41.65 ps of the mean port-register
  arrival, 7 ps of it kept in hand for the difference between the flow's
  mean and the sign-off's) at WC and BC, its clock slew at WC under 50 ps,
  and 20 ps of hold on the group's paths. Where those limits leave the path
  short of its need, the nets of its port paths that run over 1.3 times
  their pins' span and 5 um are routed again, held to that length on M4 to
  M7. The core reset synchronizer, whose release closes the four handshake
  outputs, stands beside the reset input 310 um from their gates; its
  branch, three BUFx2 from ``clknet_leaf_10``, clocks it 25.0 ps before the
  mean at WC, and four of its release's nets, 58 to 102 um long for spans of
  36 to 49 um, were routed again at 43 to 58 um (run top-87).

Only the changed nets are routed again. Where a path through a changed
register still misses on the extracted routes, one round of setup or hold
repair follows. The stage writes the reclocked registers' offsets from the
mean and their clock slew, on the extracted routes, to
``reports/moved_clocks.rpt``.

No port budget credits the clock path that a slice's registers share with the
reference register, so on-chip variation takes a tenth of both insertion
delays from every near-memory window. An SLVT tree shortens them: with every
clock buffer of run top-54's routed design at SLVT, the sum of setup at the
slow corner and hold at the fast one on each slice's inputs rose from about 0
to +22 ps. Built with SLVT buffers from the start, the tree gave the middle
slices windows of +8 to +15 ps, but the repair after it met timing with only
6.3% SLVT cells and the routed strip missed by 127.6 ps (run top-55), and
with a 40 ps repair margin the end slices still missed hold by 24.9 ps (run
top-56). Neither is adopted.

Checks
~~~~~~

Run ``make check-floorplan`` to hold both placed levels to the rules below,
and ``make check-channels`` for the channel widths. ``make check-slvt`` counts
the SLVT share in the final DEF of each level, since the top's ECO and ports
stages add SLVT cells after placement. Each script prints what it checked and every failure, and
exits non-zero on a failure or on an input it cannot read.
``make check-floorplan-selftest`` shows each check failing on the bad inputs
in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Slice
     - Top
   * - Utilization (cells, taps and macros over the core)
     - 54%, within 3 points
     - reported only
   * - Keep-out around every macro or slice
     - 2 um
     - 2 um
   * - Macros
     - way 0 MY on the west half, way 1 R0 on the east half, each a tag and a
       sector macro; line buffers between them, within a quarter of the die
       height of the south edge
     - eight slices in one row, R0, in order, at most 10 um above the south
       edge, and every cell of the top above them
   * - Pin sides
     - ``near_*`` south, every other pin north
     - ``host_*`` and ``far_*`` north, in the middle half; ``near_*`` south,
       each within 0.05 um of its slice pin's x; ``clk`` south, between slices
       3 and 4; APB, reset, scan, test and MBIST pins west
   * - Channels
     - none
     - at most 12 um
   * - Scan chains
     - at most 4, of at most 1,625 flip-flops, every scan flip-flop on one
     - at most 32, of at most 2,000 flip-flops, each slice counted at 1,625,
       every scan flip-flop of the top on one
   * - Layers
     - signal pins and wires up to M6, routing setting M6
     - signal pins and wires up to M7, supply on M8 and M9, routing setting M7
   * - SLVT cells
     - at most 28%
     - at most 28%
