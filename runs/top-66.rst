top-66 to top-70: the top's clock tree in SLVT on the routed design, and hold repair at the port buffers
=========================================================================================================

Runs top-66 to top-70 change only the ECO stage. Each starts from the routed
design of run top-57 (the route stage that top-58 also used), so placement,
the tree as built and the routes stay those of the hand-off layout top-58.

Cause: the feeds and the tree scale apart between the corners
--------------------------------------------------------------

On top-58's final database the clock path to slice 0's pin and the path to
the reference register of the port budgets (the register at the mean
arrival, ``u_host_port.skid_request[112]``, behind the host port's clock
gate) were read stage by stage at both corners (flow timer, derates in):

.. list-table::
   :header-rows: 1

   * - Path after the root buffer
     - Slow corner, nominal (ps)
     - Fast corner, nominal (ps)
     - Slow over fast
   * - Tree to the reference register (9 LVT buffers, an RVT clock gate, 3 more buffers)
     - 497.8
     - 297.9
     - 1.67
   * - Feed of slice 0 (8 buffers, 50 to 60 um apart, SLVT, RVT and LVT)
     - 296.5
     - 201.6
     - 1.47
   * - Feed of slice 7 (9 buffers, as slice 0)
     - 293.4
     - 203.4
     - 1.44
   * - Feed of slice 3 (13 RVT buffers stacked at the root)
     - 307.9
     - 181.0
     - 1.70

The feeds are trimmed to meet the reference at the slow corner. A feed that
slows down less than the tree from the fast corner to the slow one reaches
its slice pin late at the fast corner, which takes from hold, and the
wire-loaded feeds of the outer slices did so by about 23 ps against slice 3's
stacked feed. That, and not the on-chip variation alone, is why the windows of
slices 0, 1, 6 and 7 were negative and those of the middle slices positive
(Slice timing budgets, section Near-memory windows). A faster cell slows
down less between the corners, so the tree in SLVT tracks the outer feeds.

Trials in the timer on top-58's final database
-----------------------------------------------

Each trial changed cells in the timer alone (same footprints or a few new
cells, same extracted wires), trimmed the feeds to the new aim by threshold
voltage and then for each slice's own paths, as the ECO stage does. The
figures are the worst near-memory setup (slow corner) and hold (fast corner)
of each slice and their sum, in ps, in the flow's timer:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice 0
     - Slice 1
     - Slice 6
     - Slice 7
     - Middle slices' least sum
   * - top-58 as routed
     - -4.6 / -11.5 (-16.1)
     - 0.2 / -3.2 (-3.0)
     - -0.6 / -11.0 (-11.6)
     - -6.8 / -10.7 (-17.5)
     - 6.7
   * - tree buffers in SLVT (766 cells)
     - 26.7 / -11.6 (15.1)
     - 24.6 / -1.9 (22.7)
     - 21.4 / -9.0 (12.4)
     - 38.0 / -17.1 (20.9)
     - 27.7
   * - tree buffers and clock gates in SLVT (784 cells)
     - 37.2 / -14.6 (22.6)
     - 35.0 / -4.9 (30.1)
     - 31.9 / -12.0 (19.9)
     - 48.5 / -20.2 (28.3)
     - 32.1
   * - the same, leaf buffers left (189 cells)
     - 19.4 / -9.9 (9.5)
     - 17.2 / -0.1 (17.1)
     - 14.1 / -7.2 (6.9)
     - 30.7 / -15.4 (15.3)
     - 24.9
   * - 784 cells, outer feeds of INVx8 inverters
     - 12.7 / -9.0 (3.7)
     - 20.4 / 3.6 (24.0)
     - 2.7 / 1.5 (4.2)
     - 15.9 / -7.7 (8.2)
     - 28.7
   * - 784 cells, one BUFx12f SLVT ahead of each first-level tree buffer
     - 26.0 / -8.4 (17.6)
     - 23.8 / 1.4 (25.2)
     - 20.3 / -5.2 (15.1)
     - 36.9 / -13.4 (23.5)
     - 35.5
   * - 784 cells, two such buffers ahead of each
     - 11.4 / 0.3 (11.7)
     - 17.6 / 6.9 (24.5)
     - 6.0 / 3.3 (9.3)
     - 22.6 / -4.9 (17.7)
     - 38.2

With the tree in SLVT every window turned positive, but the outer feeds,
SLVT already, could not come early enough for the new mean: their pins stayed
30 to 49 ps after the aim at the slow corner, so setup had room and hold was
short. Larger feed cells (BUFx16f, BUFx24) came 16 to 51 ps later still,
smaller ones (BUFx10, BUFx8, BUFx6f) later too, and inverters came in time but
narrowed the windows. Two SLVT buffers ahead of the tree's first level move
the reference later by about what the outer feeds missed, which the ECO
stage adopts (flow/top/clock_eco.tcl).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ECO stage
     - Flow timer, slow setup / fast hold (ps)
     - Result
   * - top-66
     - tree and clock gates in SLVT, two delay buffers, feeds trimmed, routed,
       then the ECO stage as before
     - -2.4 / -14.8
     - sign-off slack and clocks alone below; hold short on slice 0's
       near-memory pins, each of which has a window of at least +6.8 ps
   * - top-67
     - top-66 and a delay buffer at each hold-short slice pin
     - -842.6 / -6.8
     - the near band under slice 0 is full, and legalizing moved the delay
       buffers up to 200 um away; not adopted
   * - top-68
     - top-66 and each hold-short input pin's port buffer given the best of
       15 cells, two passes
     - -2.4 / -6.8
     - slice 4's near-memory outputs short (hold -6.8 ps at the fast corner)
   * - top-69
     - top-68 and the same for the slices' outputs
     - -2.4 / -1.9
     - slice 0's near-memory pins short by up to 1.9 ps, between the cells
       offered
   * - top-70
     - one ECO stage from the routed design (commit bf831da): top-66, then
       three passes over inputs and outputs with 30 cells and a 5 ps margin
     - -5.0 / +0.8
     - hold met; legalizing and routing the new footprints in the full near
       band left slice 0's near-memory pins up to 5.0 ps short of setup
   * - top-71
     - top-70 and two more footprint passes over pins short on either side
     - -6.6 / +0.6
     - the same drift; not adopted
   * - top-72
     - top-70 and, in a stage of its own, each pin short on either side
       given its port buffer's threshold voltage twin (no wire changed)
     - -5.0 / +0.8
     - the twins' steps are coarser than the windows left (1.7 to 4.6 ps on
       the pins short of setup)
   * - top-73
     - top-72 with the feeds trimmed once more for each slice's own paths
       (slice 0's feed one stage slower) and the twins again: the ports
       stage of commit bf831da
     - -2.4 / +0.8
     - sign-off checks below: two register paths 1.4 and 1.2 ps short of
       setup at SS, behind RVT hold buffers
   * - top-74
     - top-73 with the hold buffers on register paths short of setup given
       their threshold voltage twins (8 changed): the ports stage of commit
       7619f37, the flow on main
     - -2.4 / +0.8
     - sign-off slack check below

Flow timer figures are OpenROAD's on its own extraction, as in earlier
records. It reads setup at the slow corner 2.4 ps short on one path (the
core reset's release to ``far_req_valid``) that the sign-off command's
timing passed in top-66's slack check (least setup +1.2 ps at SS), and on
top-73 1.9 ps short on slice 0's outputs after its feed was slowed.

Run top-66's sign-off checks
----------------------------

``signoff run signoff/msc_top.toml --only slack,clocks`` on top-66's final
database (excerpt ``runs/excerpts/top-66-slack-clocks.txt``): clocks passes
(24 of 24 items, port registers within the limit at every corner with the
tree in SLVT); slack passes setup in every mode and corner and misses hold
only on slice 0's near-memory pins, -14.5 ps at FF (134 endpoints) and
-3.1 ps at TT (2 endpoints), the pins that the port buffer passes of runs
top-68 to top-73 then balance.

Run top-73's sign-off checks
----------------------------

``signoff run signoff/msc_top.toml --only slack,clocks,electrical,placement``
on top-73's final database (excerpt ``runs/excerpts/top-73-partial.txt``):
placement, electrical and clocks pass; slack misses setup at SS only, on two
endpoints, ``u_slice_0/host_rsp_valid`` into
``u_response_relay_west.chain_out[20]`` and ``[13]``, by 1.4 and 1.2 ps, in
func and mbist; hold is met at every corner (least +1.8 ps at FF and
+10.8 ps at TT). Clocks passes (24 of 24 items).

Run top-74
----------

``signoff run signoff/msc_top.toml --only slack`` on top-74's final database
(excerpt ``runs/excerpts/top-74-slack.txt``): every setup and hold item in
every mode and corner is met, least setup +2.2 ps at SS and least hold
+1.8 ps at FF (+10.8 ps at TT). The check reports only that nothing fails
under the pending slack row, which is removed. This is the top's slack
check alone: the whole sign-off of top-74 has not been run.

Flat timing of top-73 and top-74 with slice-27 (``make flat-timing``, the
same figures for both): func and mbist setup -3.7 ps at SS and hold -6.1 ps
at FF, on slice 0's near-memory inputs, which the slice's timing view
times 6 to 7 ps more kindly than its netlist; shift meets both. The clock
offset between port registers across the boundary is 59.1 ps at SS and
73.4 ps at FF (slice 4's MBIST fail flag against the MBIST controller's
fail register), against 57.0 and 51.8 ps on top-58: the SLVT tree left the
MBIST controller's branch late (the flow reads its registers up to 42.8 ps
after the mean at FF, against 21.9 ps on top-58). Both stay listed.

Weaknesses
----------

- The port buffer passes leave windows of 1.7 to 4.6 ps on some of slice
  0's near-memory pins (top-72), so the flat figure and the slice view
  disagree by more than those windows; a margin for that difference is not
  in the flow.
- Footprint changes in the full near band drift after legalizing and
  routing (top-70, top-71); only threshold voltage twins are exact.
- The whole sign-off of top-74 has not been run: drc, lvs, routing, ir,
  power, equiv, rtl and the rest are those of top-58's layout.
