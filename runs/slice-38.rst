slice-38 and slice-39: the slice with the request queue's oldest-first picks
=============================================================================

Commit 5c651bb makes the request queue pick the oldest slot with a response
ready, and the oldest write with its data in its line, by the age matrix,
where it took the lowest-numbered ones. A stream of read hits through the
low slots had held a higher slot in its response state for as long as the
stream lasted. The slice was laid out again from synthesis with the slice
flow of commit e7ae2f9, unchanged since run slice-36, for the top's run
top-81.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WC (ps)
     - Hold WC (ps)
     - Hold BC (ps)
     - Cells
     - SLVT
     - Cell area (um2)
   * - slice-36 (the earlier hand-off)
     - +29.9
     - +11.6
     - +6.8
     - 35,540
     - 3.6%
     - 5,213.5
   * - slice-38 (oldest-first picks)
     - +16.2
     - +20.4
     - +7.7
     - 35,707
     - 4.5%
     - 5,213.8

The figures are the layout flow's own at the end of the final stage. The
router left no violation. Placement ended at +41.6 ps. The port buffers
were put back on four ports after one stage's setup repair
(``near_rd_data[72]``, ``[79]``, ``[90]`` and ``scan_en``), and on none after
the others. The slice's abstract differs from slice-36's only in the
geometry of some pin shapes, which the top's floorplan stage reads, so the
top was laid out again from its floorplan.

Sign-off (run slice-39)
-----------------------

The whole sign-off of slice-38 with ``--record`` ran at commit 5c651bb and
ended in SIGNOFF PASS with 28 checks passing
(``runs/excerpts/slice-39-signoff.txt``)::

   PASS  slack        54 of 54 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1879 s
   PASS  mutants      2 of 2 items passed, 2870 s
           note: survivor 32 (all): rtl/slice/msc_request_queue.sv:353: 'write_slots[j] && older[j][i]' stuck at 0, in the logic of u_queue.oldest_write
   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +17.7 ps and hold slack +7.6 ps over every mode and corner.
Power is 60.0 mW. The sign-off's bench gave 76.72 GB/s of read-hit
bandwidth (76.70 in run slice-37); ``make bench`` with seed 1 gives 76.67
GB/s (76.70 before the change), and the mean over seeds 1 to 12 is 76.686
GB/s both before and after. Hit and fill latency stay at 7 and 9 cycles.

Survivor 32 passed the mutants check's bar but showed that no test
depended on the write pick's age order, which the new run ``hit_stream``
does not reach. The bench run ``write_stream`` was added for it (commit
89e46d1): full-line writes to one cached page in every cycle while near
memory returns each credit 200 cycles late. It fails on the RTL before
commit 5c651bb and with the whole age term of the write pick removed.

Sign-off again (run slice-40)
-----------------------------

The whole sign-off of the same layout with ``--record`` ran again at commit
89e46d1, with ``write_stream`` in the bench, and ended in SIGNOFF PASS with
28 checks passing and the same figures (setup +17.7 ps, hold +7.6 ps; static
drop VDD 0.525% and VSS 0.519%; 60.0 mW). Survivor 32 lived on. Its
mutation, made in the synthesized netlist, drops only the term by which
slot 6, when older, holds back slot 0's write (``older[6][0]``), and with
all eight slots holding writes that pair's order changes one turn, not the
wait. Commit cb1bb06 makes ``write_stream`` leave the writes two slots,
0 and 6 (hits go there first, and sector misses that far memory answers
after 7,000 cycles hold the others), with near memory returning at most one
credit every 40 cycles. With the RTL changed to drop that one term, the
longest wait is 3,838 cycles and the run fails; on the present RTL it is
478 cycles.

Run slice-41 is the sign-off's function checks alone (``--only
lock,design,bench,coverage,mutants``) at commit cb1bb06: all five pass, and
survivor 32 is no longer among the survivors (0, 15, 24, 97, 104 and 106
remain, as in run slice-37)::

   PASS  mutants      2 of 2 items passed, 417 s
   SIGNOFF PARTIAL msc_slice (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
