slice-23: two slice bugs found by random seeds
==============================================

The bench's random run used seed 1 only, and that seed passed. Run over
seeds 1 to 20 in both simulators, the slice failed in two ways, and the RTL
of slice-20 and slice-21 has both faults.

Lost writebacks. A lookup in stage 2 could open a page miss that needs a
writeback in the cycle in which a waiting entry took the last free evictor.
The new entry then had none, the fill overwrote the old page's dirty lines,
and far memory lost them without an error. Seeds 1, 6, 10, 17 and 19 of
twenty failed the far-memory check at the end of the run. The lookup now
sees no free evictor in that cycle and repeats. An assertion in the in-flight
page table fails when a page miss opens with both evictors busy; with the fix
taken out, it fires on seed 1.

Livelock. The evictor's writeback reads and the far reads were held off in
every cycle with a lookup in stage 2 or 3, even one that only retries. With
both evictors busy, seven page misses replaying every seven cycles kept those
stages full, so the evictors never issued and the lookups never stopped
retrying. Three of thirty seeds in one simulator and two of thirty in the
other hung with ten reads outstanding on slice 0. Only a lookup that reserves
room in the staging FIFO now holds them off.

A third failure was the testbench's own: the drain limit of the random run
counted from the start of the phase, so a phase paced by slow far memory ran
out of time while every request was still moving. It now counts from the
last request sent, and the stall watchdog still catches a hang.

.. list-table::
   :header-rows: 1

   * - Run
     - Random seeds passing
     - Setup (ps)
     - Hold at FF (ps)
     - Cells
   * - slice-21 (RTL of slice-20)
     - 14 of 20 (one simulator)
     - +16.8
     - +6.4
     - 35,093
   * - slice-22 (evictor fix)
     - 28 of 30 and 27 of 30
     - +30.4
     - +2.9
     - 35,309
   * - slice-23 (both fixes)
     - 30 of 30 and 30 of 30
     - +24.4
     - +8.2
     - 34,572

Seed counts are for the bench's random run in the two simulators, with the
testbench's drain fix for slice-22 and slice-23. The slack figures are the layout flow's own at the end of the final stage.
The bench still runs seed 1 only; the wider seed sweep was run by hand and
is not part of CI. Neither fault is covered by the protocol models, which
leave out cycle timing and the FIFO.
