top-47: a denser mesh, three straps a bump, and sign-off's extraction in the flow
================================================================================

This run (the flow of commit 95ee0ab, rebuilt from the floorplan with the
slice of slice-24) changes three things against top-45.

Supply mesh
-----------

Run top-44 left 3.10% of static drop on VDD and 3.05% on VSS, against the
top's 2.25%. The worst nodes were the slices' supply pins, 21.7 mV down,
while the top's own cells saw at most 1.94%. The solver's current files show
about 0.3 mA in each V6 array over a slice, so the M7 straps and their via
stacks account for only a millivolt or two. The rest is spreading: each
bump fed a single M9 strap, and the mesh of 2 um straps every 12 um for each
rail (2.4 ohm a square for each rail) carried about 12 mA from each bump over
a slice to 24 um on either side.

The M8 and M9 straps now stand at the wide-metal spacing of 1 um, 6 um apart
for each rail (1.2 ohm a square), and each 16 um bump pad lands on the three
straps of its rail under it, five points on each (1,500 VDD and 1,425 VSS
sources, held to the routed M9 straps by ``make check-bumps``). The sign-off
command's drop check alone on this layout:

.. list-table::
   :header-rows: 1

   * - Rail
     - top-44 (layout of top-43)
     - top-47
   * - VDD
     - 3.10% (21.7 mV at u_slice_6)
     - 1.27% (8.92 mV at slice_clock_feed_5_2)
   * - VSS
     - 3.05% (21.4 mV at u_slice_0)
     - 1.12% (7.82 mV at slice_clock_feed_5_0)

.. code-block:: text

   PASS  drop/VDD: 1.2746 % (at most 2.25), 8.92 mV at slice_clock_feed_5_2 (516.78, 161.73)
   PASS  drop/VSS: 1.1177 % (at most 2.25), 7.82 mV at slice_clock_feed_5_0 (516.294, 162)
   FAIL  pending/*: nothing fails under the pending row msc_top:ir:*: remove the row

``make check-ir-split`` on the slice's report of slice-26 and this one: 0.525%
and 1.275% make 1.800% against the rail's 3%.

Extraction
----------

The sign-off command read hold into slice 0 at FF 12 ps worse than the flow
on top-45. Timing the same database in a session of the layout tool with the
sign-off command's SPEF in place of the flow's gave the sign-off figure
(slice 0's clock pin at 279.4 ps against 263.6 ps), and the timers agreed on
equal SPEF, so the difference lay in the extraction. The layout tool's own
extraction splits a long wire into segments of about 47 ohm with grounded
capacitance; OpenROAD's, which sign-off runs, keeps coupling capacitance and
lumps it, which slows each long feed stage by 2 to 4 ps at FF. The top's
stages now extract in OpenROAD from a DEF; on top-45's database the flow then
read -26.1 ps for that path, against sign-off's -26.0 ps. The routed repair
inside the layout tool's own ECO step still extracts with the layout tool.

Feed stages
-----------

The feeds' stages are at most 60 um apart (80 before), so the long feeds of
slices 0 and 7 have 10 stages instead of 7 and carry less wire in each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-45 setup / hold SS / hold FF (ps)
     - top-47 setup / hold SS / hold FF (ps)
   * - Placement
     - -141.6
     - -141.6
   * - Clock tree
     - -184.3 / +19.3 / +9.5
     - -174.2 / +13.2 / +9.9
   * - Routed
     - -29.9 / -20.4 / -29.5
     - -30.0 / -31.7 / -29.1
   * - ECO and final
     - -13.4 / +13.1 / -14.2
     - -26.4 / -3.7 / -17.0
   * - Cells, SLVT share
     - 60,697, 15.0%
     - 63,370, 18.4%

The routed and final figures of top-47 rest on sign-off's extraction, those
of top-45 on the layout tool's, so they do not compare directly: top-45 read
-7.1 ps of setup and -26.0 ps of FF hold at sign-off. Every miss left is on
a slice's near-memory inputs, except slice 7's MBIST result to the centre
(-26.3 ps at WC, a chain of BUFx2 repeaters that the ECO's repair left). The trim balances the two at slice 7, whose clock is
8.1 ps early at WC and 11.8 ps late at BC. Slice 0's near-memory window is
short at WC alone (setup -17.7 ps, hold -3.7 ps).

An ECO run with the layout tool's setting for closing ends within reach
(run top-48, the same database from the routed stage on) came out identical
to the figure, and was not kept.

Port registers
--------------

The new report of clock arrival at the top's registers on port paths reads
-10.7 to +41.1 ps of their mean at WC (latest
``u_response_relay_east.chain_out[382]``) and -8.0 to +29.4 ps at BC, against
sign-off's 41.65 ps.

Sign-off checks
---------------

The sign-off command ran on this layout with only some of its checks, each
in a run of its own (commit 95ee0ab's configuration): ir; slack, electrical
and clocks; drc, lvs, grid and routing. The excerpts are in
``runs/excerpts/top-47-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - func
     - top-45
     - top-47, flow's final report
     - top-47, sign-off
   * - setup, SS
     - -7.1 ps into slice 7
     - -26.4 ps
     - -26.3 ps, slice 7's MBIST result to the centre
   * - hold, SS
     - +7.4 ps
     - -3.7 ps
     - -2.6 ps into slice 0
   * - hold, TT
     - -10.6 ps into slice 1
     - not timed
     - -9.8 ps into slice 0
   * - hold, FF
     - -26.0 ps into slice 0
     - -17.0 ps
     - -17.1 ps into slice 0

.. code-block:: text

   OPEN  slack        55 of 63 items passed
     fail setup/func/SS: -0.026289 ns, u_slice_7/mbist_fail[1] to u_mbist_control.fail_received[43]$_DFF_P_/D; 179 of 23393 endpoints miss
     fail hold/func/SS: -0.002594 ns, near_rd_data[5] to u_slice_0/near_rd_data[5]; 1 of 23382 endpoints miss
     fail hold/func/TT: -0.009826 ns, near_rd_data[5] to u_slice_0/near_rd_data[5]; 13 of 23382 endpoints miss
     fail hold/func/FF: -0.017136 ns, near_rd_data[5] to u_slice_0/near_rd_data[5]; 194 of 23382 endpoints miss
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed

The flow's final report now reads sign-off's slack within 1.1 ps at SS and
FF. The mbist mode misses on the same paths. The worst setup path is a
top-internal one, which a repair that reaches past the near-memory ends, or
a scripted ECO that sizes its repeaters, can mend; every other miss is on a
near-memory input of slice 0 or 7.

The clocks check passes all its items: the port skew miss of run top-44 is
gone, and the pending row for it is removed. DRC (on the command's sample of
windows), LVS, grid and routing pass with the denser mesh. The other checks
(bench, coverage, mutants, gate-level runs, equivalence, crossings, power and
the rest) were not run on this layout; run top-46 gives them on top-45's
layout.

Run top-46
----------

Run top-46 is the whole sign-off of top-45's layout with --record (4.3
hours): SIGNOFF FAIL with 22 checks passing. Slack reads as in top-45's
record, the drop as in top-44 (that layout has the old mesh), and clocks
fails only on the pending row for the port skew, which no longer fails;
levels now passes on the slice's PASS report. Equivalence, RTL and placement
stay open on the command's own faults, and goals on the bandwidth.
