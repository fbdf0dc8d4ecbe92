Slice timing budgets
====================

Every signal between the top and a slice is registered at both ends, so each
port path of the slice runs from a pin to its first register or from its last
register to a pin. The cycle of 833 ps is split between the two levels at
every such port, and the slice constraints give the top's share as the delay
outside the pin. Budgets count from the mean clock arrival at the slice's
registers, so the top must clock its own registers with the slice's (the
architecture plan, section Floorplan).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Cycle (ps)
     - Top (ps)
     - Slice (ps)
     - Outside delay, max / min (ps)
   * - ``host_req_*``, ``host_rsp_*``, ``far_*``, ``cfg_*`` but
       ``cfg_slice_id``, ``mbist_*``, ``rst_n``, ``test_mode``, ``scan_*``
     - north
     - 833
     - 458
     - 375
     - 458 / 0
   * - ``near_*``
     - south
     - 833
     - 600
     - 233
     - 600 / 0

The north-edge share gives the top 458 ps (55% of the cycle) to carry a
signal between its register and the slice pin along the strip. The slice
keeps 375 ps for a
pin buffer, the wire to the port register and its setup, or for the
clock-to-output of the port register and the wire to the pin.

The near-memory ports leave 293 ps of the cycle inside the block, because
the specification gives the subchannel controller 540 ps outside it. Of the
293 ps, the top keeps 60 ps for the feedthrough from the slice's south edge to
the die edge and for the offset between the slice registers' clock and the
top's mean arrival. The slice takes the other 233 ps, so its constraints put
540 + 60 = 600 ps outside each near-memory pin.

The minimum delay is 0 at every port. Each level closes hold as if the other
side added no delay, and flat timing across both levels checks the real
figure.

The same absolute delays hold in all three modes. In scan shift the period is
10 ns, so the port paths have ample room there.

Clock and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period, functional and MBIST modes
     - 833 ps
   * - ``clk`` period, scan shift mode
     - 10 ns
   * - Uncertainty, setup / hold
     - 25 ps / 8 ps
   * - Derate on cells and nets, early / late
     - 0.95 / 1.05
   * - Derate on the macros, early / late
     - 0.90 / 1.10
   * - Driver at each input, load at each output
     - ``BUFx4_ASAP7_75t_R``, 5 fF

The macros have only a typical view, so their derate is twice that of the
cells and every slack that runs through a macro is an estimate.

Modes
-----

Each mode has its own constraint file in ``sdc/``, which sets the period and
the test controls and then reads ``sdc/msc_slice_common.sdc``.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``msc_slice_func.sdc``
     - 833 ps
     - 0
     - 0
   * - ``shift``
     - ``msc_slice_shift.sdc``
     - 10 ns
     - 1
     - 1
   * - ``mbist``
     - ``msc_slice_mbist.sdc``
     - 833 ps
     - 0
     - 0

The layout flow reads the functional file.

Exceptions
----------

``cfg_slice_id`` is timed as a static input. The top connects it to a
literal constant in each slice instance (the slice number in
``rtl/top/msc_top.sv``), so it never switches after power-up. It therefore
has no input delay and no hold check, and its paths are bounded by one
functional period (833 ps) from the pin, without clock latency, so that no
endpoint is left untimed. The slice registers it before use. The constraints
hold no other exception, multicycle path or clock group.
