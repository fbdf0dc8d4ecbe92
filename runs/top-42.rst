top-42: whole sign-off of the top's hand-off layout
===================================================

Run top-40 signed off the layout of run top-39, but its gate-level runs
stopped at time 0 on an assertion of the slice (since started at the first
reset), and its drop and routing checks had not ended when the session did.
This run repeats the whole sign-off on the same layout at commit 404df9d,
whose flow scripts equal those of top-39, in all three modes.

.. list-table::
   :header-rows: 1

   * - Check
     - top-40
     - top-42
   * - bench, coverage, design, lock, size, structure
     - pass
     - pass
   * - gatesim
     - 0 of 24 (assertion at time 0)
     - 24 of 24 runs pass
   * - crossings, lvs, grid, power, drc (475 of 2,375 windows), parasitics, corners, electrical, macros
     - pass
     - pass
   * - slack
     - setup -19.0 ps (SS), hold -54.3 ps (SS), -44.1 ps (FF)
     - the same, on the near-memory feedthroughs only
   * - ir
     - not finished
     - VDD 6.06%, VSS 7.30% (limit 2.25%)
   * - routing
     - not finished
     - pass (6 of 6, run alone on the same layout)
   * - equiv, rtl
     - the slices' 32 rewired scan inputs
     - the same
   * - placement
     - the legality check stops inside the command
     - the same
   * - mutants
     - 25 of 30, 12 of 20 control
     - 25 of 30, 12 of 20 control (the testbench of commit 404df9d)

The slack and every other figure that both runs measured are equal, so the
flow repeats exactly. With the testbench of commit 51d166a, a separate run of
the function checks (lock, design, bench, coverage, mutants) catches 28 of 30
mutants over all modules and 15 of 20 in the control group.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 8863 s
           fail drop/VDD: 6.0581 % (at most 2.25), 42.4 mV at u_slice_5 (646.335, 80.673)
           fail drop/VSS: 7.3004 % (at most 2.25), 51.1 mV at u_slice_7 (879.903, 80.289)
           note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 95 points of power.sources

The drop is new information. The worst nodes are the slices' supply pins,
but the top's own cells also see up to 4.0% in the strip and 4.6% in the
near-memory band (from the solver's voltage file), so the mesh itself is
short, not only the path into the slices. Eight slices of 60.6 mW each on
0.23 mm2 make about 2.6 W/mm2, and each bump feeds its M9 strap of 1.6 um at
a single point, with M9 at 0.4 ohm a square. A wider M8 and M9 mesh, pads
that feed each strap along their length, and more bumps are the next step;
each needs a new top layout.

The whole run queued its routing check behind the timing audits, so the
check ran alone on the same layout and commit (excerpt
``runs/excerpts/top-42-routing.txt``): the router's checker and the trace
of every net pass, 2.31 m of signal wire. The whole run
ended after 4.4 hours in SIGNOFF FAIL: sdc, constrained, exceptions, clocks
and routing pass; levels fails because the slice's report (run slice-23)
predates the slice RTL change of commit 228efb7, and record fails because
``runs/signoff.csv`` has no row for the top (the run had no ``--record``).

Not run again here: the slice's whole sign-off, whose layout (run slice-23)
is unchanged.
