Integration
===========

``msc_top`` is a hard block for the chip team that places it between the CXL
host controller, the eight DDR5 subchannel controllers and the persistent
media controller. You place it as one macro from its LEF abstract and time it
from its Liberty views, and this guide gives what the chip around it must
provide. The ports and registers are specified in the Interface document.

Figures named after a run come from its record in ``runs/``. Figures of the
hand-off views come from ``make views`` on the final databases of runs
slice-44 and top-87, the hand-off layouts of both levels. Run slice-44 is
the slice's layout of run slice-38 made again from the same files, with the
same figures, and the top was laid out on its views. A figure marked as an estimate rests on the
SRAMs' typical-only timing views or on the slice's abstract and timing views,
through which the top is timed.

Outline and pins
----------------

The block is a rectangle of 942.408 x 243.540 um (229,514 um2). Its eight slices, ``u_slice_0`` to ``u_slice_7``, stand west to
east along the south edge, each 108.702 x 150.930 um at a pitch of 116.784
um, with slice 0's origin at x = 8.064 um. The top's own logic fills a strip
over them along the north edge.

Every signal pin lies on an edge, on the layer given below. The hand-off LEF
has 3,994 signal pins, one for each port of the netlist, and the supply pins
``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 10 46

   * - Interface
     - Pins
     - Edge
     - Layers
     - Place
   * - Host request, ``host_req_*``
     - 633
     - north
     - M3, M5
     - within x = 321.2 to 621.2 um, the middle 300 um of the edge
   * - Host response, ``host_rsp_*``
     - 523
     - north
     - M3, M5
     - as the host request
   * - Far memory, ``far_req_*`` and ``far_rsp_*``
     - 260
     - north
     - M3, M5
     - as the host request
   * - Near memory, ``near_*``
     - 303 for each slice, 2,424 in all
     - south
     - M3, M5
     - under each slice, 33.993 to 74.673 um from the slice's origin, the
       same in every slice
   * - Core clock, ``clk``
     - 1
     - south
     - M5
     - x = 471.180 um, in the channel between slices 3 and 4
   * - APB, ``apb_*``
     - 81
     - west
     - M4
     - within y = 162.5 to 240.3 um, beside the strip
   * - APB clock and reset, ``pclk``, ``presetn``
     - 2
     - west
     - M4
     - as the APB pins (``pclk`` at y = 172.332 um)
   * - Core reset, ``rst_n``
     - 1
     - west
     - M4
     - as the APB pins
   * - Test, ``test_mode``, ``scan_en``, ``scan_in[31:0]``,
       ``scan_out[31:0]``
     - 66
     - west
     - M4
     - as the APB pins
   * - MBIST, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - 3
     - west
     - M4
     - as the APB pins

Field *s* of a near-memory vector belongs to slice *s* (Interface document,
section Conventions), so connect each subchannel controller straight below its
slice.

Layers and keep-outs
--------------------

Signals route on M2 to M7 inside the block, and its supply mesh takes M8 and
M9. The abstract blocks the whole outline on every layer from M1 to M9, and on
the implant and threshold-voltage layers, so you cannot route over the block
or place cells in it. Bring each wire to its pin from outside the outline on
the pin's own layer. The abstract sets no halo, and its pins carry no antenna
figures. The kit has no antenna rules.

Power and bumps
---------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are the M9 straps of its mesh, 156 for each rail, 2 um wide and 6 um apart,
from y = 1.071 to 241.389 um. ``VDD`` straps are centred at x = 10.08 + 6k um
and ``VSS`` straps at x = 7.08 + 6k um.

The chip's supply bumps must land on the block's bump pads. Each pad is 16 um
wide and covers the three straps of its rail that lie wholly under it. The
pads of each rail stand on a 48 um grid in five rows at y = 24, 72, 120, 168
and 216 um, ``VDD`` pads centred at x = 16.08 + 48i um (20 a row) and ``VSS``
pads at x = 37.08 + 48i um (19 a row), which gives 100 ``VDD`` and 95 ``VSS``
bumps. Sign-off feeds each pad at five points on each of its straps (1,500
``VDD`` and 1,425 ``VSS`` points, run top-47), and ``make check-bumps`` holds
those points to the routed M9 straps.

The static drop inside the block is budgeted at 3% of the supply for each
rail, counted from the bumps, of which each slice takes 0.75% and the top
2.25%. Drop in the package and in the bumps themselves is outside that
budget and is yours.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Slice, ``VDD``
     - 0.75%
     - 0.525% (3.68 mV), an estimate
     - slice-46, sign-off drop check
   * - Slice, ``VSS``
     - 0.75%
     - 0.519% (3.64 mV), an estimate
     - slice-46, sign-off drop check
   * - Top, ``VDD``
     - 2.25%
     - 2.070% (14.5 mV), an estimate
     - top-88, sign-off drop check
   * - Top, ``VSS``
     - 2.25%
     - 2.246% (15.7 mV), an estimate
     - top-88, sign-off drop check
   * - Both levels
     - 3%
     - 2.771%, an estimate
     - slice-46 and top-88, ``make check-ir-split``

Every drop figure is an estimate. The SRAMs' power is the specification's
value rather than a figure of their views, and the top's analysis sees each
slice through its abstract. The slice's worst points are the line-buffer
macros' own supply pins.

Sign-off's power check, on the activity of the bench's workload run, gives
60.0 mW for a slice (run slice-46) and 515.2 mW for ``msc_top`` (run
top-88), the latter counting each slice at the slice's figure. Both are
estimates for the same reason. The block's power at the
chip's own workload is not known.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Clock
     - Requirement
   * - ``clk``
     - 1.2 GHz (833 ps), the subchannel controllers' clock (DDR5-4800 at 1:2
       gear). 100 MHz during scan shift. It enters on the south edge.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``. It enters on the west edge and
       clocks only the APB registers and their synchronizers.

``clk`` rises from its pin through the channel between slices 3 and 4 to a
root buffer in the middle of the strip. The top's registers hang on a tree
below the root, and each slice's clock pin gets a feed of its own, timed so
that the slices' registers are clocked with the top's. Balance the chip's
clock tree to the ``clk`` pin with the insertion delay below, so that the
peers' registers are clocked with the block's.

.. list-table:: Clock insertion delay, from the pin to the top's registers (ps)
   :header-rows: 1

   * - Corner
     - ``clk``, earliest
     - ``clk``, latest
     - ``pclk``, earliest
     - ``pclk``, latest
   * - slow
     - 485.6
     - 557.6
     - 144.4
     - 154.2
   * - typical
     - 379.1
     - 447.0
     - 119.3
     - 126.6
   * - fast
     - 320.9
     - 387.8
     - 105.5
     - 111.8

The figures are the clock tree paths of the top's timing views (``make
views`` on run top-87) at the sharpest clock edge. The views hold them as
tables over the edge rate at the pin. Behind its clock pin a slice's own tree
adds up to 182.7 ps at the slow corner, 136.2 ps at the typical and
109.5 ps at the fast one (the slice's timing views, run slice-44).

Port budgets
------------

Each port's budget is the part of the cycle that the chip may use outside the
block, given as the external delay of the block's constraints. Every budget
counts from the mean clock arrival at the block's registers, not from the
clock pin. The constraints tie each budget to the register whose arrival lies
nearest that mean, so the hand-off SDC files name it as a reference pin
(the clock pin of ``u_statistics.g_counter[7].u_hits.count[24]$_DFF_P_`` for ``clk`` and
that of ``u_apb_registers.apb_prdata[5]$_DFFE_PP_`` for ``pclk``, in the views of run top-87). If your
peers' registers are clocked earlier or later than that, the difference comes
off the budget.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 34

   * - Ports
     - Clock
     - Outside delay, max / min (ps)
     - Notes
   * - ``host_req_*``, ``host_rsp_*``
     - ``clk``
     - 330 / 0
     -
   * - ``far_req_*``, ``far_rsp_*``
     - ``clk``
     - 375 / 0
     -
   * - ``near_*``
     - ``clk``
     - 540 / 0
     - the block keeps 293 ps, 60 of them in the top
   * - ``apb_*``
     - ``pclk``
     - 5,000 / 0
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period / 0
     - 4,000 ps in scan shift, and bounded by 10 ns in the other modes
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 330 / 0
     - levels, bounded by 833 ps from the register and without a hold check
   * - ``rst_n``, ``mbist_start`` (``clk``), ``presetn`` (``pclk``)
     - as given
     - 0 / 0
     - asynchronous, bounded by 833 ps to every register they reach and
       without a hold check

The minimum delay is 0 at every port, so the block closes hold as if the
chip added no delay. Every driver is taken as a ``BUFx4_ASAP7_75t_R`` and
every load as 5 fF. Setup uncertainty is 25 ps and hold uncertainty 8 ps, and
cells and wires are derated by 5% early and late. In scan shift the
functional ports are bounded by the 10 ns shift period and have no hold
check. The budgets document gives the split between the top and the slices.

Timing status
~~~~~~~~~~~~~

The block is not signed off. The top's sign-off timing, with the slices'
views, misses setup at SS by up to 1.277 ps in the func and mbist modes, on
four near-memory inputs, ``near_rd_meta[0]``, ``[1]`` and ``[3]`` of slice 0
and ``near_rd_data[1017]`` of slice 7 (run top-88). Hold meets at every
corner, and shift meets both. The clocks check meets the port-register skew
and clock slew limits in every mode and corner (run top-88). Flat timing
across both levels meets setup and misses hold. Every figure below is an
estimate.

.. list-table::
   :header-rows: 1

   * - Check
     - Setup
     - Hold
     - Run
   * - Top, timed with the slices' views
     - -1.277 ps (SS), func and mbist; +45.5 ps, shift
     - 0.3 ps (FF), +8.5 ps (SS), +8.0 ps (TT), func and mbist
     - top-88, whole sign-off
   * - Both levels flat
     - +3.4 ps (SS)
     - -5.4 ps (FF), +0.3 ps (SS)
     - top-87 with slice-44, ``make flat-timing``

In the same flat run the port flip-flops of the two levels are clocked up to
60.8 ps apart at the slow corner and 47.9 ps at the fast one, against the
30 ps of the specification. The worst flat setup path runs from a
near-memory write flip-flop of slice 3 to its output port. Flat hold misses
on near-memory inputs, slice 7's the worst, which flat timing gave 5.5 ps
or more of setup at SS in run top-83; timed through the slices' views, the
top meets hold on the same inputs, so the views and flat timing place these
windows about 5.5 ps apart, and the top is balanced to the views. The
near-memory windows count from the port budgets' reference register, so a
change to the tree moves them by about a picosecond. The slice alone meets
setup by 17.7 ps and hold by 7.6 ps (run slice-46, sign-off).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Requirement
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - Active low, asserted asynchronously, released through a synchronizer.
       It must reset the subchannel controllers and far memory too, which
       must finish their own reset within the same 16 cycles. Requests are
       accepted again within 300 cycles of its release.
   * - ``presetn``
     - 4 ``pclk`` cycles, ``pclk`` running
     - Active low, asserted asynchronously. It should reset the APB
       requester.

Either reset may come while the other domain runs. The Interface document,
section Resets, gives what each one clears and the state of every port
during and after it.

Near-memory subchannel controllers
----------------------------------

The controllers sit against the PHY and use 540 ps of the cycle at each port,
so register their ports at the block's pins. Each controller must:

* carry out commands to one address in the order in which it received them,
  and return read data in the order of the read commands, four beats a line
  on consecutive cycles and with no backpressure;
* return one credit for each command it has taken and never more, starting
  from 8 after reset;
* store the 16 metadata bits of each line with the line and return them
  unchanged;
* be reset by ``rst_n`` and drive ``near_rd_valid`` and ``near_cmd_credit``
  low while in reset;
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
own means.

Host controller
---------------

The host controller must hold every request signal while valid is high and
ready is low, and must not reuse a tag before its response has been
accepted. It should be reset with ``rst_n``, because a core reset loses every
request that has not been answered.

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

Counter snapshot
~~~~~~~~~~~~~~~~

1. Write 1 to ``SNAPSHOT``.
2. Wait until STATUS[5] reads 1.
3. Read ``HIT_COUNT`` and ``MISS_COUNT`` of the slices you need. They hold
   still until the next step.
4. Write 0 to ``SNAPSHOT``.

The counters count from the last core reset and wrap at 2^32, so take the
difference of two snapshots for a rate.

Test
----

Test pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Pin
     - Dir
     - Use
   * - ``test_mode``
     - in
     - 1 bypasses the reset synchronizers, so that scan controls the resets.
       Tie it to 0 in functional use and during MBIST.
   * - ``scan_en``
     - in
     - Scan shift enable, and the test enable of every clock gate. Tie it to
       0 in functional use and during MBIST.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - The 32 scan chains.
   * - ``mbist_start``
     - in
     - A rising edge starts an MBIST run. It is synchronized inside, so it
       may switch at any time. Hold it low when unused.
   * - ``mbist_done``
     - out
     - High from the end of a run until the test of the next run begins,
       after its drain.
   * - ``mbist_fail``
     - out
     - With ``mbist_done``, high when any macro failed.

Scan chains
~~~~~~~~~~~

Shift with ``test_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz.
Chain *c* runs from ``scan_in[c]`` through the top's own flip-flops and then
through chain *c* mod 4 of slice *c* / 4 to ``scan_out[c]``. Chain 0 starts
with the ``pclk`` flip-flops, and a lock-up latch follows the last of them.
The kit's scan flip-flops have only an inverted output, so a chain with an
odd number of inversions returns its data inverted. The table gives the output
of each chain.

.. list-table:: Chains of the hand-off netlists (top-87 with slice-44)
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Output
   * - 0 to 30 (31 chains)
     - 1,854
     - as shifted in
   * - 31
     - 1,836
     - as shifted in

The chains hold 59,310 flip-flops in all, the longest 1,854 against the limit
of 2,000, so one load takes 1,854 shift cycles, 18.5 us at 100 MHz. The figures
come from ``make scan-sim-top`` on the netlists of the hand-off views, which
shifted through all 32 chains and passed.

MBIST
~~~~~

One run tests all 48 SRAMs in parallel with March C-, first on a solid
background and then on a checkerboard.

1. Write ``CONTROL[1]`` to 0 and then to 1, keeping ``CONTROL[0]`` as it is,
   or give ``mbist_start`` a rising edge.
2. Wait until STATUS[3] (MBIST done) reads 1, or until ``mbist_done`` rises.
3. Read STATUS[4] or ``mbist_fail``, and ``MBIST_RESULT0`` and
   ``MBIST_RESULT1`` for the failing macros. Bit 6s + k is macro k of slice s
   (Interface document, section APB registers).
4. Wait until STATUS[1] reads 1 before you expect traffic to flow again.

The block stops accepting requests, drains every request already accepted
and only then tests its macros, so you may start a run during traffic. The
host must keep accepting responses during the drain. Near memory is not
touched, so the cache keeps its data and ``cache_enable`` can stay 1.

On an idle block ``mbist_done`` rises 5,158 ``clk`` cycles (4.3 us) after the
start is sampled, against the limit of 16,000 (``make mbist-sim`` on the
netlists of the hand-off views). The metadata sweep then takes about
265 cycles more before requests are accepted again. During traffic the drain
adds the time the block needs to answer the requests it holds, which depends
on far memory and is not bounded here.

Hand-off views
--------------

Run ``make views`` after ``make final-slice final-top``. It writes each
level's views to ``build/views/msc_slice/`` and ``build/views/msc_top/``, and
``make signoff`` runs it after the top's layout. To build them from other
databases, set ``SLICE_FINAL`` and ``TOP_FINAL`` to the folders that hold
each level's final ``.odb``, ``.spef``, ``.v`` and ``.gds``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - View
     - File
     - Slice (MB)
     - Top (MB)
     - Corners and content
   * - GDS
     - ``LEVEL.gds``
     - 67.1
     - 410.8
     - The top holds the eight slices merged in. The SRAMs are empty cells,
       since the kit has no layout for them.
   * - LEF
     - ``LEVEL.lef``
     - 0.29
     - 0.66
     - Pins, supply straps and the obstructions described above.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - 4.7, 4.9, 4.8
     - 10.6, 10.4, 10.1
     - SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C,
       functional mode. Each is written with only its corner's cell views
       loaded, the top's with the slices' views of the same corner.
   * - Netlist
     - ``LEVEL.v``
     - 4.4
     - 7.2
     - The final netlist without taps and fillers.
   * - SPEF
     - ``LEVEL.spef``
     - 52.8
     - 318.7
     - One extraction for all three corners (see below).
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - 0.75 each
     - 3.9, 4.2, 3.9
     - The constraints of each mode as the layout timed them.

Note the following about the views.

* The kit has one set of extraction rules, so each level has a single SPEF,
  which serves the slow, typical and fast corners alike. No extraction
  corner of its own exists for any of them.
* The SRAMs have only a typical timing view, which every corner loads. Their
  arcs are derated by 10% early and late, against 5% for the cells, and every
  slice figure through an SRAM is an estimate. The slice's port arcs begin and
  end at its port registers.
* The timing views are written without the input drivers of the
  constraints, because a driving cell on the clock pin would be counted into
  every arc. Your own drivers and wires count instead.
* The top's timing views leave out the exceptions given with ``-to`` or
  ``-through``, so the MBIST status outputs, the reset paths to the handshake
  outputs and the crossings into the synchronizers are timed there as ordinary
  paths and may read tighter than the block's constraints make them.
* The SDC files are written from ``sdc/`` by a timing session on the final
  database, so every port budget names its reference register and the
  drivers name no library, and any corner can read them.
* The top's timing views rest on the slices' views, so their near-memory arcs
  are estimates.

``make views`` checks each level after writing it and stops on the first
level that does not pass. Every view must exist and have content. The LEF,
each Liberty view and the SPEF must have exactly the netlist's ports, and the
LEF must have both supply pins and an obstruction on every layer that holds a
pin. Each Liberty view must carry its corner's voltage and temperature and a
clock pin for ``clk`` (and ``pclk`` at the top), and the clock's insertion
delay must fall from the slow to the fast corner, which a view written with
another corner's delays would break. Each SDC file must hold its mode's
period and test controls, and the GDS must be whole and hold the level's
cell, with the top placing the slice. The report is ``check.rpt`` in each
level's folder. On the views of runs slice-44 and top-87 the slice passed 47
checks and the top 54, with none failing. ``make views-selftest`` shows the
check failing on eleven bad inputs in ``tests/cases/views``.

The views come from the best routed databases, and the README says which
level is signed off. The slice is (run slice-46, SIGNOFF PASS). The top's
whole sign-off (run top-88) ends in SIGNOFF FAIL: its slack check is open on
four near-memory inputs short of setup (section Timing status), equiv, rtl
and goals on their listed items, and its clocks check failed only on the
pending rows of the earlier clock misses, which are removed.
