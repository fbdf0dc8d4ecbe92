top-43 and top-44: the top with a wider supply mesh, and its whole sign-off
==========================================================================

Run top-42 showed a static drop of 6.06% on VDD and 7.30% on VSS against the
top's 2.25% share. Each bump fed its M9 strap of 1.6 um at one point, and the
straps of each rail stood 24 um apart on M9 and 21.6 um apart on M8, with M9
at 0.4 ohm a square. The drop around one feed point is mostly spreading
resistance in that thin mesh, so commit e39ba45 changes both ends of it:

* M8 and M9 carry no signals, so their straps are now 2 um wide (the rules'
  largest width) and 12 um apart for each rail, which gives each rail one
  sixth of each layer in place of one fifteenth.
* Each bump is a 16 um pad that feeds its strap at five points over 12 um,
  in place of one point. ``scripts/bump_sources.py`` writes the points into
  the top's sign-off configuration and checks them against a layout's M9
  straps (``make check-bumps``).

Run top-43 rebuilt both levels from an empty build folder on a new machine at
that commit, with the slice of run slice-24 (equal to slice-23 in every
figure). Placement is unchanged (-141.6 ps), since the mesh lies above the
signal layers. Routing came out differently, and the routed design is worse
than top-39 on the same near-memory feedthroughs.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-39 setup / hold (ps)
     - top-43 setup / hold (ps)
   * - Placement (ideal clocks)
     - -141.6 / +6.4
     - -141.6 / +6.4
   * - Clock tree
     - -283.1 / +10.0
     - -282.8 / +9.8
   * - Routed, after the routed clock repair
     - -28.9 / -58.1
     - -42.8 / -73.6 (FF -50.3)
   * - ECO and final
     - -21.0 / -51.5 (FF -43.1)
     - -37.3 / -74.1 (FF -50.3)

The slices' clock pins after the ECO show the cause. The aim is the top's
mean register arrival less the slice's insertion delay, 361 ps at SS. Slices
1 to 6 arrive at 331 to 367 ps, slice 0 at 439 ps and slice 7 at 464 ps,
each at the end of a 400 um branch through weak wire buffers. Hold into
slices 0 and 7 and setup out of them fail for that reason, and setup into
slice 5 fails because it is early.

Sign-off (top-44)
-----------------

Run top-44 signed off the layout of top-43 whole, in all three modes, at
commit e39ba45 with ``--record``, in 4.4 hours. It ended in SIGNOFF FAIL with
21 checks passing, among them bench, coverage, mutants, gate-level runs (24
of 24), crossings, LVS, grid, DRC (475 of 2,375 windows), power (514.2 mW),
parasitics, electrical, corners, exceptions, constrained, sdc and routing.
The top's figures are now in ``runs/signoff.csv``, and the levels check read
the slice's report of run slice-25, which was OPEN on its mutation score
alone.

.. list-table::
   :header-rows: 1

   * - Check
     - top-42 (layout of top-39)
     - top-44 (layout of top-43)
   * - ir, VDD
     - 6.06% (42.4 mV at u_slice_5)
     - 3.10% (21.7 mV at u_slice_6)
   * - ir, VSS
     - 7.30% (51.1 mV at u_slice_7)
     - 3.05% (21.4 mV at u_slice_0)
   * - slack, setup SS
     - -19.0 ps
     - -18.8 ps into slice 5
   * - slack, hold SS / TT / FF
     - -54.3 / -45.1 / -44.1 ps
     - -79.0 / -60.6 / -54.1 ps into slice 7
   * - clocks
     - pass
     - port skew 48.4 ps against 41.65 ps at one register
   * - levels, record
     - stale slice report, no record
     - the slice's report is OPEN, as listed; figures recorded

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 15057 s
           fail drop/VDD: 3.0971 % (at most 2.25), 21.7 mV at u_slice_6 (763.119, 80.673)
           fail drop/VSS: 3.0549 % (at most 2.25), 21.4 mV at u_slice_0 (62.415, 80.289)
           note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 475 points of power.sources
   FAIL  clocks       22 of 24 items passed, 13203 s
           fail port_skew/func/SS/clk: 0.048407 ns (at most 0.04165), u_reset_control.u_core_sync.released$_DFF_PN0_/CLK at 0.6109, mean 0.5625

The mesh halved the drop, but it is still over the top's share. From the
solver's voltage files, the top's own cells see at most 1.94% (VDD, in the
near-memory band) and 1.31% (VSS), and the worst nodes are the slices' supply
pins. What is left therefore lies between the M8 and M9 mesh and the slices'
M6 straps: the M7 straps of 0.544 um every 10.8 um and the via stacks that
join them. Wider and denser M7 straps over the slices are the next step.

The new clock miss is a single port register, the core reset synchronizer's
output, clocked 48.4 ps after the mean of the port registers. The equiv, rtl
and placement checks stay open on the command's own faults, as before, and
the bandwidth goal on 76.7 GB/s.

The full log is ``runs/excerpts/top-44-signoff.txt``.

Placement estimate
------------------

Placed timing stays at -141.6 ps against the goal of about -42 ps. The worst
paths run from slice 7's response valid across half the strip to the
centre's decision registers, through five BUFx12f repeaters of 80 to 97 ps
each on the calibrated wire values (0.38 fF/um with the platform's
32 ohm/um, from the extraction of run top-29). The same placed database was
timed again with other wire values, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - Wire values at placement
     - Setup WNS (ps)
   * - Calibrated (the flow's)
     - -141.6
   * - Calibrated, and the 22,001 nets over 40 um given M6 and M7
     - +31.3
   * - The same nets given M4 to M7
     - +0.7
   * - The layout tool's own estimate from the extraction rules
     - +66.8

None of these is adopted. The calibration was measured on routes that the
routed repair had not yet moved to faster layers, so it overstates the long
nets, but no run has yet measured the routed wires of those nets against a
better estimate. The routed design meets every strip path after the ECO, so
the placement figure is a pessimistic estimate, not a design limit. The goal
of placed timing within 5% of the period stays open on it.
