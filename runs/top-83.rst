top-83 and top-84: the moves stage on the top
=============================================

Run top-81, the top laid out on slice-38's views, missed setup at SS by
27.9 ps in its whole sign-off (run top-82), on ``far_rsp_valid`` into
``u_far_arbiter.slice_rsp_valid[0]``, and flat timing of both levels missed
setup by 56.3 ps. This record traces both paths, gives the mend (a moves
stage between the ECO and the ports stage, commit 6b94cc9), and the runs
that followed. The top's RTL and the slice did not change.

Where the machine was replaced
------------------------------

Runs top-83 and top-84 were first made on an earlier build machine, whose
build folder was lost with it before top-84 had ended and before any of
their records had been committed. Every figure below comes from the runs
made again from the committed files on the present machine:

* run slice-42, the slice flow from synthesis at commit 2ebe34b (the RTL of
  commit 5c651bb and the slice flow of commit e7ae2f9, the same inputs as
  run slice-38), with the same figures as slice-38 at every stage (final:
  setup +16.2 ps, hold +7.7 ps, 35,707 cells, 5,213.8 um2);
* run slice-43, its whole sign-off with ``--record``: SIGNOFF PASS with 28
  checks passing and the figures of run slice-40 (setup +17.7 ps, hold
  +7.6 ps, 60.0 mW, read-hit bandwidth 76.72 GB/s);
* run top-83, the whole top flow from synthesis at commit 2ebe34b on
  slice-42's views, which repeats run top-81 stage by stage up to the ECO
  and then runs the moves stage;
* run top-84, the whole sign-off of top-83.

The two late paths of top-81
----------------------------

The flow's own timer on run top-81's ECO database (both corners loaded,
the routes extracted) gave the paths below; flat timing is that of ``make
flat-timing`` on top-81 with slice-38.

* ``far_rsp_valid`` into ``u_far_arbiter.slice_rsp_valid[0]``, -26.6 ps in
  the flow's timer and -27.9 ps in sign-off (run top-82). The input's port
  stands at x = 344 um. The gates that decode the register's next value (an
  AND3, an AND2 and an AO32) stand at x = 497 um with the rest of the far
  arbiter, and the register at x = 311 um, toward slice 0, behind four
  repeaters that take 145 ps of the path. The register's own output had
  212 ps of setup to spare. Its clock leaf arrives 61.6 ps before the mean
  register arrival that the port budget counts from, and every other leaf
  within reach arrives within 10 ps of it, so no later clock could pay for
  the wire: placement had split the register from its logic.
* The core reset release into the four handshake outputs, the worst path
  of flat timing: ``far_req_valid`` -56.3 ps, ``host_req_ready`` -34.3 ps,
  ``host_rsp_valid`` -31.9 ps and ``far_rsp_ready`` -19.1 ps at SS (the
  ``far_rsp_valid`` path above read -20.6 ps there). The synchronizer's
  last stage stands at x = 165 um beside the reset input; its output runs
  through an OA222 and nine repeaters to the gates that close the four
  ports, at x = 458 to 480 um. In the top's own timing the path to
  ``far_req_valid`` read -5.4 ps; flat, the output's budget counts from a
  register inside a slice, whose clock shares less of its path with the
  synchronizer's (clock reconvergence pessimism removal credits 14.0 ps
  there, against 53.9 ps in the top's own timing).

Both are places where placement left a register far from the logic of its
late path while the path's other end lies elsewhere, and no repair after
placement moves a register.

The mend: a moves stage
-----------------------

Commit 6b94cc9 adds a stage between the ECO and the ports stage that works
on the routed database (``flow/top/moves.tcl``):

* A register that ends a late path behind a chain of repeaters, and whose
  output has the slack to carry that chain (0.7 ps per um of move and 30 ps
  in hand), moves beside the gate at the chain's head. The chain stays
  where it is, with its wires, and now carries the register's output to the
  old loads. The register takes the nearest leaf net of its own clock root,
  and its scan data and enable are repeated from the old place.
* A register that starts late paths into output ports stays in place and
  takes an earlier net of its own clock tree within 60 um, together with
  the synchronizer stage before it, where the group's other paths keep
  20 ps of hold.
* Only the changed nets are placed and routed again; a miss on a path
  through a changed register is repaired once on the extracted wires.

Two trials that did not serve, on the same ECO database, were not kept:

* Moving the register to its logic and removing the repeater chain that the
  move left without a load, with the repair buffering the new long output
  net: the register's output path then missed by 13.0 ps, and the repair
  touched over 600 nets.
* Moving the whole reset synchronizer, with its OA222, beside the gates
  that close the ports: the reset's test-mode path through the OA222 then
  missed by 957 ps.

The run (top-83)
----------------

Run top-83 is the whole top flow from synthesis at commit 3feaccb on
slice-42's views. Up to the ECO it repeats run top-81 figure for figure;
the moves stage and the ports stage follow.

.. list-table:: The flow's own timer at each stage's end (top-83)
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
   * - Moves (no router violation)
     - -1.2
     - 0.0
     - 63,184
     - 24.1%
   * - Ports stage (no route changed) and final
     - -1.2
     - 0.0
     - 63,184
     - 24.1%

The moves stage's log::

   Moves: u_far_arbiter.slice_rsp_valid\[0\]$_DFF_P_ ends a late path 186.1 um from _36737_ through 4 repeaters; its output keeps 212.1 ps, the move needs 160.3
   Moves: u_far_arbiter.slice_rsp_valid\[0\]$_DFF_P_ clocked from clknet_leaf_98_clock_root71053 in place of clknet_leaf_75_clock_root71053
   Moves: u_far_arbiter.slice_rsp_valid\[0\]$_DFF_P_/SE repeated by 4 buffers
   Moves: u_far_arbiter.slice_rsp_valid\[0\]$_DFF_P_/SI repeated by 3 buffers
   Moves: u_reset_control.u_core_sync.released$_DFF_PN0_ (2 registers) start port paths at -5.4 ps; clocked from clknet_6_3_0_clock_root71053, 119.5 ps earlier at WC and 80.5 at BC (hold kept: 189.1 ps)
   Moves: 3 registers changed
   Moves: paths through the changed registers: setup 68.6 ps, hold 26.8 ps
   Moves: 0 violations left by the router

After the stage, in the flow's timer:

* ``far_rsp_valid`` into ``u_far_arbiter.slice_rsp_valid[0]`` (-26.6 ps
  before) meets. Every path through the moved register meets setup by
  68.6 ps or more, the least on its output into slice 0, which now runs
  through the old repeater chain (212.1 ps before the move).
* The core reset synchronizer's two stages are clocked 119.5 ps earlier at
  WC and 80.5 ps at BC. Its release into ``far_req_valid`` meets by 85.5
  ps (-5.4 ps before), and the least hold over its paths is 26.8 ps, from
  its first stage into its second at BC.
* Four endpoints miss setup at WC, all near-memory inputs:
  ``near_rd_meta[0]`` (-1.2 ps), ``[1]`` (-0.7 ps) and ``[3]`` (-0.2 ps) of
  slice 0, and ``near_rd_data[1017]`` of slice 7 (-0.5 ps). Hold at BC is
  0.0 ps at the least.

Attempts on the near-memory inputs
----------------------------------

Each near-memory input of a slice has a window, its setup at SS and its hold
at FF, whose place depends on when the slice's feed clocks the slice against
the top's port budget, and whose width for slice 0's ``near_rd_meta`` pins
is under 1 ps in the flow's timer. Three attempts were made on it:

* The three feed trials on run top-79 (``runs/top-81.rst``, Trials before
  the run): wide feed wires, stages every 30 um, and the feed in LVT
  weighed against the slice's outputs. None gave a wider window.
* Port buffer sizes for ``near_rd_meta[0]`` of slice 0, timed on the first
  top-83 database with the changed net routed and extracted: the BUFx6f
  SLVT buffer that the ports stage chose reads -1.2 ps; a BUFx4f reads
  -2.0 ps, a BUFx12f SLVT -4.3 ps and a BUFx24 -14.5 ps, a larger buffer
  loading the port more than it speeds the wire.
* The ports stage's balance of the near-memory port buffers with 2 ps of
  setup margin in hand in place of none: it changed none of the 24
  near-memory pins that it weighed.

No attempt gave a better figure than the flow's own, which stays.

Sign-off (run top-84)
---------------------

The whole sign-off of top-83 with ``--record`` ran at commit 3feaccb, after
the slice's (run slice-43), and ended in SIGNOFF FAIL with 24 checks passing
(``runs/excerpts/top-84-signoff.txt``). The checks that do not pass::

   OPEN  equiv        5 of 6 items passed, 384 s
   OPEN  rtl          5 of 6 items passed, 402 s
   OPEN  slack        61 of 63 items passed, 5972 s
           fail setup/func/SS: -2.7e-05 ns (at least 0), near_rd_meta[0] to u_slice_0/near_rd_meta[0]; 1 of 23393 endpoints miss, by 2.7e-05 ns in all
   FAIL  clocks       15 of 24 items passed, 10194 s
           fail port_skew/func/SS/clk: 0.086584 ns (at most 0.04165), u_reset_control.u_core_sync.released$_DFF_PN0_/CLK at 0.4726, mean 0.5592; 1 of 2197 port registers over
           fail slew/func/TT: 77.625 ps (at most 60), u_reset_control.u_core_sync.stage$_DFF_PN0_/CLK; 2 of 8083 pins over
   SIGNOFF FAIL msc_top (not signed off): 24 passed; failed: clocks; open: equiv, rtl, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Worst slack of the sign-off's reports (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
     - Hold TT
   * - func, mbist
     - -0.027
     - +0.2
     - +9.7
     - +9.3
   * - shift
     - +45.5
     - +6.4
     - +22.2
     - +12.4

Setup misses on one endpoint of 23,393, ``near_rd_meta[0]`` into slice 0, by
0.027 ps (the flow's timer, with both corners loaded, read -1.2 ps); the
next, ``near_rd_meta[1]`` of slice 0, meets by 0.5 ps. Hold meets at every
corner, at FF by 0.2 ps on ``near_rd_data[1019]`` into slice 7.
``far_rsp_valid`` into the far arbiter and the core reset release into the
handshake outputs meet.

The clocks check fails on the core reset synchronizer that the moves stage
clocked earlier. The net it took, ``clknet_6_3_0_clock_root71053``, stands
high in the top's tree: the synchronizer's last stage now reaches its clock
86.6 ps before the mean port-register arrival at SS (64.6 ps at TT, 52.4 ps
at FF), against the 41.65 ps that the check allows a port register, and the
net's slew at its two flip-flops is 77.6 ps at TT against 60 ps. The clocks
check passed in run top-82, so this is a regression of this pass. The moves
stage picks a net by the gain in slack and by hold alone; the flow's own
reports do not measure port skew or clock slew, and the stage's result was
not checked against either before the sign-off. The mend is a choice of net,
or a clock buffer of its own, that keeps the register within the port skew
limit and the slew limit; from the register's old clock the limit leaves
room for about 75 ps of gain at SS (the flow's arrivals), more than the
56.3 ps by which the flat path missed. It was not made in this pass: the
clocks check reported 10,194 s into the sign-off, too late for another
layout and whole sign-off within the pass. The nine failing items stand in
``signoff/pending`` as open rows with this cause.

Equiv and rtl are open on the slices' ``scan_in`` pins and goals on the
read-hit bandwidth, as in run top-82, each on its listed row. Routing, DRC,
LVS, crossings, levels (on slice-43's PASS), electrical and the rest pass.
The static drop is VDD 2.070% (14.5 mV) and VSS 2.246% (15.7 mV) against
the top's 2.25%, and ``make check-ir-split`` on runs slice-43 and top-84
reads 2.771% against 3%. Power is 515.2 mW.

Project checks on top-83 with slice-42
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make equiv-slice``
     - pass (slice-42's synthesized netlist against its RTL)
   * - ``make xcheck``, RTL and final netlists
     - pass, no unknown control output in 600 samples
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - pass: the slice's four chains (1,697 shift cycles), the top's 32
       chains of 59,310 flip-flops in all (longest 1,854)
   * - ``make mbist-sim``
     - pass, 49 runs of 5,158 cycles
   * - ``make views``
     - pass, 47 checks (slice) and 54 (top)
   * - ``make check-floorplan check-channels check-slvt check-bumps``
     - pass; 29 floorplan items; SLVT 4.5% (slice) and 24.1% (top);
       channels 8.082 um
   * - ``make flat-timing``
     - fail: setup +3.4 ps at SS in func and mbist (met), hold -5.5 ps at
       FF, clock offset 60.8 ps (SS) and 47.9 ps (FF) against 30 ps; shift
       meets setup and hold

Flat timing names its worst paths. Setup: ``u_slice_3``'s
``u_near.near_wr_data[92]`` flip-flop into the port ``near_wr_data[476]``,
+3.4 ps at SS (the core reset release into ``far_req_valid``, -56.3 ps in
top-81, no longer among the worst). Hold: ``near_rd_data[1019]`` into
``u_slice_7/u_near.read_beat_data[123]``, -5.5 ps at FF, one of 324 hold
misses at FF, all near-memory inputs (slice 0: 82, slice 7: 78, slice 6: 59,
slice 1: 44, slice 2: 25, slice 3: 20, slice 5: 11, slice 4: 5).

A probe on the same flat design (the flat-timing script's reading of both
levels, then the setup at SS of each of those 324 input-to-register paths;
not kept in the tree) found each of them with 5.5 ps or more of setup at
SS: ``near_rd_data[1019]`` into slice 7 has +15.8 ps, and the least,
``near_rd_meta[0]`` into slice 0, +5.5 ps with hold -1.1 ps. Timed through
the slices' views, the top's sign-off reads the same pins' windows as under
1 ps wide: hold +0.2 ps at FF on ``near_rd_data[1019]`` and setup
-0.027 ps at SS on ``near_rd_meta[0]``. The views and flat timing therefore
place these windows about 5.5 ps apart, in the direction of less hold and
more setup flat, and the top is balanced to the views that sign-off reads,
so no top-level delay meets both. No ECO was tried on flat hold in this
pass; its cause lies in the difference between the slice's views and the
slice in place, which this record does not trace further.
