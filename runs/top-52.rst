top-49 to top-53: measured wire values, late long nets on M6 and M7, and the MBIST result chain
===============================================================================================

Runs top-50 to top-53 rebuild the top from the floorplan with the slice of
slice-24 and the RTL of the freeze; run top-49 is the whole sign-off of the
layout of top-47. Run top-52 is the new hand-off layout, made by the flow of
commit 601f6d5 (the flow files of that commit and of the commits after it
are the same).

Wire values at placement
------------------------

The flow priced signal wires at 0.38 fF/um before routing, a value taken
from the strip's buses in run top-29, and the top's placement read -141.6 ps
at the slow corner on it. ``make wire-calibration`` now compares, net by
net, each signal net's placement-estimate length with OpenROAD's extraction
of the routed top, which is the extraction sign-off runs
(``runs/excerpts/top-47-wire-calibration.txt``):

.. list-table:: Routed top of run top-47, extracted wire for each um of estimate
   :header-rows: 1

   * - Estimated length (um)
     - Nets
     - fF/um
     - ohm/um
   * - 20 to 40
     - 8,559
     - 0.219
     - 34.6
   * - 40 to 80
     - 20,259
     - 0.268
     - 34.3
   * - 80 to 150
     - 2,152
     - 0.239
     - 33.4
   * - 40 and over
     - 22,412
     - 0.264
     - 34.2

The flow now takes 0.264 fF/um and 34.2 ohm/um. On the placement of top-47,
unchanged, that reads -38.6 ps where 0.38 fF/um read -141.6 ps. On the
routed top of run top-52 the same measurement gives 0.241 fF/um and 32.9
ohm/um for the 20,041 nets of 40 um or more
(``runs/excerpts/top-52-wire-calibration.txt``), so the new value is about
9% pessimistic on average.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against top-47
     - Placed (ps)
     - Tree (ps)
     - Routed (ps)
     - Final setup / hold (ps)
   * - top-50
     - measured wire values; feed stages of at most 40 um with each head
       beside the root; late repeater sizing
     - -72.8
     - -107.5
     - -86.7 / -42.7
     - -18.9 / -33.2 (FF)
   * - top-51
     - top-50 and the late long nets on M6 and M7
     - +9.0
     - -4.7
     - -102.8 / -34.3
     - stopped in the ECO stage
   * - top-52
     - top-51 with top-47's feeds, and the sizing legalized and routed before
       the trims
     - +9.0
     - -8.1
     - -52.4 / -24.4
     - -15.8 / -16.3 (FF)
   * - top-53
     - top-47's flow with the placed slack read on the measured values and
       the sizing step
     - -38.6 (-141.6 on 0.38 fF/um)
     - -174.2
     - -30.0 / -31.7
     - -20.7 / -21.0 (FF)

Placed, tree and routed figures are the flow's at the slow corner (routed:
setup, then the worst hold); final figures are the flow's report on
OpenROAD's extraction, which read sign-off's slack within 1.1 ps in run
top-47.

top-50: measured wire values at every stage, with a lighter placement repair
(46,750 cells), left -72.8 ps at placement on slice 7's response valid to the
centre's decision registers: eleven ``BUFx12f`` stages about 40 um apart
along the strip. The feeds with 40 um stages and their heads at the root made
things worse at the ends: after the routed repair slices 0 and 7 were 26.4
and 11.7 ps late at the slow corner and 36.4 and 23.4 ps late at the fast
one, and slice 0 missed hold by 33.2 ps on its near-memory inputs.

top-51: after the first setup repair, the nets of 25 um or more on the paths
that still missed (11 nets, all on that chain) were given M6 and M7 through
the layout tool's hook, and setup repaired again: +9.0 ps at placement and
-4.7 ps after the tree. The routed repair ended with 1,717 ends missing
(worst -144 ps; the merge chains, repaired lightly at placement, route round
the crowded foot of the strip), and the new sizing step then upsized 636
buffers on 170 paths. The extraction before the feed trims stopped on a wire
that ended on a moved pin ("order_wires failed ... shorts to another term"),
so the sizing now runs only on buffers with an output edge over 40 ps, and is
legalized and routed before any extraction.

top-52: top-51's placement with top-47's feeds (stages of at most 60 um). The
router kept 99.5% of the 538 um of wire of the 11 nets on M6 and M7
(``scripts/net_layers.py``). The sizing step upsized 26 buffers on 8 paths,
and no path into a top register misses: only near-memory feedthroughs into
slices 0 and 7 miss, setup by 15.8 ps at the slow corner and hold by 16.3 ps
at the fast one. The port registers' clocks lie within -9.6 and +12.8 ps of
their mean (+41.1 ps in top-47). 60,159 cells, 8,106.5 um2, SLVT 18.2%.

top-53: top-47's flow with the sizing step gives top-47's placement, tree
and routes again (-174.2 and -30.0 ps), and ends at -20.7 ps and -21.0 ps:
worse than top-52 on both, so top-52 is the hand-off.

Near-memory windows
-------------------

What is left in top-52 sits on the near-memory inputs of slices 0 and 7,
short of setup at the slow corner and of hold at the fast one together
(least slack of their own paths -15.4 and -15.8 ps after the window trims).
Their feeds run about 410 um from the root and need fast cells to reach their
aim at the slow corner, and wire delay keeps its value at the fast corner,
so their pins' arrival scales by less between the corners than the top's
registers' does. Shorter stages (top-50) made the feeds longer in delay, not
better balanced. What would cure it lies beyond the feeds: a slice view with
more hold in hand at its near-memory inputs, or a feed that leaves the tree
ahead of the root for the outer slices; neither was tried.

Sign-off of top-52
------------------

The sign-off command's checks on the layout of top-52, each group run alone
(``runs/excerpts/top-52-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -13.2 ps at SS (near_rd_data[905] into slice 7, 135
       endpoints), hold -5.5 ps at TT and -16.3 ps at FF (near-memory
       inputs of slices 0 and 7, 413 endpoints at FF); hold at SS passes
   * - electrical
     - pass, 19 of 19
   * - ir
     - pass; the solver's logs read 0.77% on VDD (5.36 mV) and 0.58% on VSS
   * - lvs, grid
     - pass
   * - routing
     - pass
   * - clocks, drc
     - not run to the end: both runs were stopped at 20:45, before landing,
       with the clocks check and the DRC windows unfinished

The flow's final report read setup -15.8 ps and hold -16.3 ps, so its
extraction stays within 2.6 ps of sign-off's. In the flow, 137 endpoints miss
setup at the slow corner: 136 near-memory feedthroughs and one host request
bit into slice 0 (-0.6 ps). The scan shift simulation passes all 32 chains of
the final netlists of top-52 and slice-24 (``make scan-sim-top`` with
``NETLIST`` set to the final netlist, 493 s). Flat timing of top-52 with
slice-24: setup -8.4 ps and hold -6.3 ps at SS, hold -21.2 ps at FF, and a
clock offset between port flip-flops of up to 112.1 ps at SS and 89.7 ps at FF
(152.2 and 98.8 ps with top-47); shift meets setup and hold.

Run top-49
----------

Run top-49 was the whole sign-off of the layout of top-47 at commit ff085a9,
with ``--record`` and 8 cores. After 4 hours the kernel ended it for lack of
memory (a 20 GB process), while the two sign-off runs of top-52 and the
flat-timing and scan runs were going beside it; it printed no verdict and
wrote no record (``runs/excerpts/top-49-signoff.txt``). By then 20 checks had
passed (among them bench, coverage, mutants, gate-level runs, LVS, DRC,
clocks, crossings and electrical), slack, equiv, rtl and placement were
open as in the pending list, and routing, power, ir, levels and goals had
not reported. The equiv, rtl and placement checks failed as before on the
slices' stitched scan inputs and inside the legality check ("__n (which is
658)"), so those rows stay 'tool:' items. Next time a whole top sign-off
runs alone.
