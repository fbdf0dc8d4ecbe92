Results by run
==============

This record keeps the longer account behind the README's table, as it stood
after run top-57 (commit 31e7ac4) with the additions of later runs marked by
their run names. The README gives the current state.

Hand-off layouts and sign-off runs
----------------------------------

The RTL is frozen at commit 228efb7 (see the specification, RTL freeze), and
the testbench figures come from commit ccf69ce (mutation scores from commit
c166710). Layout figures name their run,
and ``runs/runs.csv`` says which RTL and commit each run used; figures marked
sign-off are those of the sign-off command. The slice's hand-off layout is
that of run slice-24, signed off in run slice-26 with the testbench of commit
ccf69ce: SIGNOFF PASS, 27 checks. Rebuilt on a new machine from an empty build
folder (run slice-27, commit a57687f), it gave every figure again and signed
off again (run slice-28, SIGNOFF PASS, 27 checks). The last whole sign-off run of the top, top-49 on the
layout of run top-47 (commit ff085a9), was ended by the kernel for lack of
memory after 4 hours, with two other sign-off runs beside it, and gave no
verdict: 20 checks had passed and slack, equiv, rtl and placement were open;
routing, power, ir, levels and goals had not reported. The last whole run
with a verdict is top-46 (layout of top-45): SIGNOFF FAIL with 22 checks
passing. The top's
hand-off layout is now that of run top-57 (flow of commit 1fa5e03): the
layout of top-52, which run top-54 rebuilt exactly on the new machine, with
each near-memory input buffer given the threshold voltage that leaves its
slice pin the most slack. Judged by the sign-off command's slack and
electrical checks, electrical passes and slack misses by 5.6 ps (setup) and
11.5 ps (hold). The other layout checks ran on top-52 and on its rebuild
top-54 (see the list below). Its whole sign-off is still to run.

Closed and open after run top-57
--------------------------------

Closed:

- Specification, interface, review table (DR-01 to DR-23) and integration
  notes in ``doc/``; two protocol models (``make model``), each passing and each
  broken variant failing.
- RTL of both levels at full size, frozen at commit 228efb7: eight slices of
  8 in-flight entries, 48 SRAMs behind wrappers with MBIST collars. The
  top-level testbench passes all twelve runs in the simulator and in the
  sign-off command, and the random run passes seeds 1 to 30 in a sweep
  (``make random-seeds``, outside CI). CI runs the coverage check from freeze
  on (lines above 99% and branches above 98.7%).
- The slice is signed off: the whole sign-off run slice-26 ends in SIGNOFF
  PASS with 27 checks, setup +31.8 ps, hold +8.5 ps, drop 0.53%, DRC and LVS
  clean, all 24 gate-level runs and 27 of 30 mutants, and its figures are
  recorded in ``runs/signoff.csv``. Run slice-28 repeats it on the rebuild of
  run slice-27 with the same figures.
- Mutation scores with the testbench of commit c166710: the slice catches 27
  of 30 over all modules (90%) and 18 of 20 in the control group, the top 28
  of 30 (93.3%) and 18 of 20 (90%). With that of commit ccf69ce they were 16
  and 15 of 20 in the control groups.
- The top, from synthesis to GDS (runs top-47, top-52 and top-57), rebuilt
  exactly from an empty build folder on a new machine (run top-54). In its whole
  sign-off runs, top-46 (layout of top-45) and top-49 (layout of top-47,
  ended for lack of memory before its last checks), bench, coverage,
  mutants, gate-level runs (24 of 24), crossings, LVS, DRC, grid,
  parasitics, corners, electrical, macros, exceptions, clocks, constrained
  and sdc pass. On the layout of top-52 (and its rebuild top-54), the
  electrical, drop, LVS, grid and routing checks pass, each run alone,
  and in one run on top-54 (113 minutes) clocks, DRC, crossings, gate-level
  runs, power, parasitics, corners, macros, sdc, constrained, exceptions and
  levels pass, while equiv, rtl and placement stay open as 'tool:' items
  and goals gave an error, since that run left out the bench whose figures
  it judges.
  On the hand-off layout of top-57, which differs from it
  only in the threshold voltage of port buffers and feed stages, electrical
  passes, and the scan shift simulation passes all 32 chains of its final
  netlist.
- Placed timing of the top: +9.0 ps at the slow corner (run top-52's
  placement), within 5% of the period, on signal wires estimated at their
  measured 0.264 fF/um and 34.2 ohm/um (``make wire-calibration`` on the routed
  top of run top-47; 0.241 fF/um on top-52) and with the 11 late long nets
  on M6 and M7, where the router kept 99.5% of their wire.
- Static drop of both levels together: 1.80% against 3% (IR split check on
  slice-26 and top-47).
- Port skew: every port register is within 41.65 ps of the mean (clocks
  check of runs top-46 and top-47); in the flow's report of top-52 and
  top-57 they lie within -9.6 and +12.8 ps.
- The flow's final report of the top reads sign-off's slack within a few ps
  since its wire extraction runs as sign-off's does (1.1 ps in run top-47;
  setup -15.8 ps in the flow against -13.2 ps at sign-off in run top-52,
  -6.8 ps against -5.6 ps in run top-57).
- Hand-off views of both levels (``make views``), written from the final
  databases of runs slice-27 and top-57 and checked (47 and 54 checks pass);
  the scan shift simulation passes all 32 chains of their netlists.
- The final netlists of top-57 and slice-27 simulated together: MBIST passes
  all 48 macros in 5,158 cycles, and a fault in each macro in turn shows in
  that macro's result bit alone and on ``mbist_fail`` (48 of 48). No control
  output is unknown after reset, and all 32 chains shift. ``make signoff`` now
  runs these three on the final netlists (``runs/netlist-sims.rst``).
- Four-state check after reset, scan shift simulation through every chain,
  MBIST of the netlists, floorplan, channel, SLVT, bump-source and IR split
  checks, and flat timing, each seen to fail on a bad input.

Open (each stands in ``signoff/pending`` with its figure):

- Timing of the top (run top-57): only paths into slices 0, 6 and 7 miss,
  setup by 5.6 ps at SS (host request data into slice 0 and near-memory data
  into slice 7, 81 endpoints) and hold by 0.8 ps (TT, one endpoint) and
  11.5 ps (FF, 374 near-memory endpoints). On slices 0 and 7 the window of
  each near-memory pin is shorter than setup at SS and hold at FF need
  together, since no port budget credits the clock path that the slice's
  registers share with the reference register, and on-chip variation takes
  a tenth of both long insertion delays (see ``runs/top-57.rst``).
- Flat timing (layouts of top-57 and slice-27): setup -7.8 ps, hold -7.5 ps
  at SS and -18.0 ps at FF, and a clock offset between port flip-flops across
  the boundary of up to 120.2 ps against the script's 30 ps.
- The sign-off placement check stops inside its legality check on the top's
  rows, which leave a gap over the slices between the band and the strip; the
  layout flow's own legality check on the final database stands in. This is
  a fault of the command (seen again in runs top-46 and top-49).
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching, which ``[[inserted]]`` cannot name (a fault of the
  command, seen again in runs top-46 and top-49); the scan shift simulation of the
  routed netlists stands in.
- Read-hit bandwidth 76.70 GB/s against 76.8 (seed 1, commit 0a424f7). Under
  load the response network's grants serve each slice once every eight
  cycles at most, the rate it needs, and a catch takes nothing when two
  responses appear together, so the host port idles now and then while
  responses wait. The idle cycles grow rare as the backlog builds but do not
  stop. Three changes to the enable decision did not reach the goal and were
  not kept (run record Bench bandwidth).
- Five slice mutants (0, 15, 24, 97 and 106) and four top mutants (0, 3, 99
  and 112) survive. Five are thought equivalent and four change only what the
  specification leaves free (fill lines in use, fill order, write response
  time and entry retirement time). ``tb/README.rst``, section Surviving
  mutants, gives the reason for each. None is proved: ``make mutant-proofs``
  disproved slices 15 and 24 through the slice's free MBIST pins and left
  the other three undecided at its time limit, since each argument needs
  inputs that only the top and a correct near memory give the slice (see
  ``runs/mutant-proofs.rst``).
- The testbench's twelve runs, with the new checks, took 29.9 s in the
  sign-off command on a lightly loaded machine and 39.4 s on four loaded
  cores, against the limit of 40 s. With the checks of commit c166710 they
  took 18.3 s in the top's sign-off bench check and 21.5 s in the slice's
  (21.9 s and 18.6 s before them, on the same four cores).
The slice is signed off (runs slice-26 and slice-28); the top is not.
