top-41: slice clocks balanced at the tree stage and trimmed after routing
========================================================================

In run top-39 the only misses left were on the near-memory feedthroughs,
hold into slices 0 and 7 and setup into slices 1 to 6. The slices' clock
pins arrived between 359 and 460 ps at SS, while their registers should see
the clock when the top's registers do, which puts each pin one slice
insertion delay (196.6 ps in the slow view) before the top's mean of 577 ps.
Slices 0 and 7 hang at the ends of long branches whose wire buffers
(BUFx3 and BUFx6f at 118 ps of slew) clocked them about 80 ps late, and the
other six came 15 to 25 ps early.

A per-slice reading of the routed top-39 shows how little room the
near-memory inputs leave (flow timing, slack in ps):

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup, SS
     - Hold, FF
   * - 0
     - +38.6
     - -31.8
   * - 1 to 6
     - -20.0 to -7.1
     - +7.6 to +12.6
   * - 7
     - +52.1
     - -43.1

Moving a slice's clock by x ps at SS moves it by about 0.6 x at FF, so a
clock shift trades setup for hold at that rate, and the sum of the setup
slack and the FF hold slack over 0.6 is -20 to +8 ps for every slice. The
window is set by the slice's own budget (600 ps outside, with two RVT hold
buffers on each input, 40.8 ps at SS and 16.6 ps at FF each), the band
buffer and 5% OCV on clock paths of about 580 ps that part at the root.
No clock placement can close it at every slice.

The run tried the balance anyway (commit cdaf092): every buffer that drives
slice clock pins alone gets BUFx16f, a late slice's branch is fed by a new
buffer from higher up the tree, an early slice gets BUFx4 delay buffers at
its pin, and after the routed repair early slices get delay buffers again.
A first version that hung the branches on the higher nets without a feed
buffer slowed the top's registers by 45 ps at the tree stage; its script was
not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-39 setup / hold (ps)
     - top-41 setup / hold (ps)
   * - Slice clock pins at the tree stage, SS
     - 362 to 489
     - 378 to 410 (aim 385)
   * - Clock tree
     - -283.1 / +10.0
     - -193.9 / +9.7
   * - Routed
     - -28.9 / -58.1
     - -74.0 / -41.9
   * - ECO
     - -21.0 / -51.5 (FF -43.1)
     - -49.8 / -31.3 (FF -41.8)
   * - Slice clock pins after the ECO, SS
     - 359 to 460 (aim 381)
     - 347 to 410 (aim 352)

The routed clock repair moved the top's registers 32 ps earlier and the
slices by up to 58 ps each way, so the balance was lost before the trim,
which only delays early slices. With slice 0 no longer late, the strip's
paths into it missed by 49.8 ps (far response data from the far arbiter),
and hold moved to slice 6, which came out 58 ps late. The cell count rose to
63,485 and the SLVT share to 25.0%.

The hand-off layout stays that of top-39 (commit 404df9d returns the
scripts). The near-memory window needs a change inside the slice first:
hold buffers whose delay scales with the corner as the clock tree does
(LVT, or fewer RVT buffers with a minimum input delay that the top's band
buffer guarantees), so that setup gains without losing hold at FF. A top
tree that keeps the balance through routing is the second step.
