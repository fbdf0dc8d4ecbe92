top-54 to top-57: rebuild, SLVT clock tree, and near-memory buffers trimmed by threshold voltage
================================================================================================

Run top-54 rebuilds the hand-off layout of top-52 on a new machine from an
empty build folder, with the slice of run slice-27 (itself a rebuild of
slice-24). Every figure of both levels came out the same: placed +9.0 ps,
tree -8.1 ps, final -15.8 ps setup and -16.3 ps hold, 60,159 cells. Runs
top-55 and top-56 change the clock tree, and run top-57 adds one step to the
ECO stage on top-54's routed design. Run top-57 is the new hand-off layout.

Near-memory windows
-------------------

A near-memory input of the top runs from the port through one buffer to a
slice pin. Its budget counts from one top register (the reference that the
port budgets take at the mean clock arrival), and no clock path that this
register shares with the slice's registers is credited: the flow's timer and
sign-off both report a clock reconvergence pessimism of 0 on these paths. On
slice 7 of top-54's routed design the window, setup at the slow corner plus
hold at the fast one, is

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period less both external delays and uncertainties
     - +260.0
   * - Slice view's setup and hold arcs (worst pins)
     - -51.9
   * - Reference register against the slice pin, slow corner (late against early)
     - -235.9
   * - The same at the fast corner (early against late)
     - +49.8
   * - Port buffer, slow less fast
     - -25.3
   * - Sum
     - -3.3

The slow-corner term is the slices' insertion delay plus about 88 ps of
on-chip variation, which takes a tenth of both clock paths, the common stretch
from the clock pin to the root included.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against top-54
     - Tree (ps)
     - Routed (ps)
     - Final setup / hold (ps)
   * - top-54
     - none (rebuild of top-52)
     - -8.1
     - -52.4 / -24.4
     - -15.8 / -16.3 (FF)
   * - top-55
     - SLVT clock buffers, root, feeds and clock-pin buffers
     - +3.3
     - -127.6 / -30.5
     - -40.5 / -38.7 (FF)
   * - top-56
     - top-55 with a setup margin of 40 ps in the repair after the tree
     - -4.3
     - -60.8 / -33.7
     - -17.6 / -24.9 (FF)
   * - top-57
     - near-memory input buffers trimmed by threshold voltage in the ECO stage
     - -8.1
     - -52.4 / -24.4
     - -6.8 / -11.5 (FF)

Figures are the flow's at the slow corner (routed: setup, then the worst
hold), on OpenROAD's extraction.

top-55: swapping every clock buffer of top-54's routed design to its SLVT
twin, in the timer alone, raised each slice's input window from about 0 to
+22 ps and the routed worst slack from -52.4 to -47.6 ps. Built with SLVT
buffers from the start, the tree's mean arrival fell from 615.4 to 561.4 ps
at the slow corner and the feeds met their aims within 3.5 ps at both
corners (slices 0 and 7 were 8.5 ps late at the fast corner in top-54). The
repair after the tree then met timing at +3.3 ps and gave SLVT back down to
6.3% of the cells, and routing left the strip's buses 127.6 ps short. The
ECO stage ended with slice 0's host and near-memory windows both short
(setup -40.5 ps, hold -38.4 ps at the slow corner).

top-56: with a 40 ps margin the repair after the tree ended at -4.3 ps with
12.5% SLVT, and the routed top at -60.8 ps. The middle slices' input windows
came to +8 to +15 ps, but slices 0, 1 and 7 stayed short (slice 0: setup
-14.1 ps on far-memory data, hold -24.9 ps on near-memory data). At the fast
corner the SLVT tree's insertion delay was no shorter than top-54's (357.6
against 364.3 ps at the tree), so the gain was smaller than the timer's swap
had shown. Neither run is adopted.

top-57: the worst setup and the worst hold into a slice lie on different
near-memory pins, and each pin has its own port buffer, so the ECO stage now
gives each such buffer the threshold voltage that leaves its pin the most
slack (setup at the slow corner, hold at both), trims the feeds once more and
repeats. The twins keep their footprints and no wire changes. The two passes
changed 624 and 218 buffers. Least slack of each slice's own paths after the
last feed trim (for top-57, between the two passes):

.. list-table::
   :header-rows: 1

   * - Slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - top-54 (ps)
     - -15.4
     - -2.0
     - 0.5
     - -5.7
     - -3.7
     - 1.7
     - -11.3
     - -15.7
   * - top-57 (ps)
     - -10.8
     - -2.4
     - 2.7
     - -4.4
     - -2.3
     - 3.4
     - -10.2
     - -10.9

On top-57's final netlist the sum of setup and hold for each near-memory pin
is still negative on 97 of slice 0's 134 pins and 128 of slice 7's (least
-6.1 and -11.7 ps), so no choice of buffer per pin closes them. Padding a
hold-short pin costs about twice as much setup at the slow corner as it
gains hold at the fast one.

Sign-off of top-57
------------------

The sign-off command's slack and electrical checks on the layout of top-57,
run alone but for top-54's other checks beside them
(``runs/excerpts/top-57-signoff.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2412 s
   OPEN  slack        57 of 63 items passed, 2413 s
         fail setup/func/SS: -0.005614 ns (at least 0), u_host_port.g_half[0].main_payload[515]$_DFF_P_/QN
              to u_slice_0/host_req_data[451]; 81 of 23393 endpoints miss, by 0.1402 ns in all
         fail hold/func/TT: -0.000751 ns (at least 0), near_rd_data[773] to u_slice_6/near_rd_data[5];
              1 of 23382 endpoints miss
         fail hold/func/FF: -0.011501 ns (at least 0), near_rd_data[5] to u_slice_0/near_rd_data[5];
              374 of 23382 endpoints miss, by 1.565 ns in all

The mbist mode gives the same figures. Against top-52's sign-off (setup -13.2
ps, hold -5.5 ps at TT and -16.3 ps at FF, 135 and 413 endpoints) every
figure is better, and the flow's report (-6.8 and -11.5 ps) stays within 1.2
ps of sign-off's.

Flat timing of top-57 with slice-27 (``runs/excerpts/top-57-flat-timing.txt``):
setup -7.8 ps and hold -7.5 ps at SS, hold -18.0 ps at FF (top-52: -8.4, -6.3
and -21.2 ps), and a clock offset between port flip-flops of up to 120.2 ps
at SS and 89.7 ps at FF against the script's 30 ps. The scan shift simulation passes all 32 chains of the final netlists of
top-57 and slice-27 (``make scan-sim-top`` with ``NETLIST`` and
``SLICE_NETLIST`` set to the final netlists, 255 s).

Sign-off of top-54
------------------

The checks that run top-52 had not finished, and the rest of a whole
sign-off apart from those already run alone on top-52 (slack, electrical,
ir, lvs, grid, routing) and the function checks that CI runs, were run on
the layout of top-54 in one run of 113 minutes
(``runs/excerpts/top-54-signoff.txt``). Clocks (24 of 24), DRC, crossings,
gate-level runs (24 of 24), power, parasitics, corners, macros, sdc,
constrained, exceptions, design, size, structure and levels pass. Equiv and
rtl stop on the slices' 32 stitched scan inputs and placement inside its
legality check ("__n (which is 685)"), as in runs top-46 and top-49, so these
stay 'tool:' items. Goals reports an error, since the run left out the bench
whose figures it judges: it measured nothing and passed nothing. The layout of
top-57 differs from top-54's only in the threshold voltage of port buffers
and feed stages, so these checks were not repeated on it, and no whole
sign-off of the top ran in this session: at about three hours a run here,
it would not have ended before landing.
