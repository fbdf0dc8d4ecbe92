top-58: whole rows, a whole sign-off, flat timing and scan at the chains' tails
===============================================================================

Run top-58 is the routed design of run top-57 with one change in the final
stage (commit 466db26): the core gets rows at every height, cut by the
slices and their 2 um halos, under one hard placement blockage from the top
of the near band (4.32 um) to the foot of the strip (161.46 um). The layout
keeps rows only in the near band and the strip, and the sign-off placement
check stopped on that gap with a range error in every run since top-40. No
cell moves: the final DEF of top-58 equals top-57's but for 5,174 rows and
the blockage. Run top-58 is the hand-off layout.

The rebuild of top-57 on this machine gave the same final DEF, byte for
byte, so the flow still repeats exactly at four threads.

Placement legality
------------------

::

    PASS  placement    4 of 4 items passed, 169 s
            note: nothing fails under the pending row msc_top:placement:legal in signoff 1.6d: remove the row if its fault is mended
    figures: die_area_um2=2.2951e+05 core_area_um2=2.2594e+05 cell_area_um2=8106.5

The 'tool:' row is removed. The die of 229,510 um2 meets the RTL-freeze
outline's goal of 229,515 um2, and the slice's 16,406 um2 meets its 16,407
(run slice-29, placement and goals alone on slice-27's layout).

Whole sign-off
--------------

The whole top sign-off ran alone, with ``--record``, at commit 14e8bf2 on six
cores, beside layout runs on the others, in 2 hours 21 minutes, and its
process held about 15 GB. It ends in SIGNOFF OPEN with 25 checks passing
(``runs/excerpts/top-58-signoff.txt``), the first verdict on the top since
run top-46::

    SIGNOFF OPEN msc_top (not signed off): 25 passed; open: equiv, rtl, slack, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, gatesim, grid,
       crossings, placement, macros, mutants, power, drc, parasitics,
       electrical, corners, clocks, exceptions, constrained, sdc, ir, lvs
     - pass
   * - slack
     - open: setup -5.6 ps at SS (81 endpoints, host request data into
       slice 0 and near-memory data into slice 7), hold -0.8 ps at TT
       (1 endpoint) and -11.5 ps at FF (374 endpoints into slices 0, 6
       and 7), as top-57 alone
   * - equiv, rtl
     - open: the 32 slice ``scan_in`` pins that head stitching rewires
   * - goals
     - open: read-hit bandwidth 76.7 against 76.8 GB/s; the die area
       (229,510 um2) and the latency and MBIST figures pass

The static drop check passes at 2.07% (VDD) and 2.24% (VSS) of the top's
2.25% share, with the bumps as 1,500 and 1,425 source points, and with the
slice's 0.525% the IR split check gives 2.77% against 3%. DRC ran on 475 of
the die's 2,375 windows, as the command draws them. The LVS check traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and
did not look inside the slices. The power check counts each slice with the
60 mW of its own run, and the top at 513.5 mW in all.

Flat timing
-----------

``make flat-timing`` on top-58 with slice-27 gives setup -7.8 ps and hold
-7.5 ps at the slow corner and hold -18.0 ps at the fast one, as on top-57.
The clock offset that the script reported as 120.2 ps at the slow corner
lies between the host port's payload register
``u_host_port.g_half[1].main_payload[76]`` and slice 7's staging register
``u_slice_7/u_queue.staging_data[12]``. The two clock paths, flat, at their
clock pins (ps):

.. list-table::
   :header-rows: 1

   * - Register
     - Slow, early : late
     - Slow, no derate, early : late
     - Fast, early : late
   * - Payload register, behind the payload clock gate
     - 609.1 : 693.7
     - 641.2 : 660.7
     - 369.6 : 419.8
   * - Slice 7's staging register, through feed 7 and the slice's tree
     - 573.6 : 654.9
     - 603.8 : 623.7
     - 357.2 : 406.5

The script took the late launch less the early capture on the setup path,
693.7 - 573.6 = 120.2 ps. Of that, 83.0 ps is the 5% derate on both clock
paths, which the slack already holds, and the nominal clocks lie 37.2 ps apart
at the slow corner and 12.9 ps at the fast one (the middle of early and
late). The top's own report puts its port registers within -9.6 and
+12.8 ps of its mean, but the payload register is no port register of the
top: it feeds slice pins, and the gated branch behind the payload clock gate
clocks it 37 ps after the top's mean at the slow corner. The two views
measure different registers. The script now takes the derates off for the
offset (commit 4050ea4) and reports 57.0 ps at the slow corner and 51.8 ps at
the fast one (slice 3's MBIST fail flag to the top's MBIST control). That
still counts the spread of early and late slews, about 20 ps, and misses the
30 ps of the plan. The fix belongs in the tree: the top's gated branches that
feed the slices balanced to the slices' own registers, which has not been
done.

Host request data into slice 0
------------------------------

The worst setup path of the sign-off slack check, -5.6 ps at the slow corner,
runs from ``u_host_port.g_half[0].main_payload[515]`` to
``u_slice_0/host_req_data[451]``. Its launch clock reaches the payload
register at 680.0 ps, behind the payload clock gate and three levels of gated
tree (125 ps after the gate), against slice 0's pin at 421.2 ps and a mean of
about 615 ps, and its data take 552.7 ps along the strip through eight small
repeaters (``load_slew`` buffers of x2 to x5 at the slow corner's 70 to
114 ps each). Both causes lie on the strip: the gated branch of the payload
registers clocked after the mean, and the broadcast to the far end of the
strip's west half driven through weak repeaters. Neither was changed in this
session.

Scan at the chains' tails
-------------------------

Run top-65 is top-58's flow with the top's flip-flops stitched at the tails
of the 32 chains (``runs/patches/scan-tails.patch``): chain c runs from
``scan_in[c]`` into slice c/4 as the RTL wires it, and from the slice's
``scan_out`` through the top's flip-flops, east to west with the ``pclk``
flip-flops ahead of the last ``clk`` one, to ``scan_out[c]``. Every slice pin
keeps its RTL net, and ``[[inserted]]`` names only ``scan_out*``. On its
routed design, written as the final DEF without the ECO stage (stopped for
memory beside the whole sign-off above), the equivalence and RTL checks
pass:

::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 106 s

So the two checks did not stop on a fault of the command but on the head
stitching, and their pending rows lose the 'tool:' mark. The layout of
top-65 missed setup by 134.8 ps after routing (top-54: 52.4 ps), on the
strip's response buses, and its ECO did not run, so the stitching is not in
the hand-off layout. Its tree met -2.4 ps with port registers within 11 ps of
the mean.

Not checked
-----------

Top-65 was not taken to GDS and no other check ran on it. Flat timing ran on
the layout of top-58, which has the netlist and wires of top-57.
