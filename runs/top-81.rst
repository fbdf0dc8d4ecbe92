top-81 and top-82: the top on slice-38
======================================

This pass lays the top out again on the views of run slice-38, the slice
with the request queue's oldest-first picks (commit 5c651bb), which passes
its whole sign-off (runs slice-39 and slice-40). The slice's abstract
changed in the geometry of some pin shapes, so the top ran from its
floorplan. The top flow is that of commit d7dac1a, unchanged on main since
but for comments; the top's RTL did not change.

Trials before the run
---------------------

Three timer trials on run top-79's final database, each rerouting what it
changed and extracting the wires as the flow does, looked for a feed for
slice 0 whose delay grows more between the corners (run top-79 left its
near-memory inputs short at both corners). None was taken into the flow.

* The extracted feed nets of slice 0 carry about 920 ohm and 14 fF for each
  51 um between stages, and two of them, routed with many layer changes,
  1,800 ohm. Their wire delay, the same at both corners, is why the feed's
  delay grows only 1.16 times from the fast corner to the slow one against
  about 1.7 for the top's SLVT tree.
* Double width and spacing on every feed net (a non-default rule) made the
  feeds slower: slice 0's pin moved from 393.3 and 278.3 ps (slow and fast
  corner) to 407.5 and 304.6 ps, and slice 7's by +36 and +48 ps. The wide
  nets came out at 2,400 to 3,400 ohm.
* Stages every 30 um instead of 60 on the feeds of slices 0 and 7 (15 SLVT
  stages each) moved their pins 131 and 97 ps later at the slow and the fast
  corner, far past the aim, for a ratio of 1.36.

With setup at the slow corner and hold at the fast one weighed by the ratio
of a hold buffer's delay between the corners (about 2.3), a move of slice
0's whole feed to LVT twins would have raised the least window of its inputs
by about 3 ps while its near-memory outputs lost 47 ps of setup, so the
window trim was not changed either.

The run
-------

.. list-table:: The flow's own timer at each stage's end (top-81)
   :header-rows: 1

   * - Stage
     - Setup WC (ps)
     - Hold BC (ps)
     - Cells
     - SLVT
   * - Placement
     - +10.1
     - +6.7
     - 48,203
     - 13.3%
   * - Clock tree
     - -15.2
     - +9.5
     - 56,563
     - 14.3%
   * - Route (no router violation, 362 crowded edges)
     - -122.9
     - -40.8
     - 56,563
     - 14.3%
   * - ECO (no router violation)
     - -26.6
     - +0.6
     - 63,177
     - 24.1%
   * - Ports stage and final
     - -26.6
     - +0.6
     - 63,177
     - 24.1%

The ECO delayed the top's tree by five SLVT stages, until the latest slice
pin was 6.2 ps after the aim at the slow corner. At the end, slice 0's feed
(nine SLVT stages) reaches its pin 7.3 ps after the aim at the slow corner
and 10.8 ps after it at the fast one, against 5.9 and 15.8 ps in run
top-79, and every near-memory pin of every slice meets in the flow's timer.

Two paths miss setup at the slow corner. ``far_rsp_valid`` into
``u_far_arbiter.slice_rsp_valid[0]`` misses by 26.6 ps: the register stands
at x = 311 um, toward slice 0, while the gates that decode its next value
(an AND3, an AND2 and an AO32) stand at x = 497 um with the rest of the far
arbiter, so the path runs 150 um east from the port and 190 um back west
through eight repeaters, and the register's clock arrives 61.6 ps before
the mean register arrival that the port budget counts from. The core reset
release to ``far_req_valid`` misses by 5.4 ps (the path that flat timing
found short in runs top-79 and slice-36). No ECO was tried on either path
in this pass.

SLVT cells rose from 14.3% after the tree to 24.1% in the ECO, against the
statement of work's 28%.

Sign-off (run top-82)
---------------------

The whole sign-off of top-81 with ``--record`` ran at commit 7c6613e, after
the slice's (run slice-40), and ended in SIGNOFF OPEN with 25 checks passing
(``runs/excerpts/top-82-signoff.txt``). Equiv, rtl and goals are open on
their listed rows, and slack on the two setup rows, which the commit before
the run had rewritten for top-81's paths::

   OPEN  slack        61 of 63 items passed, 3995 s
           fail setup/func/SS: -0.027907 ns (at least 0), far_rsp_valid to u_far_arbiter.slice_rsp_valid[0]$_DFF_P_/D; 5 of 23393 endpoints miss, by 0.03077 ns in all
   SIGNOFF OPEN msc_top (not signed off): 25 passed; open: equiv, rtl, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Worst slack of the sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
     - Hold TT
   * - func, mbist
     - -27.9
     - 0.0
     - +8.4
     - +8.2
   * - shift
     - +45.2
     - +6.4
     - +22.2
     - +12.4

The five endpoints that miss are ``far_rsp_valid`` into the far arbiter's
slice 0 valid register (-27.9 ps; the flow's timer read -26.6 ps) and the
near-memory inputs ``near_rd_meta[0]``, ``[1]`` and ``[3]`` of slice 0 and
``near_rd_data[1017]`` of slice 7, by 1.3 to 0.3 ps. Hold meets everywhere,
at FF by 0.04 ps. The core reset release to ``far_req_valid``, -5.4 ps in
the flow's timer, meets here.

Routing, DRC, LVS, clocks, crossings, levels and electrical pass. The static
drop is VDD 2.070% (14.5 mV) and VSS 2.246% (15.7 mV) against the top's
2.25%, and ``make check-ir-split`` on runs slice-40 and top-82 reads 2.771%
against 3%. Power is 515.2 mW.

Project checks on top-81 with slice-38
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``, RTL and final netlists
     - pass, no unknown control output in 600 samples
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - pass: the slice's four chains of 1,601, the top's 32 chains (longest
       1,854)
   * - ``make mbist-sim``
     - pass, 49 runs of 5,158 cycles
   * - ``make views``
     - pass, 47 checks (slice) and 54 (top)
   * - ``make check-floorplan check-channels check-slvt check-bumps``
     - pass; SLVT 4.5% (slice) and 24.1% (top); channels 8.08 um
   * - ``make flat-timing``
     - fail: setup -56.3 ps at SS in func and mbist, hold -5.6 ps at FF
       (near-memory inputs of slices 7, 6 and 0), clock offset 60.8 ps (SS)
       and 47.9 ps (FF) against 30 ps; shift meets setup and hold

The flat-timing script gives the setup figure and the boundary paths, and
the worst setup path is not among them, so it was not named in this run.
