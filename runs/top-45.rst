top-45: a clock feed of its own for each slice
==============================================

In run top-43 the tree builder hung every slice clock pin at the end of a
branch of the top's tree. Slices 0 and 7 sat at the ends of 400 um branches
through BUFx3 and BUFx6f wire buffers and were clocked 78 and 103 ps after
the aim, while the middle slices came up to 30 ps early. Every timing miss of
top-43 follows from that spread (finding R10).

This run (the flow of commit c6fd9bd, on the placement of top-43) gives each slice its own
feed, built after the tree (``flow/top/slice_clocks.tcl``):

* the slice's clock pin leaves the tree, and a chain of BUFx12f buffers runs
  from the root buffer along the foot of the strip to the pin, one stage
  every 80 um at most, and the tree buffers left without loads are removed;
* at the tree stage a feed that is early by more than 25 ps gets another
  stage at its head, and threshold-voltage swaps of single stages then bring
  each pin within 4 ps of the aim, the top's mean register arrival less the
  slice's insertion delay;
* the feeds are kept out of every repair, and after routing they are trimmed
  by threshold-voltage swaps alone, which keep each cell's footprint and so
  need no new wires. The last trim picks, slice by slice, the swaps that
  raise the least slack of all paths into and out of that slice at both
  corners.

After the routed repair, whose rounds were all taken back because the
near-memory ports lost slack in each, the ECO now repairs hold and setup
itself and routes the changes, then trims the feeds once more.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-43 setup / hold SS / hold FF (ps)
     - top-45 setup / hold SS / hold FF (ps)
   * - Clock tree
     - -282.8 / +14.8 / +9.8
     - -184.3 / +19.3 / +9.5
   * - Routed
     - -42.8 / -73.6 / -50.3
     - -29.9 / -20.4 / -29.5
   * - ECO and final
     - -37.3 / -74.1 / -50.3
     - -13.4 / +13.1 / -14.2
   * - Cells, SLVT share
     - 61,998, 18.5%
     - 60,697, 15.0%

Every miss left is on the near-memory feedthroughs. The feeds' pins at the
end, against the aim (ps):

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
   * - Stages
     - 7
     - 9
     - 10
     - 12
     - 12
     - 10
     - 9
     - 7
   * - SS
     - -5.5
     - +2.6
     - +3.9
     - +8.1
     - +8.5
     - +5.7
     - +6.5
     - -12.0
   * - FF
     - +22.3
     - +20.2
     - +9.6
     - +5.0
     - +5.6
     - +8.7
     - +18.7
     - +21.7
   * - Least slack of the slice's paths
     - -13.1
     - -14.5
     - +0.5
     - +0.3
     - +0.2
     - -1.2
     - -11.0
     - -14.0

The slices with long feeds come out about 20 ps late at FF when they are on
time at SS. Their chains carry more wire and fewer cells, and wire delay does
not scale between the corners as cell delay does, while the input budgets
count from the top's registers, whose tree is mostly cells. A slice whose
pin is late at FF loses hold on its near-memory inputs, and one that is early
at SS loses setup on them, so slices 0, 1, 6 and 7 cannot meet both. RVT
stages scale most and would help, but a chain of them is 70 ps too slow at SS
for slice 7 (timed on this database). Shorter chains, a faster path from the
clock pin to the root (about 150 ps at SS now), or a lower top insertion delay,
which shrinks the 5% derate on both ends of these paths, are the next steps.

Sign-off timing
---------------

The sign-off command ran on this layout with only its structure, slack,
electrical and clocks checks (commit c6fd9bd's configuration; log in
``runs/excerpts/top-45-slack.txt``). Structure and electrical pass, and slack
passes 57 of its 63 items: shift meets at every corner, and func and mbist
miss only on near-memory inputs. The clocks check, whose audits take hours,
had not ended when this record was written, so the port skew miss of top-44
is not yet judged on this layout.

.. list-table::
   :header-rows: 1

   * - func
     - top-44 (layout of top-43)
     - top-45
   * - setup, SS
     - -18.8 ps into slice 5
     - -7.1 ps into slice 7
   * - hold, SS
     - -79.0 ps into slice 7
     - +7.4 ps
   * - hold, TT
     - -60.6 ps into slice 7
     - -10.6 ps into slice 1
   * - hold, FF
     - -54.1 ps into slice 7
     - -26.0 ps into slice 0

.. code-block:: text

   -0.0071 near_rd_data[897] (input port) to u_slice_7, setup, func SS
   -0.0260 near_cmd_credit[0] (input port) to u_slice_0, hold, func FF
   -0.0106 near_rd_data[133] (input port) to u_slice_1, hold, func TT

Every path that misses is a near-memory input of a slice with a long feed
(141 endpoints at SS setup, 51 at TT hold and 540 at FF hold).
The sign-off command reads FF hold about 12 ps worse than the flow's final
report (-14.2 ps), so the flow's hold margin at FF must grow by that much.
The whole sign-off of this layout, with the drop, DRC, LVS and gate-level
checks, is still to run.
