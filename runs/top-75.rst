top-75: the top laid out again with the mended RTL and slice-31
=============================================================

The top RTL was mended for two crossing faults: STATUS could show MBIST done
with fail low on a failing run, and during ``rst_n`` alone the counter
snapshot and the MBIST results changed while ``pclk`` still saw their
qualifiers high. STATUS[4] is now derived in ``pclk`` from the results under
the synchronized done, the results have no reset and load only at the end of
a run, and the snapshot copy is armed only after the request has been seen
low. The whole flow of commit 385c9fa ran from synthesis on the views of
slice-31. The same flow, run first on this machine from an empty build
folder with the RTL and slice of the freeze, gave run top-74's figures
exactly (routed -52.4 ps, ECO -5.0 ps, ports stage -2.4 ps and hold +0.8 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-74 (RTL of the freeze, slice-27)
     - top-75 (mended RTL, slice-31)
   * - Placement, setup WC
     - +9.0 ps
     - +30.7 ps
   * - Clock tree, setup WC
     - -8.1 ps
     - -8.6 ps
   * - Route, setup WC and hold BC
     - -52.4 ps, -24.4 ps
     - -77.4 ps, -31.0 ps
   * - ECO, setup WC and hold BC
     - -5.0 ps, +0.8 ps
     - -18.9 ps, -6.5 ps
   * - Ports stage, setup WC and hold BC
     - -2.4 ps, +0.8 ps
     - -12.2 ps, -10.3 ps
   * - Cells, SLVT share
     - 59,346, 20.2%
     - 64,517, 13.7%

The figures are the layout flow's own timer at each stage's end.

The routed design missed by up to 77.4 ps on strip paths from slices 0 and 7
into the relays, which the ECO repaired. What remains are the near-memory
pins of slices 3 and 4, in both directions at once. After the ECO's feed
trim and the ports stage, the window of a pin (its setup slack at SS plus its
hold slack at FF) is below zero on these two slices, so no port buffer can
meet both::

   Slice windows: u_slice_3 least slack -18.9 ps, -9.3 after 1 swaps
   Slice windows: u_slice_4 least slack -18.0 ps, -10.3 after 1 swaps

In top-74 every window was positive, the smallest +1.7 ps on slice 0.
Timer probes on both final databases, one corner loaded at a time, trace
the loss to the clock feeds of slices 3 and 4, not to the slice. The clock
tree stage sized those feeds against an aim 17.6 ps later than in top-74
(12.3 ps from a later register mean, 5.4 ps from the slice's shorter
insertion), and built them as stacks of 15 buffers beside the root, 7 RVT
and 4 LVT. Such a stack slows down 1.71 times from the fast corner to the
slow one, against 1.43 for the SLVT tree to the register mean. The ECO trims
a feed only by threshold-voltage twins, never by stages, so it met the aim
at the slow corner and left the slice pins 18 to 23 ps early at the fast
one. The change in window against top-74, averaged over the 169
near-memory outputs of each slice (ps):

.. list-table::
   :header-rows: 1

   * - Slice
     - Window
     - Clock pin (feed)
     - Slice view arc
     - Top path
     - Port reference register
   * - 3
     - -40.9
     - -21.6
     - -0.8
     - -8.7
     - -9.8
   * - 4
     - -33.9
     - -23.5
     - -1.1
     - +0.4
     - -9.8
   * - 0
     - -23.1
     - -10.0
     - -0.5
     - -2.9
     - -9.8
   * - 7
     - -28.5
     - -7.3
     - -0.9
     - -10.5
     - -9.8

The port budgets' reference register moved from
``u_host_port.g_half[0].main_payload[494]`` to ``u_host_port.main_request[350]``,
whose spread between the corners is 9.8 ps narrower; that was not traced.
The inputs of slices 3 and 4 gained what the outputs lost (least input
window 50.1 and 53.5 ps). In a timer trial on the final database, every
stage of the two feeds given its SLVT twin and five SLVT stages added at
each feed's head (no extraction, legalization or routing) raised the least
output window of slices 3 and 4 to +16.8 and +16.2 ps and left their input
windows at 25.4 and 28.8 ps; one output still missed setup by 8.0 ps, for
the ports stage to balance. The next top run builds the feeds in SLVT and
lets the trim add or remove stages. The
worst setup path, the core reset release to ``far_req_valid`` (-12.2 ps in
the flow), is the path that sign-off passed in top-66 and top-74 while the
flow's timer missed it.

The ports stage balanced 287 of 570 slice pins short on either side and gave
one hold buffer its SLVT twin. The SLVT share is 13.7% in the final DEF.

Sign-off (run top-76)
---------------------

The whole sign-off of top-75 with ``--record`` ran at commit d113be9, after
the slice's, and ended in SIGNOFF FAIL with 24 checks passing
(``runs/excerpts/top-76-signoff.txt``). Crossings failed, levels failed on
the slice's FAIL, and equiv, rtl and goals are open on their listed rows
(the 32 slice ``scan_in`` pins that head stitching rewires, and the hit
bandwidth). Routing, DRC, LVS and clocks pass. The slack check meets every
item that the flow's timer missed::

   PASS  slack        63 of 63 items passed, 3802 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
     - Hold TT
   * - func, mbist
     - +3.1 ps
     - +5.0 ps
     - +7.9 ps
     - +9.0 ps
   * - shift
     - +32.3 ps
     - +7.5 ps
     - +23.1 ps
     - +11.6 ps

The flow's timer loads both corners in one session and reads the slices'
views with it, and it read the near-memory pins of slices 3 and 4 up to
12.2 ps short at the slow corner and 10.3 ps short at the fast one; the
sign-off command, one corner at a time, finds them met. The difference was
not traced further. The static drop is VDD 2.07% and VSS 2.24% against the
top's 2.25%. The crossing check failed on the new flip-flop
``u_apb_registers.ack_last``, reset through the APB reset synchronizer's
test-mode bypass like the other APB registers but not in that
``[[crossing]]`` entry. With the entry extended it passes alone (11 of 11,
``runs/excerpts/top-76-crossings.txt``). The IR split check of both levels
reads 3.068% against 3%, the slice's VSS drop of run slice-32 taking it
over. Power is 513.4 mW.

Project checks on the final netlists of top-75 and slice-31: four-state
RTL and netlist runs pass, the scan shift of all 32 top chains passes
(longest 1,854) and of the slice's four chains of 1,601 passes, the MBIST
simulation passes 49 runs (5,158 cycles, every single macro fault found),
the hand-off views pass their check, and flat timing fails (setup -25.3 ps
at SS, hold -19.1 ps at FF, clock offset 54.9 and 79.2 ps against 30).
