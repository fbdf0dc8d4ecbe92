slice-46, top-87 and top-88: the moves stage within the port skew and clock slew limits
========================================================================================

The whole sign-off of run top-83 (run top-84) failed its clocks check on the
core reset synchronizer, which the moves stage had clocked from
``clknet_6_3_0_clock_root71053``, a net high in the top's tree. The clocks
check had passed in every earlier hand-off of the top. This record gives the
cause, the mend (commits 5bcbe7d and 91f595d), and the runs that show it. The
RTL, the constraints, the slice and the top's stages before the moves stage
did not change.

Before the mend (run top-84)
----------------------------

Nine items of the clocks check failed, all on the synchronizer's two
flip-flops, ``u_reset_control.u_core_sync.stage`` and ``released``:

* ``port_skew/func/SS/clk``, ``port_skew/mbist/SS/clk``: ``released`` reached
  its clock 86.6 ps before the mean port-register arrival, against at most
  41.65 ps;
* ``port_skew/func/TT/clk``, ``port_skew/mbist/TT/clk``: 64.6 ps;
* ``port_skew/func/FF/clk``, ``port_skew/mbist/FF/clk``: 52.4 ps;
* ``slew/func/TT``, ``slew/shift/TT``, ``slew/mbist/TT``: 77.6 ps of clock
  slew at both flip-flops, against at most 60 ps.

Cause
-----

The stage's choice of an earlier clock for a register that starts late port
paths took any net of the same root within 60 um whose gain at WC reached a
fixed margin of 70 ps beyond the path's slack, and weighed hold alone. The
release into ``far_req_valid`` read -5.4 ps in the flow's timer, so the
stage asked for 75.4 ps and took the first net beyond it, 119.5 ps earlier
at the net's driver. Neither limit was weighed, and the flow's own reports
measure port skew (``reports/slice_clocks.rpt``) but judge neither.

Measured at the flip-flops' clock pins rather than at the net's driver, on
the ECO database of run top-85 (the same as top-83's), the move brought the
clock 98.8 ps earlier at WC (571.6 ps to 472.8 ps), not 119.5 ps. Before it,
``released`` stood 16.5 ps after the flow's mean port-register arrival at WC
(555.1 ps) and 13.5 ps after it at BC (357.4 ps). After the move the
sign-off read the register 4.4 ps further from the mean at SS than the flow
at WC (86.6 against 82.2 ps), and 5.4 ps further at FF than the flow at BC
(52.4 against 47.0 ps). The port skew limit therefore leaves about 54 ps of
gain at SS from the old clock, not the 75 ps that the record of run top-83
gave (that figure set the driver's 119.5 ps against the pin's offset).

Flat timing reads the release worse than the top's own timing: there the
output budget counts from a register inside a slice, whose clock shares only
the tree's root with the synchronizer's (14.0 ps of reconvergence credit,
against 53.9 ps in the top's timing). On the layout of run top-85 flat
timing gives the release into ``far_req_valid`` +40.9 ps at SS with the
clock of ``clknet_6_3_0``; to meet there with the synchronizer's old clock
the path needs about 64 ps of gain, more than the skew limit leaves. The
rest must come from the data path. Its wire from the synchronizer (x = 165
um) to the gates that close the ports (x = 460 to 480 um) ran through nine
repeaters, and four of its nets, promoted to M6 and M7 at placement, ran
101.7, 58.4, 96.6 and 64.9 um for pins 49.3, 36.3, 48.7 and 39.3 um apart,
each up to y = 193 um and back.

The mend
--------

Commit 91f595d changes the stage's handling of registers that start late
port paths (``flow/top/moves.tcl``), and commit 5bcbe7d adds the tool hook
that it calls:

* The stage measures the mean clock arrival over the top's port registers
  at WC and BC (the registers that ``report_port_registers`` counts), and
  the gain that the late path needs: its slack at WC without the
  reconvergence credit for the clock path that it shares with its budget's
  reference register, since in flat timing that register lies inside a
  slice. For the release into ``far_req_valid`` that is 59.3 ps.
* It tries a branch of the clock of the register's own: a chain of one to
  three buffers (``BUFx2`` to ``BUFx6f``, in the tree's flavour) from each
  net of the same root within 60 um, the slices' feeds left out. Each
  chain is timed in place and then taken away. A chain counts only where
  it keeps the register at least 41.65 - 7 ps from the mean at WC and at BC
  (7 ps in hand for the gap between the flow's mean and the sign-off's),
  its clock slew at WC under 50 ps (the flow does not time the typical
  corner, whose slew is lower, and the new wires are timed only once
  routed) and 20 ps of hold on the group's paths. The stage keeps the
  chain whose gain is nearest the need, the least that reaches it or else
  the most.
* Where the limits leave the path short of its need, the nets of the
  register's port paths that run over 1.3 times their pins' span and 5 um
  are routed again, each held to that length on M4 to M7.
* After routing and extraction the stage writes each reclocked register's
  offset from the mean, its clock slew and the new lengths to
  ``reports/moved_clocks.rpt``.

The run (top-87)
----------------

Run top-87 is the top flow at commit 91f595d from the ECO database of run
top-85: the stages up to the ECO have the same inputs as in top-85 and were
not run again (``make final-top`` found their input hashes unchanged), so
placement, the tree, routing and the ECO keep top-83's figures. The moves,
ports and final stages ran. The moves stage's log and reports are in
``runs/excerpts/top-87-moves.txt``.

* ``u_far_arbiter.slice_rsp_valid[0]`` moves beside its decode gates, as in
  top-83.
* The synchronizer's branch: three ``BUFx2_ASAP7_75t_SL`` from
  ``clknet_leaf_10_clock_root71053``, timed before routing at 50.5 ps earlier
  at WC and 37.4 ps at BC (34.1 ps before the mean at WC, against the 34.65
  ps that the stage allows). On the extracted routes the new wires make it
  later: ``released`` stands 25.0 ps before the mean at WC and 18.6 ps
  before it at BC, with 29.9 ps of clock slew at WC, a gain of 41.6 ps at
  WC.
* The four detoured nets came out 54.4, 45.1, 58.2 and 43.3 um long.
* The release into ``far_req_valid`` meets by 61.8 ps in the flow's timer
  (-5.4 ps before the stage): the clock arrives 43.7 ps earlier (late
  edge) and the data path from the clock pin is 28.3 ps shorter. Every
  path through the changed registers meets setup by 61.8 ps or more and
  hold by 25.5 ps or more.

.. list-table:: The flow's own timer at each stage's end (top-87)
   :header-rows: 1

   * - Stage
     - Setup WC (ps)
     - Hold BC (ps)
     - Cells
     - SLVT
   * - ECO (from run top-85)
     - -26.6
     - +0.6
     - 63,177
     - 24.1%
   * - Moves (no router violation)
     - +0.2
     - +0.6
     - 63,187
     - 24.1%
   * - Ports stage (no route changed) and final
     - +0.2
     - +0.6
     - 63,187
     - 24.1%

The final cell area is 8,329.8 um2, with 15,215 SLVT cells.

Flat timing (top-87 with slice-44)
----------------------------------

``make flat-timing`` on the final layouts of runs top-87 and slice-44
(``runs/excerpts/top-87-flat-timing.txt``):

* setup +3.4 ps at SS in func and mbist (met), on ``u_slice_3``'s
  ``u_near.near_wr_data[92]`` flip-flop into ``near_wr_data[476]``, as in
  top-83; shift meets setup and hold;
* hold -5.4 ps at FF in func and mbist, ``near_rd_data[1019]`` into slice
  7, against -5.5 ps in top-83; +0.3 ps at SS;
* the clock offset between port flip-flops across the boundary, 60.8 ps at
  SS and 47.9 ps at FF, against 30 ps, as in top-83.

A probe on the same flat design (the flat-timing script's reading of both
levels at SS in func, then the release's four paths; not kept in the tree)
gives the release +15.8 ps into ``far_req_valid``, +37.8 ps into
``host_req_ready``, +40.2 ps into ``host_rsp_valid`` and +53.1 ps into
``far_rsp_ready``.

The slice's sign-off (run slice-46)
-----------------------------------

The slice's whole sign-off with ``--record`` ran at commit 06d4815 on the
layout of run slice-44, whose figures equal slice-42's: SIGNOFF PASS with
28 checks passing and the figures of run slice-43 (setup +17.7 ps, hold
+7.6 ps, 60.0 mW, read-hit bandwidth 76.72 GB/s). The top's levels check
reads this run.

Project checks on top-87 with slice-44
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views``
     - pass, 47 checks (slice) and 54 (top)
   * - ``make check-floorplan check-channels check-slvt check-bumps``
     - pass; 29 floorplan items for the top; SLVT 4.5% (slice) and 24.1%
       (top)
   * - ``make mbist-sim``
     - pass, 49 runs of 5,158 cycles on the final netlists
   * - ``make xcheck`` on the final netlists
     - pass, no unknown control output in 600 samples
   * - ``make scan-sim-top`` on the final netlists
     - pass: 32 chains of 59,310 flip-flops in all (longest 1,854)
   * - ``make flat-timing``
     - fail: setup +3.4 ps at SS in func and mbist (met), hold -5.4 ps at
       FF, clock offset 60.8 ps (SS) and 47.9 ps (FF) against 30 ps; shift
       meets setup and hold
   * - ``make check-ir-split`` on runs slice-46 and top-88
     - pass, 2.771% against 3%

The equivalence of the slice's synthesized netlist (``make equiv-slice``)
was not run again: the slice's netlist is that of run slice-44.

The top's sign-off (run top-88)
-------------------------------

The whole sign-off of top-87 with ``--record`` ran at commit 91f595d, after
run slice-46, and ended in SIGNOFF FAIL with 24 checks passing
(``runs/excerpts/top-88-signoff.txt``)::

   OPEN  equiv        5 of 6 items passed, 431 s
   OPEN  rtl          5 of 6 items passed, 462 s
   OPEN  slack        61 of 63 items passed, 6874 s
           fail setup/func/SS: -0.001277 ns (at least 0), near_rd_meta[0] to u_slice_0/near_rd_meta[0]; 4 of 23393 endpoints miss, by 0.002822 ns in all
   FAIL  clocks       24 of 33 items passed, 11455 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row msc_top:clocks:port_skew/func/SS/clk: remove the row
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL msc_top (not signed off): 24 passed; failed: clocks; open: equiv, rtl, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

The nine items that failed in run top-84 pass. The clocks check fails only
on the nine pending rows that listed them, one item for each, since nothing
fails under them; commit 384d4ea removes the rows.

.. list-table:: The clocks check's items on ``clk`` in run top-88 (func and mbist alike)
   :header-rows: 1

   * - Item
     - Run top-84
     - Run top-88
   * - port skew at SS
     - 86.6 ps (``released``), fail
     - 29.2 ps (``released``, 530.0 ps against the mean of 559.2), pass
   * - port skew at TT
     - 64.6 ps, fail
     - 25.4 ps (``released``), pass
   * - port skew at FF
     - 52.4 ps, fail
     - 24.0 ps (``released``), pass
   * - clock slew at TT (also shift)
     - 77.6 ps (``stage``), fail
     - 29.3 ps (a host port register), pass

The sign-off reads ``released`` 4.2 ps further from the mean at SS than the
flow's timer at WC (29.2 against 25.0 ps), within the 7 ps that the stage
keeps in hand.

.. list-table:: Worst slack of the sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
     - Hold TT
   * - func, mbist
     - -1.277
     - +0.3
     - +8.5
     - +8.0
   * - shift
     - +45.5
     - +6.4
     - +22.2
     - +12.4

Setup misses on four endpoints of 23,393, 2.8 ps in all: ``near_rd_meta[0]``
(-1.3 ps), ``[1]`` (-0.8 ps) and ``[3]`` (-0.3 ps) into slice 0 and
``near_rd_data[1017]`` into slice 7 (-0.5 ps), the four endpoints that the
flow's timer read as short in run top-83. In run top-84 only
``near_rd_meta[0]`` missed, by 0.027 ps, so this listed miss is worse than
before the mend, against the aim of keeping it no worse. What was found of
the cause:

* Each near-memory input's budget counts from a reference register, the
  top's register whose clock arrival lies nearest the mean. In run top-88 the
  sign-off took ``u_statistics.snapshot_misses[186]`` at SS (late arrival
  595.7 ps), and ``u_host_port.skid_request[65]`` at FF.
* The flow's timer, loading one corner as the sign-off does, takes
  ``u_statistics.g_counter[6].u_hits.count[26]`` (594.4 ps) and reads
  +0.19 ps of setup on ``near_rd_meta[0]`` at WC and +4.3 ps of hold at BC;
  sta with the same files takes ``u_statistics.snapshot_misses[230]``
  (595.1 ps) and reads -0.66 ps (probes on the final database, not kept in
  the tree). Each of the three readings takes another reference register,
  and the windows of these inputs move with it by about a picosecond; the
  flow balances them to its own reading.
* Against run top-83 the layout differs only by the moves stage's new
  work: the branch on ``clknet_leaf_10``, the four nets routed again and the
  cells that legalization moved around them. Which of these moved the
  sign-off's choice of reference register, or the windows, was not traced.

No layout change was made for it in this pass, since a new layout could not
have had its whole sign-off within the pass.

Equiv and rtl are open on the slices' ``scan_in`` pins and goals on the
read-hit bandwidth (76.72 GB/s), as in run top-84, each on its listed row.
Routing, DRC, LVS, crossings, levels (on slice-46's PASS), electrical,
power (515.2 mW) and the rest pass. The static drop is VDD 2.070% (14.5 mV)
and VSS 2.246% (15.7 mV) against the top's 2.25%.

After commit 384d4ea a run of the sign-off's clocks check alone (``--only
clocks``, its own output folder) was started so that the check would be
seen to pass without the rows; it had timed its nine mode and corner
sessions and was judging the first of them when the pass ended, and was
stopped unfinished. It gives no result and is not recorded.
