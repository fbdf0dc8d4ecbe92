slice-44, slice-45, top-85 and top-86: the bench's APB read data check
=======================================================================

A one-line fault in the APB registers passed every test that CI runs: in
``rtl/top/msc_apb_registers.sv``, the reset arm of the read data register,
``end else if (!apb_rst_n) begin``, inverted to ``end else if
(!(!apb_rst_n)) begin`` (``tests/mutants/apb-prdata-reset.patch``). This
record gives what the fault changes at the ports of ``msc_top``, the test
that now catches it, and the runs that show the test on the RTL and on the
netlists. The RTL did not change.

What the fault changes
----------------------

The register loads ``apb_prdata`` in every setup phase. Otherwise the RTL
clears it while the APB domain is in reset and holds it out of reset; the
fault clears it out of reset and holds it in reset. At the ports this gives
two differences:

* Through ``presetn``, ``apb_prdata`` keeps the value of the last setup
  phase, where the interface's Resets table (``presetn`` alone) says that it
  returns to 0. Out of reset the fault's register is cleared at the edge
  that ends each access phase, so the held value is non-zero only when
  ``presetn`` falls in the access phase of a read of a non-zero register.
* Between transfers ``apb_prdata`` reads 0 instead of the last read value.
  APB leaves read data undefined there and the interface gives no value, so
  no check is made there (listed in ``tb/README.rst``, Known gaps).

In the access phase of every read both designs give the same data, so no
completed transfer differs. The bench's master drops a transfer that
``presetn`` cuts short, and no check read ``apb_prdata`` at any other time,
so the fault passed every run.

The test
--------

Commit 0c8c521 adds to the bench's APB port check: ``apb_prdata`` must be 0
at every ``pclk`` edge at which ``presetn`` is low and was low at the two
edges before (the reset synchronizer's output is low by the second edge, and
the edge after it clears the register; gate-level runs start from a random
state). The run ``reset_apb`` now ends with a read of ``ID`` that
``presetn`` cuts short in its access phase, after its setup phase has loaded
``apb_prdata``. Commit a4303f7 adds ``make bench-mutants`` to CI, which
builds the bench on a copy of the RTL with the patch applied and requires
``+test=reset_apb`` to end in ``BENCH FAIL``.

Results, all with seed 1:

* On the fault, in Verilator: ``reset_apb`` ends in ``BENCH FAIL: 4
  failures``, ``apb_prdata 00000003`` at cycles 11,622 and 11,634 (the
  run's earlier mid-transfer reset, for which seed 1 draws the access phase
  of a STATUS read) and ``4d534301`` at cycles 30,702 and 30,714 (the new
  step). The runs ``workload``, ``disabled``, ``reset_core``, ``reset_both``
  and ``random`` pass on it, so ``reset_apb`` alone catches it. In the
  four-state simulator, with the design part two-state as in ``make
  random-seeds``, ``reset_apb`` gives the same four failures (cycles 9,671
  to 28,894).
* On the RTL: all twelve runs of ``make bench`` pass, 37.3 s together, and
  ``reset_apb`` passes in the four-state simulator as well.
* ``make bench-mutants``: "caught by test=reset_apb (4 failures, first:
  BENCH FAIL cycle 11622: apb_prdata 00000003, not 0, in the third or a
  later pclk cycle of presetn)". With the bench of commit 52aa167 it fails:
  "bench mutant apb-prdata-reset: FAIL, test=reset_apb ended with 'BENCH
  PASS'".

The runs
--------

The build folder had been lost with a replaced machine, so both levels were
laid out again from synthesis for the gate-level runs:

* run slice-44, the slice flow on the files of commit 52aa167 (the same RTL
  and slice flow as run slice-42): the same final figures as slice-42
  (setup +16.2 ps at WC, hold +7.7 ps at BC, 35,707 cells, 5,213.8 um2,
  4.5% SLVT);
* run top-85, the top flow on the same files (the top flow of commit
  3feaccb) on slice-44's views: the same final figures as run top-83
  (setup -1.2 ps at WC, hold 0.0 ps at BC in the flow's timer, 63,184 cells,
  8,329.6 um2, 24.1% SLVT);
* run slice-45, the slice's sign-off checks lock, design, bench, gatesim,
  coverage and mutants (``--only``, ``-j 6``) at commit a4303f7: all six
  pass; gatesim 24 of 24 items, every run on the synthesized and the final
  netlist from three random starts and from all ones; mutants with the
  survivors 0, 15, 24, 97, 104 and 106 noted;
* run top-86, the top's checks lock, design, bench, coverage and mutants
  on the bench of commit 0c8c521, and gatesim on top-85 at commit a4303f7,
  whose RTL, bench and sign-off configuration are those of 0c8c521: all six
  pass; bench hit bandwidth 76.72 GB/s, hit and fill 7 and 9 cycles, MBIST
  5,160 cycles; gatesim 24 of 24 items; mutants with the survivors 0, 30, 31
  and 99 noted, as in run top-84.

The output of these checks is in ``runs/excerpts/top-86-function.txt``.
None of these runs is a whole sign-off, and none was recorded with
``--record``: the figures of ``runs/signoff.csv`` are still those of runs
slice-43 and top-84. The other checks of the whole sign-off read the layout
and the constraints, which did not change, and were not run again.
