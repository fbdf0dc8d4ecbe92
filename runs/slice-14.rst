slice-14: hold padding against the near-memory window
======================================================

The routed slice-13 met setup by 29.4 ps and hold by 4.6 ps on extracted
wires, and scan shift hold by 3.2 ps. Its worst hold endpoints are all
near-memory read inputs at the fast corner:

.. code-block:: text

   near_rd_data[40]  -> u_near.read_beat_data[40]   4.6
   near_rd_data[18]  -> u_near.read_beat_data[18]   5.3
   near_rd_data[45]  -> u_near.read_beat_data[45]   5.8

Two trials tried to lift that hold slack to the 10 ps margin of the earlier
stages. An ECO on the routed design padded every endpoint under 10 ps and
added 637 buffers. Setup then failed on the same inputs at the slow corner:

.. code-block:: text

   near_rd_data[82] -> input2909 -> hold5721 -> hold5722 -> hold5723 -> hold7481
       -> u_near.read_beat_data[82]/D                       slack -9.6 (VIOLATED)

A hold margin of 15 ps at global routing (slice-15) gained 0.6 ps of hold
after extraction and left two router violations.

Cause
-----

The near-memory inputs have 600 ps outside the pin at most and 0 ps at least,
so each path from pin to register must fit a window of about 160 ps at the
slow corner, once uncertainty, setup and the derates on the clock paths are
taken off. Hold at the fast corner sets the bottom of that window. A buffer
adds about twice as much delay at the slow corner as at the fast one, so
padding the fast corner by a few more ps takes the slow corner over the top.

Fix
---

The ECO stage (``flow/slice/eco.tcl``) now repairs misses only, and then
setup, instead of padding to a margin. On slice-16 it found none and kept the
routed design. The hold margin stays at 10 ps through the tree and global
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Added cells
     - Router violations
   * - slice-13
     - 29.4
     - 4.6
     - 0
     - 0
   * - slice-14 (ECO to 10 ps)
     - -9.6
     - 12.7
     - 637
     - 0
   * - slice-15 (15 ps at global route)
     - 29.4
     - 5.2
     - 111
     - 2

The hold slack of about 3 ps on these inputs is less than the 4 to 6 ps that
flat timing at the top may take, so the near-memory read path needs a look in
the top's flat timing. A wider window would need a larger minimum delay in
the budget for these pins.
