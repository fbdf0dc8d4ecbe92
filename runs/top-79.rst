top-77 to top-80: the top on slice-36, with SLVT slice feeds and a tree delay sized to them
==========================================================================================

This pass lays the top out again on the views of run slice-36, the slice
that passes its whole sign-off (run slice-37), and changes how the slices'
clock feeds are built and trimmed. In run top-75 the feeds of slices 3 and
4 were stacks of 15 buffers, mostly RVT and LVT, whose delay grows 1.71
times from the fast corner to the slow one against 1.43 for the SLVT tree,
so those pins reached their slices about 20 ps early at the fast corner and
the flow's timer read their near-memory output windows about 10 ps below
zero (``runs/top-75.rst``).

Runs
----

top-77 (flow of commit 0897b86, stopped in its ECO)
   The feeds built in SLVT at the clock tree stage, and the ECO's window
   trims allowed to add or remove SLVT stages at a feed's head. Once the
   ECO gave the top's tree its SLVT twins, the aim at the slow corner fell
   from 405.7 to 335.2 ps; the feeds, SLVT already, could not speed up, and
   the trims could remove only the stages they had added. The least slack
   of slice 0's paths stayed at -62.1 ps after the tree step's window trim
   (-57.9 ps at the same point of run top-75).

top-78 (flow of commit 4061b5c, stopped in its ECO)
   The feeds built in LVT again, so that the ECO's aim trim speeds them up
   by twins, and the window trims give a feed SLVT twins throughout and make
   up its delay with SLVT stages (in a timer trial on run top-75's final
   database this took the least slack of slices 3 and 4 from -9.8 and
   -10.3 ps to -0.4 and +1.4 ps, and their least near-memory output windows
   from -6.8 and -7.2 ps to +18.6 and +18.2 ps). With the fixed two stages
   of delay ahead of the SLVT tree, the outer feeds, SLVT throughout, still
   reached their pins 53 ps after the aim: the slice of run slice-36 has a
   longer insertion delay than the slice that the two stages were chosen
   for. Least slack of slice 0 after the tree step's window trim: -94.2 ps.
   The message of commit d7dac1a calls this run top-77.

top-79 (flow of commit d7dac1a; the hand-off layout of this pass)
   The ECO now gives every feed stage its SLVT twin and adds stages of
   delay ahead of the top's tree one at a time until the latest slice pin
   is at most 10 ps after the aim: six stages, from +79.2 ps to -1.1 ps.
   Floorplan, placement, clock tree and route are those of run top-78,
   whose inputs commit d7dac1a does not change; the ECO, ports and final
   stages ran at d7dac1a.

.. list-table:: The flow's own timer at each stage's end (top-79)
   :header-rows: 1

   * - Stage
     - Setup WC (ps)
     - Hold BC (ps)
     - Cells
     - SLVT
   * - Placement
     - +7.3
     - +7.2
     - 47,350
     - 3.2%
   * - Clock tree
     - -22.2
     - +9.7
     - 54,601
     - 6.8%
   * - Route (no router violation, 349 crowded edges)
     - -118.7
     - -42.8
     - 54,601
     - 6.8%
   * - ECO (no router violation)
     - -3.9
     - -8.9
     - 60,175
     - 14.2%
   * - Ports stage and final
     - -3.9
     - -8.9
     - 60,175
     - 14.1%

In top-75 the ports stage ended at -12.2 ps of setup and -10.3 ps of hold.
The window trims of the ECO's last round left every slice's least slack
between +4.7 and +5.6 ps but slice 0's (-8.9 ps) and slice 1's (+1.9 ps).
What remains in the flow's timer lies on slice 0's near-memory inputs:
setup at the slow corner (``near_rd_data[52]`` -3.9 ps, four pins below
zero) and hold at the fast corner (``near_rd_data[15]`` -8.9 ps, twenty
paths in the report below zero). Slice 0's feed, eight
stages over 409 um in SLVT, reaches its pin 5.9 ps after the aim at the slow
corner and 15.8 ps after it at the fast one: its delay scales less between
the corners than the tree's, as long wires, which keep their delay while the
cells' shrinks, would make it (the arrivals were read; the split between
wire and cell delay was not). Its stage count is the least its length
allows, so the trim has no stage to remove there.

At the end, the feeds of slices 3 and 4 have 18 and 19 SLVT stages and
reach their pins 13.8 and 15.3 ps after the aim at the slow corner and 5.8
and 2.0 ps after it at the fast one.

Sign-off (run top-80)
---------------------

The whole sign-off of top-79 with ``--record`` ran at commit 9a88d9b, after
the slice's (run slice-37), and ended in SIGNOFF FAIL with 25 checks passing
(``runs/excerpts/top-80-signoff.txt``). Crossings passes now, with the
entry for ``u_apb_registers.ack_last``, and levels passes on the slice's
SIGNOFF PASS. Equiv, rtl and goals are open on their listed rows (the 32
slice ``scan_in`` pins that head stitching rewires, and the hit bandwidth).
The slack check fails on the pins that the flow's timer found short::

   FAIL  slack        59 of 63 items passed, 4022 s
           fail setup/func/SS: -0.005315 ns (at least 0), near_rd_data[52] to u_slice_0/near_rd_data[52]; 21 of 23393 endpoints miss, by 0.04757 ns in all
           fail hold/func/FF: -0.008898 ns (at least 0), near_rd_data[15] to u_slice_0/near_rd_data[15]; 80 of 23383 endpoints miss, by 0.2891 ns in all

The mbist mode fails the same two items with the same figures; shift
passes.

.. list-table:: Worst slack of the sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
     - Hold TT
   * - func, mbist
     - -5.3
     - -8.9
     - +11.1
     - +9.3
   * - shift
     - +96.4
     - +9.3
     - +21.3
     - +13.0

Every endpoint that misses is a near-memory input of slice 0. Unlike run
top-76, where the sign-off found met what the flow's timer read up to
12 ps short, here the two agree within 1.4 ps (setup -5.3 against -3.9 ps,
hold -8.9 against -8.9 ps). The cause is the shape of slice 0's clock
feed, which reaches its pin early at the slow corner and late at the fast
one against the data from the near band (section above); the window
trims, with twins and stages at the head, found no move that raised the
least slack of slice 0's paths, since every stage they can add delays both
corners and its distance-spaced stages cannot be removed. Shorter stages on
the outer feeds, which move delay from wire to cells, are the next change
to try; they were not tried in this pass.

A timer probe on top-79's final database (the flow's timer, both corners
loaded) read the window of each of slice 0's 134 near-memory inputs, its
setup slack at the slow corner plus its hold slack at the fast one: 26 are
below zero, the least -6.3 ps (``near_rd_data[52]``, setup -3.9 ps and hold
-2.3 ps), and 81 pins are short on one side or both. No port buffer can
mend a pin whose window is below zero. An input's window widens by as much
as its capture clock moves later at the slow corner than at the fast one,
so slice 0 needs feed delay that grows more between the corners, as slower
twins or shorter wires between stages give, with its outputs, whose windows
narrow by the same amount, checked against it; the port buffers can then
balance each pin.

A second timer trial on the same database gave every stage of slice 0's
feed a slower twin, without routing or legalization. In LVT the pin moved
46.7 ps later at the slow corner and 15.9 ps at the fast one; the least
window of slice 0's near-memory inputs rose from -6.3 to +20.5 ps and that
of its outputs fell from +67.4 to +31.9 ps (in RVT: +62.7 and -27.2 ps).
The window trim keeps the least slack of a slice's paths, not the least
window, so it takes no such move while setup and hold both bind; a trim of
slice 0's feed toward LVT that the port buffers then balance pin by pin is
the change these figures point to. It was not made in this pass.

Routing, DRC, LVS, clocks and electrical pass. The static drop is VDD
2.069% (14.5 mV) and VSS 2.244% (15.7 mV) against the top's 2.25%, and
``make check-ir-split`` on runs slice-37 and top-80 reads 2.769% against 3%.
Power is 514.5 mW.

::

   SIGNOFF FAIL msc_top (not signed off): 25 passed; failed: slack; open: equiv, rtl, goals; not applicable: frozen, antenna, rebuilt, faults, record
