Integration
===========

These notes are for the chip team that places ``msc_top`` between the CXL
host controller, the eight DDR5 subchannel controllers and the persistent
media controller. The ports and registers are specified in the Interface
document, and this page gives what the surrounding blocks and software must
do so that those rules hold.

Near-memory subchannel controllers
----------------------------------

Connect one subchannel controller to each slice's near-memory port, in slice
order from west to east. Each port sits directly under its slice on the south
edge, at the same offset in every slice. The controllers sit against the PHY
and use 540 ps of the 833 ps cycle at each port, so their ports should be
registered at the block's pins.

Each controller must:

* carry out commands to one address in the order in which it received them,
  and return read data in the order of the read commands, four beats a line
  on consecutive cycles and with no backpressure;
* return one credit for each command it has taken and never more, starting
  from 8 after reset;
* store the 16 metadata bits of each line with the line and return them
  unchanged;
* be reset by ``rst_n``, complete its reset within 16 ``clk`` cycles and
  drive ``near_rd_valid`` and ``near_cmd_credit`` low while in reset;
* scrub the 8 GB of its subchannel that the block uses to zero, data and
  metadata, after every core reset and before software sets
  ``cache_enable``.

A core reset discards the contents of near memory. Dirty lines that have not
been written back to far memory are lost, so the chip must treat ``rst_n`` as
a loss of the cache's newest data.

Far memory
----------

The far-memory port carries 128-bit packets for all slices. Far memory must:

* be reset by ``rst_n``, together with the block, because the opcode is the
  only framing of a packet;
* answer every request once, sector data for a read and an acknowledgement
  for a write, in any order, copying header bits [47:4] from the request;
* send no response that no outstanding request asks for.

``far_rsp_ready`` is low only during core reset, the metadata sweep and MBIST.
``far_req_ready`` may be low in any cycle. A sector read that fails is
reported with the error bit of its response, and the block answers the
waiting host requests with an error. The error bit of a write
acknowledgement is ignored, so far memory must report a failed write by its
own means. The port uses 375 ps of the cycle outside the block.

Host controller
---------------

The host controller must hold every request signal while valid is high and
ready is low, and must not reuse a tag before its response has been
accepted. It should be reset with ``rst_n``, because a core reset loses every
request that has not been answered. The host ports use 330 ps of the cycle
outside the block.

Programming
-----------

Bring-up and core reset
~~~~~~~~~~~~~~~~~~~~~~~

1. Assert ``rst_n`` for at least 16 ``clk`` cycles and ``presetn`` for at
   least 4 ``pclk`` cycles, with both clocks running.
2. Wait until STATUS[1] (core ready) reads 1.
3. Write 0 to ``CONTROL``. After ``presetn`` it is already 0, but the write
   makes the sequence the same after a core reset alone.
4. Have the subchannel controllers scrub near memory to zero.
5. Write 1 to ``CONTROL[0]`` and wait until STATUS[0] reads 1.

Until step 5 every request is answered with an error. After a core reset
alone you must repeat steps 2 to 5. After an APB reset alone the core sees
``cache_enable`` fall and answers new requests with an error, but near memory
is intact, so writing 1 again is enough.

MBIST
~~~~~

1. Write ``CONTROL[1]`` to 0 and then to 1, keeping ``CONTROL[0]`` as it is.
   A rising edge on the ``mbist_start`` pin does the same.
2. Wait until STATUS[3] (MBIST done) reads 1, or watch the ``mbist_done``
   pin.
3. Read STATUS[4], or the ``mbist_fail`` pin, and ``MBIST_RESULT0`` and
   ``MBIST_RESULT1`` for the failing macros.
4. Wait until STATUS[1] reads 1 before you expect traffic to flow again.

The block stops accepting requests, drains every request already accepted
and only then tests its macros, so you may start a run during traffic. The
host must keep accepting responses during the drain. Near memory is not
touched, so the cache keeps its data and ``cache_enable`` can stay 1.

Counter snapshot
~~~~~~~~~~~~~~~~

1. Write 1 to ``SNAPSHOT``.
2. Wait until STATUS[5] reads 1.
3. Read ``HIT_COUNT`` and ``MISS_COUNT`` of the slices you need. They hold
   still until the next step.
4. Write 0 to ``SNAPSHOT``.

The counters count from the last core reset and wrap at 2^32, so take the
difference of two snapshots for a rate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Signal
     - Requirement
   * - ``clk``
     - 1.2 GHz, the subchannel controllers' clock (DDR5-4800 at 1:2 gear).
       It enters on the south edge in the channel between slices 3 and 4.
       100 MHz during scan shift.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, on the west edge.
   * - ``rst_n``
     - At least 16 ``clk`` cycles with ``clk`` running. It must reset the
       subchannel controllers and far memory too.
   * - ``presetn``
     - At least 4 ``pclk`` cycles with ``pclk`` running. It should reset the
       APB requester.
   * - ``test_mode``, ``scan_en``
     - Tied to 0 in functional use and during MBIST.
   * - ``mbist_start``
     - Asynchronous, synchronized inside. Hold it low when unused.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with ``make handoff``,
and writes them to ``build/handoff/``, one folder per level.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``msc_top`` with the eight slices merged in.
   * - LEF
     - Abstract of ``msc_top`` and of ``msc_slice``, with pins and supply
       straps.
   * - Liberty
     - Timing views of ``msc_top`` at the slow and fast corners, made without
       the driving cell of the clock port.
   * - Netlist
     - The final Verilog netlist of each level.
   * - SPEF
     - Extracted parasitics of each level at each corner.
   * - SDC
     - The constraints of each mode, ``func``, ``shift`` and ``mbist``.

Until sign-off passes at every level, the views come from the best routed
database, and the README says that the design is not signed off.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Each slice's
supply pins are its M6 straps, which the top's M8 and M9 mesh reaches through
via stacks on M7. The supplies enter the top through bumps on a 48 um grid
for each rail, each a 16 um pad that lands on the three M9 straps of its rail
under it, and the chip's bumps must land on those pads. The floorplan
document gives their positions.

The static drop inside the block is held to 3% per rail from those points,
0.75% in each slice and 2.25% in the top. Drop in the package and the bumps
is outside that budget.
