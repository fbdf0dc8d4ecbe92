slice-34 to slice-37: the slice of the second layout pass of the mended RTL
==========================================================================

The slice of run slice-31 failed its static drop on VSS in sign-off (run
slice-32, 0.824% against 0.75%), and the clock tree stage was changed to
centre each macro clock buffer on the nearest VSS rail feed (commit
ef0c8b4). This pass builds the slice with that rule, for the top's layout
pass of run top-77.

Run slice-34 rebuilt the slice from its clock tree stage (flow of commit
5ceb604, placement of slice-31 kept, since its inputs had not changed). Its
figures equal those of slice-33, the IR trial of the same rule. Its whole
sign-off, run slice-35 with ``--record``, passed the static drop (the listed
VSS row was reported as no longer failing) and failed the port buffer check
(``runs/excerpts/slice-35-signoff.txt``)::

   FAIL  electrical   18 of 19 items passed, 1102 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: near_rd_data[16]
   FAIL  ir           2 of 3 items passed, 1255 s
           fail pending/drop/VSS: nothing fails under the pending row msc_slice:ir:drop/VSS: remove the row

The placement stage's setup repair removes buffers that it finds needless
(621 in this placement), the port buffers of sixteen ``near_rd_data`` pins
among them. The clock tree stage's hold repair put buffers on all sixteen in
run slice-31 and on fifteen in run slice-34. Each stage now puts the port
buffer cell back between every signal port and the logic that it faces,
after its setup repair (commit e7ae2f9), and the VSS row left the pending
list. Run slice-35 was stopped after 1,678 s, with its gate-level runs
passed and its mutants still running, once the slice was being laid out
again.

Run slice-36 is the whole slice flow from placement at commit e7ae2f9: 16
ports buffered again at placement, none at the later stages, and none left
facing logic in the final database (a read of every port's net there).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WC (ps)
     - Hold WC (ps)
     - Hold BC (ps)
     - Cells
     - SLVT
     - Cell area (um2)
   * - slice-31 (the earlier hand-off)
     - +17.5
     - not recorded
     - +6.2
     - 35,305
     - 3.8%
     - 5,185.9
   * - slice-34 (from the clock tree stage)
     - +29.2
     - +14.5
     - +6.1
     - 35,299
     - 4.4%
     - 5,179.4
   * - slice-36 (from placement, port buffers kept)
     - +29.9
     - +11.6
     - +6.8
     - 35,540
     - 3.6%
     - 5,213.5

The figures are the layout flow's own at the end of the final stage; the
router left no violation in either run.

Sign-off (run slice-37)
-----------------------

The whole sign-off of slice-36 with ``--record`` ran at commit 772b097 and
ended in SIGNOFF PASS with 28 checks passing
(``runs/excerpts/slice-37-signoff.txt``)::

   PASS  electrical   19 of 19 items passed, 620 s
   PASS  slack        54 of 54 items passed, 622 s
   PASS  ir           2 of 2 items passed, 1338 s
   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +30.5 ps and hold slack +6.2 ps over every mode and corner.
The static drop is VDD 0.525% (3.67 mV) and VSS 0.519% (3.63 mV) against
0.75%, both at line-buffer macros' own pins. Power is 60.0 mW. The mutants
check passed both bars; its survivors are listed in the excerpt.
