Rockface-MSC top level
======================

``msc_top`` holds the eight slices ``u_slice_0`` to ``u_slice_7`` and the logic
that joins them to the host, far memory, APB and test pins. The near-memory
ports pass straight through between the top-level pins and the slices, with no
logic and no register, because each slice has its own port registers. Every
other link between the top and a slice is registered in the top and in the
slice, as the specification requires. Ports, registers and the slice link are
specified in the Rockface-MSC interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Contents
   * - Host port
     - ``rtl/top/msc_host_port.sv``
     - Input register with skid buffer, range and ``cache_enable`` checks,
       interleave, request and write-data credits per slice, the broadcast
       register of each half of the strip and one pending error response
   * - Response network
     - ``rtl/top/msc_response_network.sv``
     - Enables per source decided a cycle ahead, the take allowance, the
       join of both merge chains and the error response, output register
       with a two-entry queue, ``host_rsp_ack`` per slice
   * - Response merge (eight stages)
     - ``rtl/top/msc_response_merge.sv``
     - The slice's enable register, the select of its response and the AND-OR
       into the chain. The four inner stages also register their select
   * - Response relay (two)
     - ``rtl/top/msc_response_relay.sv``
     - The register in the middle of each half of the response chain and its
       clock gate
   * - Far-memory arbiter
     - ``rtl/top/msc_far_arbiter.sv``
     - Round-robin packet grants, receive register, five-beat FIFO behind the
       ``far_req`` output register, response demultiplexer with one
       forwarding register for each half of the strip
   * - Far-request merge (eight stages)
     - ``rtl/top/msc_far_merge.sv``
     - The slice's owner register and the AND-OR of its beat into the chain
   * - Far-request relay (two)
     - ``rtl/top/msc_far_relay.sv``
     - The register in the middle of each half of the far-request chain
   * - APB registers
     - ``rtl/top/msc_apb_registers.sv``
     - Registers in ``pclk``, the crossings of ``cache_enable``, status and
       snapshot acknowledge, and the core's copy of ``cache_enable``
   * - Statistics
     - ``rtl/top/msc_statistics.sv``
     - Hit and miss counters per slice in ``clk`` and their snapshot registers
   * - MBIST control
     - ``rtl/top/msc_mbist_control.sv``
     - Start edge detection, drain, the March C- sequencer
       (``msc_mbist_sequencer``), one register stage to each half of the
       strip, result
       collection and the ``mbist_done`` and ``mbist_fail`` pins
   * - Reset control
     - ``rtl/top/msc_reset_control.sv``
     - Reset synchronizers of both domains and the reset pipeline to the
       slices and to the merge stages of each half

The library wrappers are ``msc_sync`` (two-stage synchronizer),
``msc_reset_sync`` (asynchronous assertion, synchronous release, bypassed
under ``test_mode``) and ``msc_clock_gate`` (the ASAP7 ``ICGx1_ASAP7_75t_R``
cell, test enable on ``scan_en``). ``msc_reset_sync`` holds the only
asynchronous resets of the design, and the clock gate cell the only latches.
The simulator takes a behavioural model of the clock gate cell from
``sim/cells``.

Host requests
-------------

A request is checked and interleaved on its way into the input register, so
that the register already holds its target slice as a one-hot vector and its
error flag. The slice is ``frame[2:0] ^ frame[10:8] ^ frame[18:16]`` with
``frame = addr[35:12]``. A request with any of ``addr[45:40]`` set, or one
accepted while the core's copy of ``cache_enable`` is 0, has no target and
goes to the error response register instead, where it waits for the response
network. Only one error response is held at a time.

The input register stays at the centre and feeds the broadcast through one
more register stage. A send to slice ``s`` is the AND of the input register's
valid, its target bit ``s`` and two registered credit flags. It loads the
valid register of slice ``s`` and the payload register of that slice's half of
the strip. Each half has its own copy of the payload (data, byte enables, tag,
write bit and 31-bit slice address, 616 bits) behind its own clock gate, which
opens on a send to any of its four slices, and each copy drives only those four
slices. The broadcast therefore starts at registers and crosses no more than
half of the strip. Credits are counted at the send, one cycle before the slice
sees the request. For the MBIST drain the host port counts as empty only when
it holds no request, no error response and no per-slice valid.

.. list-table:: Request path
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ``host_req`` accepted into the input register (or the skid register
       while the input register waits)
   * - 1
     - The send loads the slice's valid register and the payload register of
       its half
   * - 2
     - Valid and payload cross the half of the strip into the slice's port
       register
   * - 3
     - The slice's port register holds the request

Each slice has 8 request credits and 1 write-data credit after reset. A read
needs a request credit, and a write needs both. The credits come back on
``host_req_credit`` and ``host_req_wdata_credit`` through a receive register.
``host_req_ready`` is registered and is high while the skid register is empty
and the core accepts traffic (every slice reports ``cfg_ready`` and no MBIST
run is pending or active).

Host responses
--------------

Each source (the eight slices and the error response register, which comes
last) has an enable register. A slice's enable is held in its merge stage,
above the slice, and the response network keeps a copy of every enable at the
centre. A source is selected when its valid and its enable are both high. A
taken response lands at the centre in the cycle after the take.

The merge is a chain of eight stages, ``u_response_merge_0`` to
``u_response_merge_7``, one above each slice. Stage ``s`` ANDs the valid of
slice ``s`` with its enable register into its select, gates that slice's 521
bits (error, tag and data) and ORs them into the partial result that comes
from its outer neighbour. Stages 0 to 3 chain eastward and stages 7 to 4
westward, so that only one 521-bit bus runs along the strip in each half. Each
half's chain passes a relay register after its two outer stages
(``u_response_relay_west`` after stage 1, ``u_response_relay_east`` after
stage 6). The outer stages (0, 1, 6 and 7) gate their data with the select in
the cycle of the take, so the response reaches the relay at the end of that
cycle. The inner stages (2 to 5, parameter ``LATE``) gate their data with
their select registered one cycle, and so add the response in the cycle after
the take, when the relay passes on what the outer stages sent. At the centre
the two chain ends and the error response, held for one cycle as well, are
ORed and pass a multiplexer into the output register or the queue.

A response therefore takes two cycles to reach the centre, and in each cycle
its data cross no more than about half of one half of the strip. In the take
cycle it goes from an outer slice's port register through at most two AND-OR
stages into the relay. In the next cycle it goes from the relay, or from an
inner slice's port register, through at most two AND-OR stages and the OR at
the centre. The inner stages read the data of the slice's response register in
the cycle after the take, which is correct only because the slice holds a taken
response until the end of the second cycle after the take (see the table
below).

The relay loads on a select of either of its outer stages and once more in the
cycle after one, behind its own clock gate. It therefore holds zero whenever
no outer stage was selected in the cycle before, and passes the inner stages'
responses unchanged. The first cycle after reset loads it as well, which
clears it.

Every stage is a module of its own, so that the layout can place it above its
slice. Synthesis must keep the 16 merge modules as hierarchy, because a flat
netlist lets it build gates that combine two or three slices, which pulls every
slice's bus to the middle of the strip.

The enables of the next cycle are decided at the centre from registered state
alone and loaded into the stages and the centre's copy at the end of the
cycle.

* A grant enables one source whose received valid (the slice's valid one cycle
  earlier) is known to be waiting. The grant is round-robin from the source
  after the last one taken, so a granted response is taken unless takes are
  held off.
* When no source is known to be waiting, every source is enabled, except one
  taken in the last cycle. A response that appears in such a cycle is taken in
  its first cycle, if it appears alone. Two or more that appear together are
  all left, and grants take them from the cycle after next.

A source that is selected while takes are allowed clears its own enable for the
next cycle. Its stage does this from its own select and ``take_allowed``, a
register at the centre, so the selects never have to reach the centre and
return to the stages in the same cycle. The centre clears its copy in the same
way from the selects it receives. Together with the two rules above, a slice is
not enabled in the two cycles after a take.

A response is taken when it is selected alone and ``take_allowed`` is high.
Because a response lands one cycle after its take, the output register has a
two-entry queue behind it. A landing response goes into the output register
when that register is free and the queue is empty, and into the queue
otherwise. The output register loads from the head of the queue first. The
output register and the queue hold every response taken while
``host_rsp_ready`` is low: one in the output register, one landing and one
taken in the cycle that sees the stall. A take is therefore allowed only while
fewer than three responses are held or in flight. The allowance is held twice,
in ``take_allowed`` for the merge stages and the take and in ``full`` for the
enable decision, so that no copy drives both loads.

The clock gates of the output register and of the queue entries open on
registered state (the landing flag, the queue count and pointer) and on
``host_rsp_ready``, and the multiplexer is controlled by the queue count, so
the selects reach none of them. A response that is selected but not taken
still reaches the centre in the next cycle, where nothing loads it, because
its landing flag is low. There is no idle cycle between responses of
different slices while at least five slices hold responses, because each
slice can be granted at most once every five cycles.

.. list-table:: Response path with the network idle
   :header-rows: 1

   * - Cycle
     - Action
   * - 7
     - The slice's response port register is valid. The top selects and takes
       it. An outer stage's data reach the relay register, an inner stage
       registers its select
   * - 8
     - The response crosses the rest of the chain and lands in the output
       register at the end of the cycle. ``host_rsp_ack`` to the slice is high
   * - 9
     - ``host_rsp_valid`` is high. The slice's port register holds the
       acknowledge. The slice reloads or clears its response register at the
       end of this cycle
   * - 10
     - The slice's valid is fresh again

The top ignores the slice's valid for the two cycles after a take (cycles 8
and 9 above) and its received copy for three. Your slice must therefore reload
or clear its response register in the first cycle in which its port register
holds the acknowledge, as in the table, and not before, because the inner
stages read the register in cycle 8. A slice that reloads later would be taken
twice.

Far memory
----------

A slice raises ``far_req_pending`` when it holds a whole packet. The arbiter
grants one slice with a one-cycle ``far_req_grant`` pulse, round-robin from the
slice after the last grant. The granted slice sends its beats without a gap.
Each slice has a far-request merge stage above it (``u_far_merge_0`` to
``u_far_merge_7``) with an owner register, which is loaded from the
``far_req_grant`` register in the cycle after each grant and keeps its value
until the next grant. The grant passes the slice's port register and the beats
leave through the slice's output register, so the header cannot reach the chain
before the owner has changed. The stage gates the slice's 128 data bits with
the owner register alone and its valid with both, and ORs them into a chain
built like the response chain. Each half's chain passes a relay register after
its two outer stages (``u_far_relay_west`` after stage 1, ``u_far_relay_east``
after stage 6), so a beat of an outer slice reaches the centre one cycle later
than a beat of an inner slice. The relay keeps only data that come with a
valid and holds zero otherwise. The two chain ends are ORed into the receive
register at the centre. Between beats the chain carries whatever the owner
drives on its data pins, which is harmless because the receive register's data
are used only with its valid. The arbiter follows the packet at the receive
register from the header's opcode (opcode 2 carries four data beats, every
other opcode none) and gives the next grant in the cycle in which the packet's
last beat arrives. Because the delay from grant to header is not fixed by the
slice link, only one packet is in flight across the strip, and a beat from a
slice that does not own the chain is dropped.

The relay zeroes data without a valid because a new owner's first beat can
reach the inner stages in the cycle after the owners change, while the relay
still holds the old owner's last cycle. Since the next grant waits for the
last beat at the centre, the beats of two owners never meet in the chain.

Beats go from the receive register into the ``far_req`` output register, or
into a five-entry FIFO behind it while ``far_req_ready`` holds the output
register. A grant is given only when the FIFO and the output register have room
for five beats besides those they hold and the one in the receive register.
Together they hold a whole packet and one more beat, so a grant can follow a
one-beat packet in the cycle in which it arrives, while a write packet must
drain first. In the smoke test of the RTL before the relays, grants came every
5 cycles for read packets and every 10 or more cycles for write packets.

Responses are accepted into the forwarding register, which drives the strip
directly. The header's slice field (bits [6:4]) selects the per-slice valid,
and the following data beats go to the same slice (four beats for opcode 1,
none for any other opcode). The 128-bit data register has one copy for each
half of the strip, each behind its own clock gate and driving only its own
four slices.
A header accepted in cycle 0 is in the slice's port register in cycle 2, and
each data beat one cycle after it is accepted. ``far_rsp_ready`` is registered
and is low during core reset, until every slice reports ``cfg_ready``, and from
the start of an MBIST run until the sweep after it.

APB registers
-------------

The registers run in ``pclk`` and complete every transfer with no wait state.
Read data is captured in the setup phase (``apb_psel`` high, ``apb_penable``
low) and held through the access phase. ``apb_pready`` is the synchronized
``presetn``, so it is low while the APB domain is in reset and high otherwise.
``apb_pslverr`` is always 0.

The capture in the setup phase takes priority over the reset of the read data
register. The first transfer after ``presetn`` rises can have its setup phase
on the last edge at which the synchronized reset is still low and complete in
the next cycle, and it must read the register's value (the ID, for example).
The registers it reads already hold their reset values at that edge. A read
that has to wait in its access phase while the domain is in reset reads 0.

The snapshot request that goes to the core rises only once the last
acknowledge has fallen in ``pclk``, and falls as soon as software clears
``SNAPSHOT[0]``. It also falls for one ``pclk`` cycle when the synchronized
acknowledge falls while the request is high, which happens only when the core
is reset, because the core copies only on a request that it has seen low since
its last acknowledge. ``STATUS[5]`` is the request AND the synchronized
acknowledge. The counter registers read 0 while it is low, and
``MBIST_RESULT0`` and ``MBIST_RESULT1`` read 0 while the synchronized MBIST
done is low.

``STATUS[4]`` has no synchronizer of its own. It is the OR of the 48 result
bits AND the synchronized MBIST done (``STATUS[3]``), so a read that shows done
always shows the fail bit of the same run, and fail is never read without done.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``CONTROL[0]`` (``cache_enable``)
     - ``pclk``
     - ``clk``
     - Synchronizer, a level. The core's copy is cleared by ``rst_n`` and rises
       only after the synchronized level has been seen at 0 and then 1
   * - ``CONTROL[1]`` (``mbist_run``)
     - ``pclk``
     - ``clk``
     - Synchronizer and rising-edge detection
   * - ``mbist_start`` pin
     - asynchronous
     - ``clk``
     - Synchronizer and rising-edge detection. The edge detectors reset to 1,
       so a level that is already high during reset starts no run
   * - Snapshot request
     - ``pclk``
     - ``clk``
     - Synchronizer, a level. The core copies the counters and raises its
       acknowledge when it sees the request high, once it has seen the
       request low since its last acknowledge
   * - Snapshot acknowledge
     - ``clk``
     - ``pclk``
     - Synchronizer, a level. A fall under a high request drops the request
       for one ``pclk`` cycle
   * - Hit and miss snapshot (512 bits)
     - ``clk``
     - ``pclk``
     - Qualified data, read only while the request and the synchronized
       acknowledge are high. The snapshot changes only on a request that
       rose after ``pclk`` saw the acknowledge low, and holds through a core
       reset
   * - ``STATUS[3:0]``
     - ``clk``
     - ``pclk``
     - One synchronizer per bit, each bit from a register
   * - ``STATUS[4]``
     - ``clk``
     - ``pclk``
     - The OR of the MBIST results, read as qualified data under the
       synchronized MBIST done
   * - MBIST results (48 bits)
     - ``clk``
     - ``pclk``
     - Qualified data, read only while the synchronized MBIST done is high.
       The results are loaded on the edge at which done rises and have no
       reset, so they hold until the end of the next run
   * - ``rst_n``, ``presetn``
     - asynchronous
     - ``clk``, ``pclk``
     - Reset synchronizers, bypassed under ``test_mode``

Resets
------

``rst_n`` is synchronized in ``clk`` and then passes two register stages. The
second stage has one copy for the top's logic at the centre, one for the merge
stages and relays of each half of the strip and one for each slice's ``rst_n``,
eleven in all, so the top and the slices enter and leave reset on the same
edges. The synthesis script must keep these copies apart, because it would
otherwise join equal registers. ``host_req_ready``, ``host_rsp_valid``,
``far_req_valid`` and ``far_rsp_ready`` are ANDed with the synchronizer's
output, so they fall as soon as ``rst_n`` is asserted and stay low until the
slices have swept. Whatever the top's registers do in the two cycles before the
reset reaches them is cleared with the rest of the core domain.

The receive registers that only sample slice outputs have no reset. These are
the received response valids, the credit returns, the far pending flags, the
hit and miss events, the MBIST fail flags and the AND of every slice's
``cfg_ready`` and of every slice's ``cfg_idle``. The slices clear these outputs
in reset, and the reset lasts far longer than the few cycles the receive
registers need to sample the cleared values.

The MBIST result register and the arm of the snapshot copy have no reset
either. After ``rst_n`` falls, ``pclk`` can still read the results and the
snapshot until the synchronized MBIST done and acknowledge have fallen, so
neither may change in reset. The results change only at the end of a run, and
the copy is armed only by a request seen low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the other domain
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Every core register of the top and the slices but the MBIST results
       and the arm of the snapshot copy, every credit, the core's copy of
       ``cache_enable``, the counters and MBIST state
     - The APB registers keep their values. ``STATUS`` shows the core not
       ready and not enabled. Software must write ``CONTROL[0]`` to 0 and then
       to 1 after the near memory has been scrubbed
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - ``CONTROL``, ``SNAPSHOT``, the snapshot request and the read data
       register
     - The core sees ``cache_enable`` fall within four ``clk`` cycles after
       ``CONTROL`` clears and answers later requests with an error. A falling
       ``mbist_run`` has no effect. The acknowledge falls with the request
   * - Both
     - The longer of the two
     - Both of the above
     - None beyond the above

``rst_n`` takes two cycles to pass the synchronizer and two more to reach the
registers. After it is released, the slices sweep their metadata (256 cycles),
and ``host_req_ready`` and ``far_rsp_ready`` rise three cycles after the last
slice raises ``cfg_ready``. ``presetn`` takes two ``pclk`` cycles to pass its
synchronizer, and the first APB transfer can start in the cycle in which
``apb_pready`` is high.

MBIST
-----

A run starts on a rising edge of ``mbist_run`` or of ``mbist_start`` seen by
the core while no run is active. The sequence is as follows.

#. ``host_req_ready`` falls two cycles after the edge.
#. The control waits for 16 consecutive cycles in which the host port, the
   response network and the far arbiter are empty and every slice reports
   ``cfg_idle`` and ``cfg_ready``. The wait covers the two registers by which
   ``cfg_idle`` trails the traffic.
#. It pulses the sequencer's start. The sequencer's controls reach the slices
   through one register stage, which has a copy for each half of the strip,
   and ``far_rsp_ready`` is low from here.
#. When the sequencer's done rises, the control waits 9 more cycles, so that
   the last compare has reached the slices' sticky bits and the top's receive
   register, and then loads the 48 result bits (bit ``6s+k`` for macro ``k``
   of slice ``s``) and sets ``mbist_done`` and ``mbist_fail``.
#. It waits 8 cycles for the slices to drop ``cfg_ready`` and then for every
   slice to report ``cfg_ready`` after its sweep, before traffic resumes.

``mbist_done`` and ``mbist_fail`` are registers. They clear when the next run
starts its test. In the smoke test a run took about 5,200 ``clk`` cycles from
the APB write to ``STATUS[3]``. Your slice must drop ``cfg_ready`` within 15
cycles after its port register sees ``mbist_enable`` fall, or keep it low
during the run.

Size
----

The flip-flop counts below are counted from the RTL with the relays, and a
synthesis of that RTL with every register kept gives the same total. The cell
and area figures further down come from a synthesis of the top alone at the
slow corner, with the slices as black boxes, of the RTL before the relays and
the per-half copies. They are estimates without the strip's wires.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops in the RTL
     - Largest part
   * - Host port
     - 2,566
     - Input and skid registers (625 bits each), payload register of each
       half (616 bits each)
   * - Response network
     - 1,630
     - Output register and two queue entries, 521 bits each
   * - Statistics
     - 1,092
     - 16 counters of 32 bits with three carry registers each, 16 snapshot
       registers of 32 bits
   * - Far-memory arbiter
     - 1,208
     - FIFO (640), output and receive registers and two forwarding registers
       (128 each)
   * - MBIST control
     - 181
     - Results and fail receive registers (48 each), sequencer (35)
   * - APB registers
     - 51
     - Read data register (32)
   * - Reset control
     - 16
     - Slice reset copies (8)
   * - Merge stages
     - 20
     - One enable or owner register per stage, and the registered select of
       the four inner response stages
   * - Relays
     - 1,302
     - Two response relays (522 each), two far-request relays (129 each)
   * - Total
     - 8,066
     -

Synthesis keeps every register, the eleven copies of the core reset and the
two of the take allowance included, which gives 8,066 flip-flops and 18 clock
gates. Of these flip-flops, 22 are in synchronizers. In the netlist of the RTL
before the relays, which had 4,808 flip-flops and 12 clock gates, about 3,700
of the cells were inverters, most of them behind flip-flops, because the ASAP7
flip-flops have only an inverted output and synthesis keeps the polarity of
every register.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
   * - Flat
     - 15,119
     - 2,357
   * - Merge stages kept as modules
     - 18,495
     - 2,534

With the merge stages kept, each response stage has about 530 cells and each
far-request stage 133, because every bit takes its own AND-OR gate instead of
a gate that combines several slices. The layout needs that netlist, which is
about 32% over the estimate of 14,000 cells for the top. The table is from the
RTL before the relays, and the current RTL has 3,258 more flip-flops, so its
netlist is larger than the table shows.

Timing
------

The slice link gives the top 458 ps of the cycle. Every signal that gates a
merge stage's data is a register beside it or in its slice. The request
broadcast and the far-response data run from registers at the centre across one
half of the strip into the slices' port registers, with no logic between. The
response and far-request chains pass a relay register in each half, so their
data cross no more than about half of one half of the strip in a cycle. The
paths that start at a slice's ``host_rsp_valid`` are the tightest, because the
valid is used in the cycle in which it arrives. In the data path of an outer
stage it passes the select gate, the buffer tree to the 521 gated bits and up
to two AND-OR stages into the relay register. In the control path the select of
every stage still crosses its half of the strip to the centre, where the check
that exactly one source is selected decides the take and loads the landing,
acknowledge, round-robin and allowance registers. The clock gates at the centre
do not depend on the selects. The synthesis estimate takes the slice as a black
box and does not time paths from its pins, so these paths are judged in the
layout, with the strip's wires (about 470 um from an outer slice to the
centre).

Two paths run the other way, from the centre out to the stages. The enables are
decided from the centre's registers through the round-robin grant and then
cross each half of the strip into the stages' enable registers. With ideal wires they arrive
about 140 ps before the edge, and that margin must cover the wire to slices 0
and 7. The take allowance is held in two registers, ``take_allowed`` for the
stages and the take and ``full`` for the enable decision, so that neither waits
for the other's buffer tree. The owner registers of the far-request stages load
from the ``far_req_grant`` register, so their paths are wires alone. Every
other link starts or ends in a top register with at most three gate levels
beside it.

With the wire capacitance calibrated on the routed strip buses (about
0.25 fF/um over 1.5 to 2 times the estimated length), placement of the RTL
before the relays missed timing by about 300 ps on the response chain, the
request broadcast and the far-request chains across half the strip. With the
relays and the per-half copies the same placement misses by about 108 ps. The
remaining paths are the selects from the outer slices to the take decision at
the centre and the enables that return from it, and the release of the core
reset into the output handshakes.

That calibration was later measured against the whole routed top and
replaced by 0.264 fF/um, with the late long nets of placement on M6 and M7
(Floorplan, section Placement and scan): the placement of run top-52 then
meets with +9.0 ps at the slow corner.

.. list-table:: Synthesis estimate at the slow corner, RTL before the relays
   :header-rows: 1

   * - Netlist
     - Worst slack, ideal clocks (ps)
     - Miss by the layout estimate (ps)
     - Latest path
   * - Flat
     - -18.0
     - 13
     - Core reset synchronizer to ``far_rsp_ready``
   * - Merge stages kept
     - -20.3
     - 7
     - Core reset synchronizer to ``far_req_valid``

The worst slack with ideal clocks is on the 32-bit hit and miss counters in
both netlists. The latest paths by the layout estimate run from the core
reset synchronizer through its ``test_mode`` bypass to the four handshake
outputs that it holds low.

Smoke test
----------

``tests/unit/msc_top_smoke_tb.sv`` runs the top with a stand-in slice
(``tests/unit/msc_top_smoke_slice.sv``) that answers every request after a few
cycles, sends far packets for writes and odd sectors, counts hits and misses
and plants one MBIST fault (slice 5, macro 2). It checks the credits, error
responses, the latencies above, response round robin with no idle cycle,
far packets against a far-memory model, the APB registers, two counter
snapshots, MBIST from APB and from the pin, and both resets alone. After the
APB reset its first transfer reads ``ID`` in the first cycle after ``presetn``
rises. Run it from
the repository root:

.. code-block:: sh

   verilator --binary --timing --top-module msc_top_smoke_tb \
     -Mdir build/top_rtl/sim -f tests/unit/msc_top_smoke.f
   build/top_rtl/sim/Vmsc_top_smoke_tb +verilator+seed+1

It prints its progress and ends with ``PASS`` or ``FAIL``.
