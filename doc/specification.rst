Specification
=============

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, and it is built in ASAP7 for a 1.2 GHz core clock. Each
page's tag and state travel in 16 metadata bits stored with each of its
64-byte lines, so near memory always holds the authoritative state and the
block keeps only a small on-chip copy of it. A miss fills the page one 64-byte
sector at a time, critical sector first, after writing back only the dirty
sectors of the page it replaces.

The block is one top level, ``msc_top``, and eight copies of one hardened
partition, ``msc_slice``, one per DDR5 subchannel. A slice holds about 28,000
cells and six SRAM macros, and the top about 14,000 cells, so the block has
about 238,000 cells and 48 macros. These are estimates until the first
synthesis. This specification refines the architecture plan. Where it
differs from the plan, section Changes from the architecture plan says so and
why. The ports and registers are specified in the Interface document, which
is the reference for every bit position and protocol rule.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Names
   * - Levels
     - ``msc_top``, ``msc_slice``. Slice instances ``u_slice_0`` to
       ``u_slice_7``, west to east.
   * - Clocks
     - ``clk`` (core, 1.2 GHz, 833 ps), ``pclk`` (APB, 100 MHz, asynchronous
       to ``clk``). The constraint's clock name is the port name.
   * - Resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low and asserted
       asynchronously at the top.
   * - Modes
     - ``func``, ``shift`` (scan shift, ``clk`` and ``pclk`` at 100 MHz),
       ``mbist`` (MBIST at 1.2 GHz).
   * - Sizing parameter
     - ``INFLIGHT_ENTRIES``, in-flight page table entries per slice, 8 to 24
       allowed. It is 8 (see Sizing).

Address map
-----------

A host request names a 64-byte line. Its 28-bit page number (2^28 pages of
4 KB, 1 TB) is split into a 24-bit frame and a 4-bit page tag, so near memory
holds 2^24 frames (64 GB) and each frame caches one of 16 pages. The frame is
spread over the slices by XOR of three of its fields, so strided streams use
every subchannel. Each slice then holds 2^21 frames, 8 GB of its subchannel,
and addresses a line as {0, frame in slice, sector, 6'b0} on its 34-bit
near-memory address. The bit positions are in the Interface document,
sections Address map and interleave and Line metadata.

A request with any of address bits [45:40] set lies outside the media. The top
answers it with an error, and it touches no memory.

Cache policy
------------

Metadata
~~~~~~~~

Each near-memory line carries the page tag of the page that owns its frame,
a line-valid bit, a line-dirty bit, a frame-occupied bit and six check bits.
All-zero metadata decodes as unmarked, so near memory scrubbed to zero holds
no page. Near memory holds garbage at power-up, so the cache takes no traffic
until software has had near memory scrubbed and then set ``cache_enable``.
Until then every request is answered with an error and touches no memory.

Every near-memory write carries the line's current metadata. The on-chip
metadata of a frame can therefore be dropped at any time without a
writeback, and a later lookup rebuilds it from the line it reads.

A frame counts as empty only when its line reads unmarked or with the
occupied bit clear. A line whose far read failed is written with valid 0,
occupied 1 and its page tag, so the frame still shows its page and the dirty
lines of that page are written back before the frame is reused (DR-19).

On-chip metadata cache
~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a two-way metadata cache over 256 sets, indexed by frame in
slice [7:0], for 512 frames. Each way has one 256x32 macro and one 256x128
macro. The tag word holds the metadata tag (frame in slice [20:8]), the page
tag, entry valid, frame occupied, a ``complete`` flag and check bits. The
sector word holds the 64 sector-valid and 64 sector-dirty bits of the page.
LRU is one flip-flop per set.

With ``complete`` set the two vectors are exact. After an allocation from a
near-memory read (a probe) only the probed sector is known, and before the
block relies on any other sector it reads that sector's line from near
memory.

Policy
~~~~~~

A request is looked up in the metadata cache, the in-flight page table and the
pending-line table in the same cycle. Before the table below decides it, a
request waits while an earlier request to the same line still has a near
command to issue (DR-02). A request that would open an in-flight entry for
frame F (a probe or a page miss) also waits while any earlier request to F
still has a near command to issue (DR-16). The first
matching row then decides.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Action
   * - Frame has an open in-flight entry, request's page tag equals the
       entry's new page tag, sector landed
     - Proceeds as a hit.
   * - Frame has an open entry, same new page tag, sector not landed or entry
       still probing
     - Held in the entry until the sector lands or the probe is decided.
   * - Frame has an open entry, other page tag
     - Held until the entry retires, then looked up again (DR-17).
   * - Metadata hit, page tag equal, sector valid
     - Read: near read, line returned. Full-line write: near write with valid
       and dirty metadata. Partial write: near read, merge in the line buffer,
       near write.
   * - Metadata hit, page tag equal, sector not known (``complete`` clear)
     - The line is read from near memory first, and its metadata decides as
       for a probe.
   * - Metadata hit, page tag equal, sector invalid (a failed far read)
     - Sector miss: opens an entry, reads that sector from far memory, writes
       it to near memory and serves the request.
   * - Metadata hit, other page tag, or frame empty
     - Page miss: opens an entry, writes back the old page's dirty sectors,
       then fills all 64 sectors, critical sector first.
   * - Metadata miss
     - Allocates the LRU way of the set that no open entry holds (its frame
       is dropped) and opens an entry in the probing state. The requested
       line is read from near memory and its metadata decides as in the rows
       above. If both ways are held, the request waits until one entry
       retires.

Requests to one line take effect in the order in which they were accepted.
The pending-line table holds every request that still has a near read or
write to issue, and it is matched by line and by frame. Near memory keeps
commands to one address in order, so an issued command needs no further
tracking.

In-flight page table
~~~~~~~~~~~~~~~~~~~~

An entry holds the frame, the old and the new page tag, the way, the sectors
requested and landed, a landed-with-error mark and the held requests. The
table is searched by frame, so every request to a frame with an open entry
meets that entry and two misses to one frame never open two entries (DR-03).
An entry holds its way until it retires, and LRU never gives that way away.
Updates that reach the metadata macros late, a probe's result or a sector
landing, re-enter the pipeline as a read-modify-write that compares the frame
and is dropped on a mismatch (DR-05).

A request may use an entry's landed bits only when its page tag equals the
entry's new page tag. A request for the old page, or for any third page, is
held until the entry retires and then repeats its lookup (DR-17).

The protocol models (see Protocol models) settled three further rules. A
request that would open an entry for a frame also waits for later requests to
that frame that are already decided and still owe a near command, such as a
partial write that used landed sectors and has not issued its merge write
(DR-21). The in-flight and pending-line searches see the entry or pending
request opened by the operation just ahead in the pipeline, as the metadata
bypass does, so two requests to one frame in consecutive cycles never open
two entries (DR-22). A landing update only sets sector-valid bits and never
clears one, so it cannot undo a held full-line write that set the bit after a
far error (DR-23).

A page miss reads every sector of the old page that is dirty or not known
clean from near memory before the fill overwrites it, and sends the dirty
ones to far memory. Far memory acknowledges each writeback with a header-only
response, and an entry retires only when every writeback is acknowledged.
A later fill of the same page can only come through the same frame, so it
cannot overtake the writeback (DR-04).

While ``cfg_enable`` is 0 a slice opens no new entry. A request that would
need one is answered with an error, and entries already open run to
completion.

Far-memory errors
~~~~~~~~~~~~~~~~~

A far response with its error bit set counts as landed with error. Held reads
and partial writes on that sector complete with an error, a held full-line
write proceeds, the near line is written invalid but occupied, and the entry
retires (DR-08). Later requests follow the Interface document, section
Errors.

Line buffer
~~~~~~~~~~~

The line buffer has 32 lines of four 128-bit beats. A line is taken by a far
fill from the issue of its far read until the sector is in near memory, by
writeback data from the issue of its near read until the far packet has been
sent, and by a host write from the staging register until its near write has
been issued. Each far read holds its line from issue, so ``far_rsp_ready``
can stay high.

A host write is given a line only while at least one line remains for far
fills and one for writeback data, counting a line already held by that class
(DR-18). A far fill is given a line only while one remains for writeback
data. While the lines host writes may use are full, the slice withholds its
write-data credit.

One beat can be written per cycle. Far beats have the write port first,
because far memory is never stalled. Near read data bound for the buffer
waits in a staging FIFO whose room is reserved when the read is issued, and
host write data waits in a 512-bit staging register guarded by the write-data
credit (DR-01). A partial write merges by writing the old line's beats into
its own line with the byte enables inverted as the write mask.

Enable after reset
~~~~~~~~~~~~~~~~~~

``rst_n`` clears the core's copy of ``cache_enable``. The copy is set again
only after the core, out of reset, has seen ``cache_enable`` at 0 and then at
1. Software writes 0, has near memory scrubbed and writes 1. A core reset
discards near-memory contents, including dirty lines not yet written back
(DR-20).

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Request port and queue
     - Port registers at the north edge, 8 request headers, the write-data
       staging register.
   * - Metadata pipeline
     - Tag and sector macros of both ways, compare, LRU, state update with
       bypass of same-set writes still in flight.
   * - In-flight page table
     - ``INFLIGHT_ENTRIES`` entries, searched by frame.
   * - Pending-line table
     - Requests with a near command still to issue, matched by line and by
       frame.
   * - Line buffer
     - Two 128x64 two-port macros side by side, 32 lines, the staging FIFO
       for near read data, and the line allocator with its reservations.
   * - Near request builder
     - Read and write commands, write beats with metadata, command credits,
       read-data steering.
   * - Far request builder
     - Sector read and writeback packets, response capture, critical-sector
       bypass into the response register.
   * - Response queue
     - 512-bit host responses toward the top, with room reserved when a near
       read is issued.
   * - MBIST collar
     - Test multiplexer at every macro input, comparators, one sticky fail
       bit per macro.

The slice design document describes each unit and its state machines.

Pipeline
~~~~~~~~

The metadata read, the tag compare and the registered hit take one cycle. The
compare starts at the macro outputs and ends in a flip-flop, with nothing else
on that path. Both tables count as the Interface document, section Latency
without contention, states, with cycle 0 the accepting cycle.

.. list-table:: Host read, metadata hit, to near read command (limit 8)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work, ending in a register
   * - 0
     - Range check and interleave, ``host_req`` accepted into the top's input
       register.
   * - 1
     - Credit check and send into the broadcast register of the slice's half
       of the strip.
   * - 2
     - Broadcast along that half into the slice's port register.
   * - 3
     - Queue bypass, macro addresses through the test multiplexers.
   * - 4
     - Macro read, compare, registered hit. In-flight and pending-line
       tables searched in parallel.
   * - 5
     - Decision and near command built.
   * - 6
     - Near command port register loaded, so ``near_cmd_valid`` is high in
       cycle 7.

.. list-table:: Far critical sector to host response (limit 10)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work, ending in a register
   * - 0
     - Response header accepted on ``far_rsp``.
   * - 1 to 4
     - Data beats 0 to 3 accepted into the top's far-memory forwarding
       registers, one copy for each half of the strip, one a cycle.
   * - 2 to 5
     - Each beat crosses that half of the strip into the slice's port
       register.
   * - 3 to 6
     - Each beat is written straight into the slice's response port
       register, which holds the whole line at the end of cycle 6.
   * - 7
     - The top's response network takes the response. An outer slice's data
       reach the relay register in the middle of its half of the strip.
   * - 8
     - The response passes the rest of the merge chain into the output
       register, so ``host_rsp_valid`` is high in cycle 9.

Both paths keep one cycle of margin on their limits.

Throughput
~~~~~~~~~~

Each slice returns at least one 64-byte read hit every 8 cycles, so with all
eight busy the top delivers one response a cycle, 64 bytes at 1.2 GHz or
76.8 GB/s. A read hit uses half of its subchannel's read-data slots (four
beats in eight cycles). The acknowledge loop across the strip lets the top
take a response from a slice at most once every three cycles, but a slice that
holds further responses reloads its response register only in the sixth cycle
after a take, and a grant of the response network reaches the new response two
cycles later. Under load the grants therefore serve each slice once every
eight cycles at most, exactly the rate that it needs. Only a catch, which
takes a response in the cycle in which it appears, is faster, and a catch
takes nothing when two responses appear together. With one request a cycle the
host response port can then idle while responses wait, and every idle cycle
adds one request to those outstanding. The idle cycles grow rare as that
backlog builds, but they do not stop, as the run record Bench bandwidth shows.

Miss bandwidth per slice is bounded twice. The entries bound the pages in
flight, and each outstanding far read holds a line-buffer line, so at most 20
sector reads are outstanding in a slice. With a far round trip of T cycles a
slice fills at most 20 x 64 bytes per T cycles, whatever the entry count. The
far port itself carries at most four data beats in five, 15.4 GB/s of fill
data for all slices.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Host port
     - Input register with a skid buffer, so ``host_req_ready`` is
       registered. Range and enable check, interleave, request and
       write-data credits per slice, a registered copy of the 512-bit
       broadcast for each half of the strip.
   * - Response network
     - Round-robin over the eight slices and the top's own error responses,
       512-bit merge chain along each half of the strip with a relay register
       in its middle, output register with a two-entry queue.
   * - Far-memory arbiter
     - Round-robin over the slices at packet boundaries, a merge chain with
       a relay register in each half of the strip, a buffer for one whole
       packet, and the response demultiplexer by the slice field of each
       header, with a forwarding register for each half.
   * - APB registers
     - Identification, control, status, MBIST results, counter snapshot
       handshake.
   * - Statistics
     - Hit and miss counters of every slice in ``clk``, and the snapshot
       copy.
   * - MBIST control and sequencer
     - Start detection, drain, March C- over 256 addresses broadcast through
       registers to all slices, result capture, sweep.
   * - Reset and test control
     - Reset synchronizers, registered reset distribution to the slices,
       bypass under ``test_mode``, scan enable tree.

The top-level design document describes each unit.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 9 18 12 13

   * - Macro
     - Use
     - Per slice
     - Size (um)
     - Area (um2)
     - Power (mW)
   * - ``fakeram7_256x32``
     - Tag and state, one per way
     - 2
     - 8.36 x 42.0
     - 351
     - 2
   * - ``fakeram_256x128``
     - Sector valid and dirty, one per way
     - 2
     - 16.72 x 84.0
     - 1,404
     - 4
   * - ``fakeregfile_128x64``
     - Line buffer, two-port, both ports on ``clk``
     - 2
     - 8.36 x 33.6
     - 281
     - 3

A slice has 4,073 um2 of macros drawing 18 mW, and the block 32,584 um2 and
144 mW. The power figures are the specification's values for the static drop
analysis.

Each macro sits behind a wrapper that holds the test multiplexer and the
collar. The project has its own simulation model of each macro with the pins
of its LEF, because the kit's models combine writes with OR or have other
ports. The pins are on M4 at the macro's left edge.

All three macros have only a typical Liberty view. Their arcs are derated by
10% late and early at every corner, on top of the 5% on-chip variation of
sign-off, and every figure that rests on them is an estimate. The typical
view gives 218 ps from clock to read data and 50 ps of setup and of hold on
every input. Derated, the read takes about 240 ps, and the rest of the
metadata path (compare, wire and the scan flip-flop's setup, with variation)
is estimated at about 360 ps, so the one-cycle compare uses about 600 ps of
the 833 ps cycle. Every macro input also needs about 50 ps of hold at every
corner, which hold repair must provide.

Clocks, resets and test
-----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` is 1.2 GHz, taken from DDR5-4800 at 1:2 gear, so the subchannel
controllers run on the same clock. ``pclk`` is 100 MHz and asynchronous to
``clk``. The only crossings are the APB register bits into the core
(``cache_enable``, ``mbist_run``, the snapshot request), the core status and
the snapshot acknowledgement into ``pclk``, the snapshot counts and MBIST
results read under those qualifiers, and the ``mbist_start`` pin. No port is
on a divided clock.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 833 ps, ``pclk`` 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST idle
   * - ``shift``
     - ``clk`` and ``pclk`` 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - ``clk`` 833 ps, ``pclk`` 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, the sequencer driving the macro
       wrappers

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. No
functional path through a macro has a timing exception, and every exception
in the constraints carries its written reason.

Resets
~~~~~~

Every flip-flop outside the synchronizers has a synchronous reset or none,
because the ASAP7 scan flip-flops have no asynchronous reset. ``rst_n`` is
synchronized at the top and reaches the top's logic, the merge stages of each
half of the strip and each slice's ``rst_n`` port through two further
registers, so the top and the slices leave reset on the same edge. The slice
registers its ``rst_n`` at the pin like every other port. ``presetn`` is
synchronized in ``pclk``. Under ``test_mode`` both synchronizers are bypassed
so that scan controls the resets.

What each reset clears alone and together, the state of each port during and
after it, and the minimum lengths are given in the Interface document, section
Resets. The minimum lengths follow from the structure:

* ``rst_n``: the synchronizer releases two edges after the pin rises, and the
  reset reaches the deepest slice register at most 6 edges after the
  synchronizer asserts. Because each stage passes the whole pulse on, every
  register of both levels is in reset at the same time once the pulse is
  longer than 6 cycles. The minimum of 16 ``clk`` cycles doubles that and
  gives the subchannel controllers and the far-memory peer, which are reset
  by the same pin, time for their own reset. After release the slices sweep
  both ways of every set invalid (256 cycles), so requests are accepted again
  within 300 cycles.
* ``presetn``: two synchronizer stages and one APB transfer of two cycles, 4
  ``pclk`` cycles.

MBIST
~~~~~

One run tests all 48 macros in parallel with March C-, ⇕(w0) ⇑(r0,w1)
⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), once with a solid background and once with
a checkerboard. The sequencer in the top broadcasts each operation through
registers to all slices, one operation a cycle, and each collar compares the
read data against the expected value carried along the pipeline. The 128-deep
line-buffer macros take part for addresses below 128, their write port
writing and their read port reading.

A run starts from the ``mbist_start`` pin or from ``mbist_run``. The block
first stops accepting requests and waits until every slice reports
``cfg_idle`` and the top's queues are empty (DR-07). The test then runs, the
results are captured, ``mbist_done`` rises, and the metadata sweep follows
before requests are accepted again. Near-memory contents are not touched, so
the cache keeps its data across a run.

.. list-table:: MBIST cycles, idle block
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - Start synchronizer and edge detection
     - 3
   * - Drain check on an idle block (status two registers behind, then 16
       quiet cycles)
     - about 20
   * - March C-, 10 operations x 256 addresses x 2 backgrounds
     - 5,120
   * - Pipeline drain, settling and result capture
     - about 20
   * - To ``mbist_done``
     - about 5,160
   * - Sweep before requests are accepted again
     - about 265

The limit is 16,000 cycles, so the run has a margin of about three times. The
figure counts from the first ``clk`` edge at which ``mbist_start`` is sampled
high to the first cycle in which ``mbist_done`` is high, and test=mbist
measures it.

Scan
~~~~

The block has 32 top-level chains of at most 2,000 flip-flops each. Each
slice stitches four chains of at most 1,625 flip-flops on its ``scan_in[3:0]``
and ``scan_out[3:0]``, and chain c of the top runs through chain c mod 4 of
slice c/4. The top puts its own flip-flops of both clocks on the heads of the
32 chains, ``pclk`` flip-flops first, with a lock-up latch where the chain
passes from ``pclk`` to ``clk``. Clock gates take their test enable from
``scan_en``, and ``scan_en`` is buffered as a tree along the strip.

The top may put up to 400 flip-flops on each chain, 12,800 in all, against
8,066 counted from the RTL (at most 253 a chain). A top-level chain is then at
most 1,853 flip-flops long, and one load shifts in about 18.5 us at 100 MHz.

Floorplan and clocking
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - First plan
   * - Die
     - About 975 x 240 um. RTL freeze fixed it at 942.408 x 243.540 um
       (section Die size).
   * - Slices
     - Eight in one row along the south edge, all R0, about 112 x 150 um,
       with channels of 8 um (at most 12). At RTL freeze 108.702 x
       150.930 um, with channels of 8.082 um.
   * - Strip
     - Full width north of the slices, about 85 um to the north edge, with
       the top's logic and its horizontal buses on M4 and M6.
   * - Slice macros
     - Way 0 (tag over sector macro) on the west edge (MY), way 1 on the
       east edge (R0), pins facing the centre. Line buffer macros next to the
       south edge, nearest the near-memory port.
   * - Slice pins
     - Top links on the north edge, near memory on the south edge, every port
       registered next to its pin.
   * - Layers
     - Slices M1 to M6, top signals up to M7, power on M8 and M9.

The floorplan document gives the coordinates that the scripts use.

Die size
~~~~~~~~

The plan's estimate was a slice of about 112 x 150 um and a die of about
975 x 240 um. The outline below is the one fixed at RTL freeze. It follows
from the synthesized slice at 54% utilization and from the strip as laid out
in run top-39.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Slice cell area, flip-flops counted as scan flip-flops
     - 4,631.5 um2 (6,375 flip-flops)
   * - Slice macro area
     - 4,073.0 um2
   * - Slice core at 54%, (4,631.5 + 4,073.0) / 0.54
     - 16,119.4 um2, 555 rows of 1,993 sites (107.622 x 149.850 um)
   * - Slice outline, 0.54 um added on every side
     - 108.702 x 150.930 um
   * - Slice pitch and channel
     - 116.784 um, channel 8.082 um (limit 12 um)
   * - Die width, 8.064 + 7 x 116.784 + 108.702 + 8.154
     - 942.408 um
   * - Die height, 6.336 + 150.930 + 4.194 + 79.920 + 2.160
     - 243.540 um
   * - Die area
     - 229,514 um2

The width is the row of eight slices with a margin of about one channel at
each end. The margins differ by 90 nm because the slice origins stand on the
0.144 um grid of the routing tracks. The height stacks the space under the slices
(6.336 um: four rows of core inset, the 12-row near-memory buffer band up to
4.320 um and the 2 um slice keep-out, rounded up to the 0.192 um grid), the
slice, the gap of at least 4 um above it (4.194 um, rounded to the row
grid), the strip of 296 rows (79.920 um) and the margin for the north pins.
The strip is sized by its wires, not by the top's cells, which fill about 4%
of it, so the top's utilization is low by design. After clock tree, repair
and routing the slice's cells take 5,125 um2 (run slice-23), so its final
utilization is 57.1%.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Pins
   * - North
     - ``host_req_*`` (633), ``host_rsp_*`` (523), ``far_req_*`` (130),
       ``far_rsp_*`` (130), grouped at the centre over the host port and the
       response network
     - 1,416
   * - South
     - ``near_*``, 303 for each slice directly under it at the same offset in
       every slice, and ``clk`` in the channel between slices 3 and 4
     - 2,425
   * - West
     - ``apb_*`` (81), ``pclk``, ``presetn``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done``,
       ``mbist_fail``
     - 153

On the north edge the 1,416 pins alternate between M5 and M7 at two tracks
each (96 and 128 nm), about 18 pins a micrometre, so they need about 80 um.
They are placed in the central 240 um, which leaves a margin of three times.

Each slice has 1,442 pins on its 112 um north edge (617 request, 522
response, 260 far-memory, 43 control, test and clock) and 303 on its south
edge. On the north edge, M3 and M5 at two-track spacing (72 and 96 nm) give
about 2,720 positions, so 53% are used.

Strip wires
~~~~~~~~~~~

The busiest cut is at the centre of the strip.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Wires
   * - Request broadcast (data, byte enables, write, tag, address)
     - 616
   * - Response multiplexer tree (data, tag, error)
     - 521
   * - Far request and response data
     - 256
   * - Per-slice controls and scan ends of the four slices on one side
     - about 112
   * - MBIST broadcast, reset and test controls
     - about 17
   * - Total
     - about 1,520

An 85 um strip with 80 um of routing carries 1,666 M4 and 1,250 M6 tracks,
2,916 in all, so about 52% are used.

Clock
~~~~~

``clk`` enters on the south edge in the channel between slices 3 and 4, at the
centre of the die, rises through the channel to a root at the centre of the
strip and is balanced along the strip to each slice's ``clk`` pin, at the
middle of its north edge. Each slice's tree has its own insertion delay,
about 200 to 250 ps (an estimate until the slice's tree is built). The top's
tree counts that delay at each slice pin, taken from the slice's timing view,
so the top's registers are clocked with the slices' registers rather than
with their pins (DR-10). Flat timing across both levels checks that the
slices' port registers are clocked within 30 ps of the top's port registers
at both corners.

``pclk`` enters on the west edge and clocks only the APB registers and the
synchronizers near the west end of the strip.

Power
-----

The slice grid uses M1 and M2 rails with straps on M5 and M6, and its M6
straps are the slice's supply pins. The top's mesh is on M8 and M9, with via
stacks through M7 onto the slices' M6 straps, and its M8 and M9 straps are
2 um wide and 6 um apart for each rail. The supplies enter through 16 um bump
pads on the M9 straps, on a 48 um grid for each rail.

The static drop is 3% per rail, shared between the levels because their drops
add: 0.75% inside a slice and 2.25% in the top (DR-11). The slice's macros
alone draw 18 mW on 16,800 um2, about 1.1 W/mm2, and the top's mesh carries
the current of all eight slices. Cell power comes from the workload run at
sign-off and is not known before the first routed database.

Budgets
-------

The limits give the top's port budgets against ``clk`` at 833 ps. Each level
charges the 25 ps setup uncertainty against its own share.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port
     - Outside (ps)
     - Top (ps)
     - Slice (ps)
   * - ``near_*``
     - 540
     - 60
     - 233
   * - ``host_*``
     - 330
     - 503
     - none
   * - ``far_*``
     - 375
     - 458
     - none
   * - Top to slice, north edge
     - none
     - 458
     - 375
   * - ``apb_*`` (``pclk``, 10 ns)
     - 5,000
     - 5,000
     - none

The near-memory ports leave 293 ps (35%) inside the block. The slice takes
233 ps from its pin to a register next to it, and the top keeps 60 ps for the
feedthrough buffer and wire and for the offset between the slice registers'
clock and the top's mean. Each slice is therefore constrained with 600 ps
outside its near-memory pins. On the north edge the top gets 458 ps (55%) to
cross the strip and the slice 375 ps, so the slice is constrained with 458 ps
outside its north pins. The budgets document gives every port's figures and
the constraints that carry them.

SLVT cells are kept out of synthesis and used only by timing repair, within
28% of cells.

Sizing
------

``INFLIGHT_ENTRIES`` is 8. The rule was to take the value within 8 to 24
whose slice comes nearest the planned 28,000 cells, within the flip-flop
ceiling of four scan chains (6,500 per slice, chains of 1,625). The first synthesis of the
slice at the slow corner gave these counts:

.. list-table::
   :header-rows: 1

   * - Entries
     - Flip-flops
     - Cells
   * - 8
     - 6,343
     - 30,224
   * - 12
     - 6,827
     - 32,968
   * - 16
     - 7,311
     - 36,211
   * - 24
     - 8,279
     - 40,650

Only 8 entries fits the chain ceiling, and it is also the value nearest the
planned size. Each entry costs about 121 flip-flops and 650 cells. Miss
bandwidth scales with the entries, so a slice has at most eight pages being
filled or written back at once.

.. list-table:: Main sizes and margins
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - Limit or capacity
   * - Slice area at 54%
     - 9,170 um2 of 16,800 um2 (8,802.9 of 16,127.2 um2 with the current
       RTL in the outline frozen at 54%)
     - 54% utilization
   * - Block cells
     - about 238,000 (estimate). With the current RTL 30,527 a slice and
       25,355 for the top from synthesis, and 348,833 in the hand-off
       layouts (eight slices of 35,707 in run slice-38, the top's 63,177 in
       run top-81)
     - the outline of section Die size
   * - North edge pins, die
     - 1,416 in about 80 um
     - central 240 um
   * - North edge pins, slice
     - 1,442
     - about 2,720 positions
   * - Strip wires at the centre
     - about 1,520
     - 2,916 tracks
   * - MBIST cycles to done
     - about 5,160
     - 16,000
   * - Slice flip-flops at 8 entries
     - 6,404 (synthesis of the current RTL)
     - 6,500
   * - Top-level chain length
     - at most 253 + 1,625 = 1,878
     - 2,000

The block holds 348,833 cells in its hand-off layouts, against the plan's
238,000. A slice grows from 30,527 cells after synthesis to 35,707 after
layout, with the clock tree, timing repair and hold padding. The top's own
logic comes out of synthesis at 25,355 cells, against the plan's 14,000, and
grows to 63,177 after layout, most of it in the repeaters of the strip's long
buses, the port buffers, the clock tree and the feeds, and the hold padding.
The split of the top's cells by unit has not been counted.

Verification
------------

The self-checking testbench of ``msc_top`` checks every response against the
reference model, and each run is selected by ``+test=NAME``. The testbench
prints ``FIGURE hit_gbps``, ``FIGURE hit_cmd_cycles``,
``FIGURE fill_rsp_cycles`` and ``FIGURE mbist_cycles``, which the goals read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Sustained read hits spread over all slices, one request a cycle, and
       ``host_rsp_ready`` high. Of 4,000 reads after the metadata warm-up,
       responses 500 to 3,500 form the window, and ``hit_gbps`` is 64 bytes
       times its 3,000 responses over its cycles, at 1.2 GHz. Gives the
       activity for power. Takes snapshots while counting.
   * - ``test=latency``
     - One uncontended read hit and one fill. Measures ``hit_cmd_cycles``
       and ``fill_rsp_cycles``. Then read hits to one page of one slice in
       every cycle, each answered within 400 cycles, and full-line writes
       to one page in every cycle while near credits return one every 40
       cycles, each answered within 1,500 cycles.
   * - ``test=misses``
     - Page misses with dirty writebacks overlapping fills, far responses
       reordered and acknowledgements delayed, and a burst of host writes
       held on slow fills until the line buffer is full.
   * - ``test=collisions``
     - Partial writes and reads to one line, a page miss behind a pending
       partial write to another line of the frame, requests for the old page
       and a third page while a frame fills, two misses to one frame, and
       three frames of one set.
   * - ``test=far_error``
     - Errors on critical and other sectors with held reads, partial writes
       and full writes, then a page miss on that frame, whose dirty lines
       must be written back.
   * - ``test=disabled``
     - Traffic with ``cache_enable`` 0, out-of-range addresses, enable and
       disable during traffic, and the enable sequence after a core reset.
   * - ``test=mbist``
     - Runs started from the pin and from APB during traffic, all macros
       passing, data unchanged across the run. Measures ``mbist_cycles``.
   * - ``test=mbist_fail``
     - A fault in one macro model at a time, found in the right result bit
       and on ``mbist_fail``.
   * - ``test=reset_core``
     - ``rst_n`` alone at its minimum length, during traffic, in the middle
       of far packets, in each cycle of the enable and snapshot crossings, and
       a request in the first cycle after it.
   * - ``test=reset_apb``
     - ``presetn`` alone at its minimum length, during traffic, a snapshot
       and an APB transfer, and an access in the first cycle after it.
   * - ``test=reset_both``
     - Both resets at their minimum lengths, in either order and overlapping,
       from a random start state.
   * - ``test=random``
     - Random traffic over few frames and sets, with random far order,
       credits and backpressure.

The sign-off command checks timing in every mode, clocks, the static drop,
crossings and the rest at each level. The project's own scripts add the scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, flat timing across both levels,
and the floorplan check (``scripts/check_floorplan.py``) for utilization,
keep-outs, pin sides, macro orientation, chains and routing layers. The final
netlists of both levels are also run through MBIST together
(``scripts/mbist_sim.sh``), once with every macro passing and once with a
fault in each of the 48 macros, which must show in that macro's result bit
alone and on ``mbist_fail``.

The protocol between host, slice, near memory and far memory, and the
metadata pipeline, are model-checked before the slice control RTL. The
protocol models document describes the two models, what they leave out and
what they found. Each counterexample becomes a case of ``test=collisions`` or
``test=random``.

RTL freeze
----------

The RTL of both levels is frozen at commit 228efb7, the last change to
``rtl/``. The outline in section Die size is fixed with it. From freeze on,
an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and its run record in ``runs/`` names that reason. CI runs the
coverage check (90% of lines and branches) beside the bench and the mutants,
and the bench on each fault that ``make bench-mutants`` lists, which its test
must catch.

Changes from the architecture plan
----------------------------------

* Five rules from a second review were added: frame match in the
  pending-line table, the page-tag condition on landed bits, line-buffer
  reservations, the frame-occupied bit and the enable arming after a core
  reset (DR-16 to DR-20).
* The slice's flip-flop ceiling is 6,500, four chains of 1,625. The plan's
  figure of about 7,400 allowed each slice chain the full 2,000 less the
  top's share, which leaves no margin for the top's growth.
* ``mbist_done`` rises when the results are captured, and the metadata sweep
  follows it. The run takes about 5,160 cycles to ``mbist_done``.
* The strip carries about 1,520 wires at its centre, counting the per-slice
  controls and scan ends, rather than the plan's 1,400.
* The strip extends to the north edge (85 um), and a 5 um band under the
  slices holds the near-memory port buffers.
