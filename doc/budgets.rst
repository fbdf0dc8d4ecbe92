Slice timing budgets
====================

Every signal between the top and a slice is registered at both ends, so each
port path of the slice runs from a pin to its first register or from its last
register to a pin. The cycle of 833 ps is split between the two levels at
every such port, and the slice constraints give the top's share as the delay
outside the pin. Budgets count from the mean clock arrival at the slice's
registers, so the top must clock its own registers with the slice's (the
architecture plan, section Floorplan).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Cycle (ps)
     - Top (ps)
     - Slice (ps)
     - Outside delay, max / min (ps)
   * - ``host_req_*``, ``host_rsp_*``, ``far_*``, ``cfg_*`` but
       ``cfg_slice_id``, ``mbist_*``, ``rst_n``, ``test_mode``, ``scan_*``
     - north
     - 833
     - 458
     - 375
     - 458 / 0
   * - ``near_*``
     - south
     - 833
     - 600
     - 233
     - 600 / 0

The north-edge share gives the top 458 ps (55% of the cycle) to carry a
signal between its register and the slice pin along the strip. The slice
keeps 375 ps for a
pin buffer, the wire to the port register and its setup, or for the
clock-to-output of the port register and the wire to the pin.

The near-memory ports leave 293 ps of the cycle inside the block, because
the specification gives the subchannel controller 540 ps outside it. Of the
293 ps, the top keeps 60 ps for the feedthrough from the slice's south edge to
the die edge and for the offset between the slice registers' clock and the
top's mean arrival. The slice takes the other 233 ps, so its constraints put
540 + 60 = 600 ps outside each near-memory pin.

The minimum delay is 0 at every port. Each level closes hold as if the other
side added no delay, and flat timing across both levels checks the real
figure.

The same absolute delays hold in all three modes. In scan shift the period is
10 ns, so the port paths have ample room there.

Near-memory windows
-------------------

A port path from a pin to the first register, or from the last register to
a pin, has a window. Setup at the slow corner and hold at the fast corner
share it, and a repair only moves slack from one to the other. For a
near-memory input the window is the period less the controller's 540 ps,
the setup and hold uncertainties (25 and 8 ps), the capturing register's
setup and hold, the spread of the data path between the corners, and the
on-chip variation on both clock paths: the reference register's, from which
the input delay counts, and the capturing register's. The budgets count from
the mean clock arrival, so no part of these clock paths earns a
reconvergence credit, and at 5% the variation takes a tenth of each clock
path, the common stretch from the clock pin to the root included.

The plan gave the top 60 ps of the 293 ps for a feedthrough to each slice's
pin and the slice the other 233 ps. The table gives each slice's window in
that form, on the final database of run top-58 (the routed design of run
top-57) in the flow's timer, for the worst setup pin at the slow corner and
the worst hold pin at the fast corner. The clock term is the reference
register's arrival less the slice pin's, and the slice view's arcs hold the
slice's own insertion.

.. list-table:: Near-memory input windows with feedthroughs, run top-58 (ps)
   :header-rows: 1

   * - Slice
     - Slice view's arcs (hold less setup)
     - Clock term, slow
     - Clock term, fast
     - Data spread
     - Window
     - Variation on the clock paths
   * - 0
     - 65.1
     - 257.1
     - 60.4
     - 14.1
     - -15.9
     - 87.4
   * - 1
     - 55.9
     - 257.9
     - 67.5
     - 16.7
     - -3.0
     - 87.0
   * - 2
     - 63.9
     - 257.6
     - 74.9
     - 6.7
     - 6.7
     - 86.7
   * - 3
     - 51.3
     - 247.9
     - 83.7
     - 24.7
     - 19.8
     - 86.8
   * - 4
     - 51.7
     - 249.5
     - 81.6
     - 24.3
     - 16.1
     - 86.8
   * - 5
     - 53.1
     - 253.6
     - 76.6
     - 18.8
     - 11.1
     - 86.8
   * - 6
     - 55.1
     - 251.7
     - 62.8
     - 27.6
     - -11.6
     - 87.6
   * - 7
     - 52.5
     - 261.7
     - 60.2
     - 23.5
     - -17.5
     - 87.2

The window is 260 ps less the arcs, less the slow clock term, plus the fast
one, less the data spread. About 87 ps of the 260 ps go to variation at every
slice, on 615 to 680 ps of insertion at the slow corner and 300 to 360 ps at
the fast one, and the 60 ps share had none of it. The windows of slices 0, 1,
6 and 7 are negative, and slice 7 needs 27.5 ps more to give its worst pins
10 ps. Each slice's feed moves both of its clock terms together, so a trim of
the feed moves slack between setup and hold but does not widen the window,
and a shorter tree saves only a tenth of what it removes (top-55 and top-56
gained under 20 ps).

Counted with the variation, the top's part of the window is the buffer's
spread between the corners (7 to 28 ps), the variation on the two clock paths
(about 87 ps) and the balance error between the reference register and the
slice's feed at the two corners (up to about 40 ps, at slice 7), 95 to
155 ps in all against the 60 ps of the split. A split that gives the top
155 ps leaves the slice 138 ps for its pin buffer, its hold padding against a
minimum delay of 0 and its port register, and needs the slice closed again
against that budget, which has not been tried.

The top can register each near-memory input at its pin instead, in the near
band under the slice, so that the port path ends in a top register whose
window holds only that register's arcs, a few um of wire and the variation of
two of the top's clock paths, and the path into the slice becomes a register
path of one cycle on which the feed's common part earns its reconvergence
credit. Runs top-59 to top-64 laid out that design (RTL on a branch, not
merged). The sign-off clock check holds every port register within 30 ps of
the mean arrival, so the band registers must be clocked near the mean, and
their inputs then need about 40 to 50 ps of hold padding at the fast corner,
which costs about twice that at the slow corner. With the band registers
clocked from their slices' feeds, the routed feeds of the outer slices came
up to 40 ps later than estimated and those of the middle slices earlier,
and the best routed and repaired result (run top-62) missed setup by 59 ps,
so the feedthroughs of run top-58 stay. The record of runs top-59 to top-64
gives the figures.

The windows of the table also carry how differently each clock path slows
down between the corners. The feeds are trimmed to the reference at the slow
corner; on top-58 the tree to the reference register, in LVT with an RVT
clock gate, was 1.67 times slower at the slow corner than at the fast one,
the wire-loaded feeds of slices 0 and 7 only 1.44 to 1.47 times and slice 3's
stacked RVT feed 1.70 times, so the outer slices' pins came about 23 ps late
at the fast corner against the middle ones'. A faster cell slows down less
between the corners: with the top's tree and clock gates in SLVT the feeds
and the tree track each other, every window of the table turns positive in
the flow's timer (slices 0, 6 and 7: +11.7, +9.3 and +17.7 ps for their
worst setup and hold pins, with two SLVT buffers ahead of the tree that bring
the reference back within reach of the outer feeds), and per pin every
near-memory window of slices 0 and 1 is at least +6.8 ps. The ECO stage now
does that on the routed design, and gives each slice port pin whose hold is
still short the port buffer that balances it (runs top-66 to top-70, whose
record gives the trials and the figures).

Clock and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period, functional and MBIST modes
     - 833 ps
   * - ``clk`` period, scan shift mode
     - 10 ns
   * - Uncertainty, setup / hold
     - 25 ps / 8 ps
   * - Derate on cells and nets, early / late
     - 0.95 / 1.05
   * - Derate on the macros, early / late
     - 0.90 / 1.10
   * - Driver at each input, load at each output
     - ``BUFx4_ASAP7_75t_R``, 5 fF

The macros have only a typical view, so their derate is twice that of the
cells and every slack that runs through a macro is an estimate.

Modes
-----

Each mode has its own constraint file in ``sdc/``, which sets the period and
the test controls and then reads ``sdc/msc_slice_common.sdc``.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``msc_slice_func.sdc``
     - 833 ps
     - 0
     - 0
   * - ``shift``
     - ``msc_slice_shift.sdc``
     - 10 ns
     - 1
     - 1
   * - ``mbist``
     - ``msc_slice_mbist.sdc``
     - 833 ps
     - 0
     - 0

The layout flow reads the functional file.

Exceptions
----------

``cfg_slice_id`` is timed as a static input. The top connects it to a
literal constant in each slice instance (the slice number in
``rtl/top/msc_top.sv``), so it never switches after power-up. It therefore
has no input delay and no hold check, and its paths are bounded by one
functional period (833 ps) from the pin, without clock latency, so that no
endpoint is left untimed. The slice registers it before use. The constraints
hold no other exception, multicycle path or clock group.
