slice-07: equivalence check against moving RTL
===============================================

The equivalence check of a newly synthesized netlist ended after six minutes
with a difference at ``cfg_hit`` in frame 4,928 of its search, and no
trace. The lines are kept in ``tools/logs/slice-07-equivalence.txt``.

Cause
-----

The reference netlist was written from the RTL files as they stood when the
check started, while the synthesized netlist came from the files as they stood
at synthesis. Two slice sources (``msc_near_builder.sv`` and
``msc_request_queue.sv``) were edited in between, so the check compared two
different designs. A fresh synthesis of the files then in place gave another
netlist.

Fix
---

Synthesis now copies its sources to ``build/msc_slice/synth/rtl/`` and reads
that copy, and the check writes its reference from the same copy. The next
check, on a netlist made that way, passed in 24 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Reference read from
     - Verdict
   * - slice-07
     - The working RTL at check time
     - Not equivalent
   * - slice-08
     - The copy made at synthesis
     - Equivalent
