Netlist simulations of top-57 with slice-27
===========================================

The final netlists of the hand-off layouts, the top of run top-57 (flow of
commit 1fa5e03) and the slice of run slice-27, were simulated together in
three checks: MBIST over all 48 macros, the four-state check after reset and
the scan shift through every chain. All three pass. Until now ``make
signoff`` ran the four-state check on the RTL and the scan shift on the slice
alone, and MBIST ran only in the bench on the RTL. It now runs all three on
the final netlists of both levels as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Netlist
     - SHA-256
   * - Top
     - top-57
     - ``final/msc_top.v``
     - ``d0ad8d341c9c47e93418b7935b38b024560e70fe6a9ef1bda7829f030f98e435``
   * - Slice
     - slice-27
     - ``final/msc_slice.v``
     - ``dc6589209a2ba8fbf5d2d06fb86aeef7755844f0bb8886f28d737ff094bb92bd``

Each check ran alone on one core, on copies of the two netlists. MBIST ran
with the testbench and script of commit 28fd19b and its selftest with those of
commit 8a16946, while the four-state and scan scripts are those of the main
line. The full output is in ``runs/excerpts/top-57-netlist-sims.txt``.

MBIST
-----

The top keeps each slice as an instance of ``msc_slice`` (``u_slice_0`` to
``u_slice_7``), while inside the slice the layout has flattened the hierarchy
into escaped names such as ``\u_pipeline.u_sector_way1.u_macro``. The macro
models drop the escape marks before they match the ``+mbist_stuck`` plusarg,
so the path ``dut.u_slice_5.u_pipeline.u_sector_way1.u_macro`` names one
macro in the netlist as it does in the RTL. ``scripts/mbist_sim.sh`` counts
the models that report the fault in each log and fails a run unless exactly
one does, at the expected path.

Each run resets both domains, waits for STATUS[1], raises ``mbist_start`` and
counts ``clk`` edges from the one that samples it to the first with
``mbist_done`` high. It then reads ``MBIST_RESULT0``, ``MBIST_RESULT1`` and
``STATUS`` over APB and checks both pins.

.. code-block:: text

   mbist: run 1 of 49, clean     none                                             5158 cycles, results 00000000_00000000, 13 s: PASS
   mbist: run 35 of 49, macro_33  dut.u_slice_5.u_pipeline.u_sector_way1.u_macro   5158 cycles, results 00000002_00000000, 14 s: PASS
   49 passed, 0 failed
   mbist: PASS 49 runs in 620s

The clean run takes 5,158 cycles against the limit of 16,000, and STATUS
reads 0x08 after it. The same testbench on the RTL also counts 5,158, so the
netlists take as many cycles as the RTL. The bench's 5,160 is counted in its
own way, on a start that follows traffic. In every fault run the results held
exactly the bit of the faulted macro, STATUS read 0x18 (done and fail, not
busy), both pins were high, and the run took 5,158 cycles.

.. list-table:: Fault runs, macro number 6s + k
   :header-rows: 1

   * - Slice s
     - Tag way 0 (k = 0)
     - Tag way 1 (1)
     - Sector way 0 (2)
     - Sector way 1 (3)
     - Line buffer 0 (4)
     - Line buffer 1 (5)
   * - 0
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 1
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 2
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 3
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 4
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 5
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 6
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 7
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

The 49 runs took 620 s, 10 to 19 s each, of which about 2.6 s is the build
of the netlists. ``make mbist-sim-selftest`` passed its seven cases on the
same netlists (7 passed, 0 failed). A wrong expected macro, a fault path that
reaches two macros, a run over a cycle limit of 5,000, a run cut off after
4 s, a missing netlist and an empty list of runs each fail, and a fault in
macro 33 with the right expectation passes.

Four-state check and scan shift
-------------------------------

.. code-block:: text

   xcheck: host_req_ready rose 267 clk cycles after rst_n rose
   xcheck: PASS, no unknown control output in 600 samples
   scan: 336791 cells, 59078 scan flops in msc_top
   scan: PASS msc_top in 336s

No control output was unknown in any of the 600 samples after the resets
(13 s). The scan shift found 32 chains with 59,078 scan flip-flops in all,
each passing its pattern with the length that the netlist trace gave.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flip-flops)
     - Note
   * - 0
     - 1,847
     - inverting, one lock-up latch
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 16, 17, 18, 20, 21, 22, 24, 25, 26, 28, 29, 30
     - 1,847
     - inverting
   * - 3, 7, 11, 15, 19, 23, 27
     - 1,846
     - not inverting
   * - 31
     - 1,828
     - not inverting

The longest chain is 1,847 flip-flops against the limit of 2,000. The check
took 336 s, of which 282 s built the bench.

Sign-off steps
--------------

.. list-table::
   :header-rows: 1

   * - Check in ``make signoff``
     - Before
     - Now
   * - Four-state after reset
     - RTL
     - RTL, and the final netlists of both levels (step ``xcheck-netlist``)
   * - Scan shift
     - final slice netlist
     - final slice netlist, and the final top netlist with it (step ``scan-sim-top``)
   * - MBIST
     - not run
     - final netlists of both levels, clean and 48 fault runs (step ``mbist-sim``)

Not checked
-----------

* ``make signoff`` itself was not run. Each of its three new steps was run
  alone through make with the netlists given as variables, as the steps do.
* The simulations have no delays, so they check function only. Timing in the
  ``mbist`` and ``shift`` modes rests on the sign-off slack check and the flat
  timing script.
* The only fault is read bit 0 stuck at 0 in the macro model. Other fault
  kinds and bits were not injected in the netlists.
* Every netlist run starts MBIST from the pin on an idle block. Starts from
  ``CONTROL[1]`` and starts during traffic are covered only by the bench on
  the RTL.
