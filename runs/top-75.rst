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

In top-74 every window was positive, the smallest +1.7 ps on slice 0. The
slice's near-memory ports come from a new placement in slice-31. A likely
cause is a wider spread of their clock-to-output and setup times between the
corners, which the shortest feeds, those of the middle slices, track least,
but neither the slice-31 views nor the top's tree was traced in this run. The
worst setup path, the core reset release to ``far_req_valid`` (-12.2 ps in
the flow), is the path that sign-off passed in top-66 and top-74 while the
flow's timer missed it.

The ports stage balanced 287 of 570 slice pins short on either side and gave
one hold buffer its SLVT twin. The SLVT share is 13.7% in the final DEF.

The whole sign-off of top-75 is run top-76 (below).
