Interface
=========

This page specifies what you see at the ports and registers of ``msc_top``,
and the link between the top and each ``msc_slice``. It is the contract for
the RTL, the testbench and the reference model. Field positions and constants
are also in the RTL package ``msc_pkg``, which the RTL and the testbench both
import. Where the two disagree, this page is wrong or the package is, and both
are corrected together.

Conventions
-----------

Every port except APB is sampled on the rising edge of ``clk``. A transfer on a
valid/ready port takes place at a clock edge at which valid and ready are both
high, and the cycle that ends with that edge is the cycle in which the
transfer is accepted. A vector port of the near-memory interface carries one
field per slice: field ``s`` of ``near_cmd_addr`` is bits [34s+33:34s], and
bit ``s`` of a one-bit port belongs to slice ``s``. Slices are numbered 0 to 7
from west to east.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz (833 ps). MBIST runs on it at full rate.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in ``clk``.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in ``pclk``.

What each reset does is given in section Resets below.

Host request port (north edge)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``host_req_ready``
     - out
     - 1
     - Driven from a register. It does not depend on ``host_req_valid`` in
       the same cycle.
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``host_req_addr``
     - in
     - 46
     - Byte address. Bits [5:0] are ignored, so a request names a 64-byte
       line.
   * - ``host_req_tag``
     - in
     - 8
     - Returned with the response.
   * - ``host_req_data``
     - in
     - 512
     - Write data, byte 0 in bits [7:0]. Ignored for a read.
   * - ``host_req_be``
     - in
     - 64
     - Byte enables of a write. All ones is a full-line write and any other
       value a partial write. Ignored for a read.

Every signal must be held while valid is high and ready is low. The host must
not reuse a tag until the response with that tag has been accepted.

A write with no byte enabled completes like a partial write and leaves the
data of every line unchanged. Whether it causes a page fill is free.

``host_req_ready`` falls when the request in the input register is for a slice
that has no request credit, or is a write and that slice has no write-data
credit (section Top to slice link). Requests are still accepted in order, so a
busy slice can hold up requests for the others.

Host response port (north edge)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - A response is offered. It is held with its fields until accepted.
   * - ``host_rsp_ready``
     - in
     - 1
     - The response is accepted in a cycle with valid and ready both high.
   * - ``host_rsp_tag``
     - out
     - 8
     - The request's tag.
   * - ``host_rsp_data``
     - out
     - 512
     - Read data. Zero for a write and for an error.
   * - ``host_rsp_error``
     - out
     - 1
     - The request failed and did not change memory (section Errors).

Every accepted request gets one response, reads and writes alike. Responses
may return in any order. ``host_rsp_ready`` may stay low for any time. The
block then stops accepting requests once its queues are full and loses
nothing, but an MBIST run cannot start until the responses drain.

Far-memory ports (north edge)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``far_req_valid``
     - out
     - 1
     - A beat of a request packet is offered. It is held with its beat until
       accepted.
   * - ``far_req_ready``
     - in
     - 1
     - The beat is accepted with valid and ready both high. It may be low in
       any cycle.
   * - ``far_req_data``
     - out
     - 128
     - The beat.
   * - ``far_rsp_valid``
     - in
     - 1
     - A beat of a response packet is offered.
   * - ``far_rsp_ready``
     - out
     - 1
     - High except during core reset, the metadata sweep and MBIST.
   * - ``far_rsp_data``
     - in
     - 128
     - The beat.

A packet is a header beat followed by the data beats that its opcode gives.
The opcode is the only framing, so both ends must leave reset together. Beats
of two packets never interleave on one port. Valid may fall between the beats
of a packet.

.. list-table:: Request header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 1 sector read (no data beats), 2 sector write (four data beats)
   * - [6:4]
     - Slice
   * - [11:7]
     - In-flight entry
   * - [39:12]
     - Page number (host address bits [39:12])
   * - [45:40]
     - Sector (host address bits [11:6])
   * - [127:46]
     - Zero

.. list-table:: Response header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 1 sector data (four data beats follow), 2 write
       acknowledgement (no data beats)
   * - [47:4]
     - Copied from the request's header (slice, entry, page, sector)
   * - [48]
     - Error. A sector data packet with the error bit set still carries four
       data beats, which are ignored. The error bit of a write
       acknowledgement is ignored.
   * - [127:49]
     - Ignored

Data beats carry the sector's bytes 0 to 15 in beat 0, bytes 16 to 31 in beat
1, and so on. Far memory answers every request once, sector data for a read
and an acknowledgement for a write, and may answer in any order. It must not
send a response that no outstanding request asks for. Far memory must be
reset together with ``rst_n``, so that after a core reset no packet is half
sent in either direction.

Near-memory ports (south edge)
------------------------------

Each slice has its own port, directly under it. The ports below are vectors
with one field per slice.

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 62

   * - Port
     - Dir
     - Width per slice
     - Description
   * - ``near_cmd_valid``
     - out
     - 1
     - A command is issued. It uses one command credit.
   * - ``near_cmd_write``
     - out
     - 1
     - 1 for a line write, 0 for a line read.
   * - ``near_cmd_addr``
     - out
     - 34
     - {0, frame in slice [20:0], sector [5:0], 6'b0}
   * - ``near_cmd_credit``
     - in
     - 1
     - One pulse returns one command credit.
   * - ``near_wr_valid``
     - out
     - 1
     - A write beat.
   * - ``near_wr_data``
     - out
     - 128
     - Write beat data.
   * - ``near_wr_meta``
     - out
     - 4
     - Write beat metadata.
   * - ``near_rd_valid``
     - in
     - 1
     - A read beat.
   * - ``near_rd_data``
     - in
     - 128
     - Read beat data.
   * - ``near_rd_meta``
     - in
     - 4
     - Read beat metadata.

A slice holds 8 command credits after reset and issues a command only while
it holds a credit. The subchannel controller returns a credit for each
command it has taken and never more, so the count never exceeds 8. A line is
four beats, beat 0 first. The four write beats of a write command are sent on
consecutive cycles, the first no earlier than the command's cycle, and the
beats of two writes never interleave. Read data returns in the order of the
read commands, four beats a line on consecutive cycles, with no backpressure.
Near memory must carry out commands to one address in the order in which they
were issued. The subchannel controller is reset with ``rst_n``, after which
the credit count starts again at 8.

Line metadata
-------------

Each near-memory line carries 16 metadata bits, bits [3:0] with beat 0 up to
bits [15:12] with beat 3. Every near-memory write carries the line's current
metadata.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Page tag (page number bits [27:24])
   * - [4]
     - Line valid: the line holds the page's data for this sector
   * - [5]
     - Line dirty: the line is newer than far memory
   * - [6]
     - Frame occupied: the frame belongs to the page in [3:0], even when this
       line is not valid
   * - [12:7]
     - Check: 6'h25 XOR [5:0] XOR {5'b0, [6]}
   * - [15:13]
     - Zero

A line whose check field or bits [15:13] do not match is unmarked and counts
as an empty frame. All-zero metadata is unmarked, so near memory scrubbed to
zero holds no page. A frame is empty only when its line reads unmarked or
with the occupied bit clear. A line whose far read failed is written with
valid 0, occupied 1 and its page tag, so the frame still shows its page.

Address map and interleave
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Host address bits
     - Use
   * - [45:40]
     - Must be zero. Otherwise the request completes with an error and
       touches no memory.
   * - [39:12]
     - Page number, 28 bits. Frame = page [23:0], page tag = page [27:24].
   * - [11:6]
     - Sector within the page.
   * - [5:0]
     - Ignored.

The slice of a frame is frame[2:0] XOR frame[10:8] XOR frame[18:16]. The frame
within the slice is frame[23:3], its set in the slice's metadata cache is
frame[10:3], and its metadata tag is frame[23:11].

APB registers (west edge)
-------------------------

The APB ports are ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``, all in ``pclk``. Registers are 32 bits at
word addresses, and ``apb_paddr[1:0]`` is ignored. A transfer completes with
no wait state: ``apb_pready`` is high in every cycle except while the APB
domain is in reset. No access sets ``apb_pslverr``. Other offsets read 0, and
writes to them and to read-only registers are ignored. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534301
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``cache_enable``, [1] ``mbist_run``. Reset to 0 by ``presetn``.
   * - 0x008
     - ``STATUS``
     - RO
     - Bits below.
   * - 0x00C
     - ``SNAPSHOT``
     - RW
     - [0] snapshot request. Reset to 0 by ``presetn``.
   * - 0x010
     - ``MBIST_RESULT0``
     - RO
     - Fail bits of macros 0 to 31
   * - 0x014
     - ``MBIST_RESULT1``
     - RO
     - [15:0] fail bits of macros 32 to 47
   * - 0x100 + 8s
     - ``HIT_COUNT``\ s
     - RO
     - Slice s hits, as copied by the current snapshot
   * - 0x104 + 8s
     - ``MISS_COUNT``\ s
     - RO
     - Slice s misses, as copied by the current snapshot

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Meaning
   * - [0]
     - core enabled
     - The core's copy of ``cache_enable``.
   * - [1]
     - core ready
     - The core is out of reset, the metadata sweep is done and no MBIST run
       is pending, so requests are accepted.
   * - [2]
     - MBIST busy
     - A run is draining traffic or testing.
   * - [3]
     - MBIST done
     - Same as the ``mbist_done`` pin.
   * - [4]
     - MBIST fail
     - Same as the ``mbist_fail`` pin.
   * - [5]
     - snapshot ready
     - The counters have been copied and ``HIT_COUNT`` and ``MISS_COUNT``
       hold still.

Bits [4:0] are core state brought into ``pclk`` through synchronizers, so they
follow the core within 3 ``pclk`` cycles.

Macro number 6s + k is macro k of slice s: 0 tag way 0, 1 tag way 1, 2 sector
way 0, 3 sector way 1, 4 line buffer 0, 5 line buffer 1. A result bit is 1
when that macro failed. ``MBIST_RESULT0`` and ``MBIST_RESULT1`` read 0 while
STATUS[3] is 0.

Enable
~~~~~~

The core takes ``cache_enable`` through a synchronizer into its own copy,
which STATUS[0] shows. ``rst_n`` clears the core's copy, and the copy is set
again only after the core, out of reset, has seen ``cache_enable`` at 0 and
then at 1. After a core reset you must therefore write 0 and then, once near
memory has been scrubbed, 1. The core's copy follows ``CONTROL`` from the
sixth ``clk`` edge after the ``pclk`` edge that completes the write. Section
Where requests meet gives what happens to requests around a change.

MBIST start
~~~~~~~~~~~

A run starts on a rising edge of ``mbist_run`` or of the ``mbist_start`` pin,
as seen by the core after its synchronizer. A level that is already high when
the core leaves reset is not an edge, so to start again you write 0 and then
1. An edge seen during a run, during the drain before it or while the core is
in reset is ignored. An edge seen during the sweep after a core reset starts a
run once the sweep is done.

Counter snapshot
~~~~~~~~~~~~~~~~

Each slice has a hit counter and a miss counter of 32 bits, counted in
``clk``. They are cleared by ``rst_n``, are not cleared by a snapshot, and wrap
at 2^32. Each request answered by a slice counts once. It is a miss when it
opens an in-flight entry that fills from far memory or meets such an entry of
its own page, or when the slice answers it with an error. Otherwise it is a
hit. Requests that the top answers with an error count in neither.

To read the counters, write 1 to SNAPSHOT[0] and wait for STATUS[5]. The core
copies all 16 counters on one ``clk`` edge, and they then hold still until
you write 0 to SNAPSHOT[0]. While STATUS[5] is 0 the count registers read 0.
A new snapshot needs a write of 0 and then 1, and a request written while the
previous acknowledgement is still falling waits for it.

Errors
------

A request completes with ``host_rsp_error`` and touches no memory when its
address bits [45:40] are not zero or when the core's copy of ``cache_enable``
is 0 in the cycle in which it is accepted. It also does so when its lookup in
a slice, first or repeated, would need a new in-flight entry (a probe, a
sector miss or a page miss) while that slice sees ``cfg_enable`` at 0.

A read or a partial write that needs a sector whose far read returned an
error completes with ``host_rsp_error``, both when it was held on that sector
and when it meets the sector while the entry that read it is still open. A
full-line write never fails that way: it proceeds and makes the line valid.
Once the entry has retired, the sector is invalid and the next request for it
reads far memory again. The testbench cannot see the retirement, so for a
request to such a sector accepted after the error it accepts either an error
response or data read from a new far read of that sector.

A write with an error response changes nothing.

Ordering
--------

Requests to one line take effect in the order in which they were accepted on
``host_req``, whatever the order of their responses. A read returns the data
of every write to its line accepted before it, and of none accepted after it.
Requests to different lines may complete in any order.

A full-line write is answered once it has been ordered against every later
request, that is, once its near-memory write is issued or it waits in an
in-flight entry that will issue it. A partial write or a read held on a
sector being filled is answered only after that sector has landed, because
the far read may still fail.

Where requests meet
-------------------

The table gives the outcome wherever requests can meet on one address or
resource. Where it says the order is free, the testbench accepts any order
and checks only the data.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Meeting
     - Outcome
   * - Two requests to one line
     - Effect in acceptance order (section Ordering). Partial writes merge in
       that order. Response order is free.
   * - Request to a frame with an open in-flight entry, same page tag as the
       entry's new page
     - If its sector has landed, it proceeds as a hit. Otherwise, and while
       the entry is still probing, it is held until the sector lands or the
       probe is decided.
   * - Request to a frame with an open entry, other page tag
     - Held until the entry retires, then looked up again. It normally becomes
       a page miss of its own. Its data is correct and its order against
       other lines is free.
   * - Request that would open an entry (probe or page miss) for a frame
       while an earlier request to that frame still has a near command to
       issue
     - Waits until those commands are issued. A page miss never evicts a line
       whose write or merge is still pending, and the writeback carries that
       write's data.
   * - Two misses to one frame
     - One entry is opened. The second request waits on it and never starts a
       second fill.
   * - Page miss with dirty lines
     - Every dirty line of the old page is written back once, with its latest
       data, before the frame holds the new page. Clean lines are not written
       back. The first far read of the fill is the critical sector. The order
       of the other 63 is free.
   * - Writeback of page P, then a later request to P
     - No far read of page P is sent while a writeback of P is not yet
       acknowledged.
   * - Three or more frames of one set in one slice
     - A way held by an open entry is never chosen as the victim. A request
       whose set has both ways held waits until one entry retires. Data is
       correct and the order is free.
   * - Line-buffer lines (32 per slice)
     - Host writes never take the last line that far fills could use nor the
       last one that writeback data could use. While the lines host writes
       may use are full, the slice withholds its write-data credit and
       ``host_req_ready`` falls for the next write to it. Fills and
       writebacks always progress, so every held write completes.
   * - Request and write-data credits
     - A request waits in the top's input register until its slice has a
       request credit and, for a write, the write-data credit. Acceptance
       order is kept.
   * - Near command credits
     - A slice issues no command without a credit. Fewer credits slow it and
       lose nothing.
   * - Response network
     - Round-robin over the eight slices and the top's own error responses,
       with no dead cycle. A response ready at a slice waits at most eight
       other responses while ``host_rsp_ready`` is high. Order between slices
       is free.
   * - Far request port
     - Round-robin over the slices at packet boundaries. Packet order between
       slices is free, and a slice's packets leave in its own order.
   * - Far responses out of order
     - Any order gives the same data. ``far_rsp_ready`` stays high, because
       each outstanding sector read holds a reserved line-buffer line.
   * - Far read error
     - Section Errors. The line is written invalid and occupied, the entry
       retires and dirty lines of the frame are kept.
   * - ``cache_enable`` falls
     - Requests accepted at the sixth ``clk`` edge after the ``pclk`` edge
       that completed the write of 0, or later, get an error. Earlier ones are
       served, or get an error if they need a new in-flight entry while their
       slice sees ``cfg_enable`` at 0. Open entries run to completion.
   * - ``cache_enable`` rises (core armed)
     - Requests accepted at the sixth ``clk`` edge after the ``pclk`` edge
       that completed the write, or later, are served. Earlier ones get an
       error or are served.
   * - MBIST start during traffic
     - ``host_req_ready`` falls at the start edge. Every accepted request
       completes with correct data, every queue, entry, near command and far
       packet drains, and only then does the test begin. After the run and
       the sweep, requests are accepted again and reads return the same data
       as before the run.
   * - APB access during ``presetn``
     - ``apb_pready`` is low, so no transfer completes. The APB requester is
       reset with ``presetn``, so normally no transfer spans the reset. If one
       does, it completes at most 2 ``pclk`` cycles after ``presetn`` rises: a
       write takes effect and a read returns 0.
   * - APB access during ``rst_n`` alone
     - Completes normally. Writes to ``CONTROL`` take effect in the APB
       domain, and the core sees them once it leaves reset. STATUS[4:0] read
       0 within 3 ``pclk`` cycles.
   * - Snapshot during counting
     - The 16 counters are copied on one ``clk`` edge, so they form one
       consistent cut. An event is counted in the cut or after it, never lost
       or counted twice. With no request outstanding, the sum of all hits and
       misses equals the number of responses that came from slices.
   * - Snapshot across a reset
     - ``presetn`` clears SNAPSHOT and STATUS[5]. ``rst_n`` while SNAPSHOT[0]
       is 1 clears STATUS[5]. The core copies again after it leaves reset, so
       STATUS[5] rises again with counts taken after the reset.
   * - Reset during a transfer between clocks
     - A write of ``CONTROL`` caught by ``presetn`` either reaches the core or
       does not, and each request is served or answered with an error as a
       whole. A start of MBIST caught that way either starts a run or does
       not, and a run once started completes.

Latency without contention
--------------------------

Both figures count the cycle in which the first transfer is accepted as cycle
0 and end in the first cycle in which the output's valid is high.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Design (cycles)
     - Limit (cycles)
   * - Host read accepted, metadata hit, to ``near_cmd_valid``
     - 7
     - 8
   * - Far header of the critical sector accepted to ``host_rsp_valid``
     - 9
     - 10

Each slice returns at least one 64-byte read hit every 8 cycles, so with all
eight slices busy the host response port delivers one response a cycle,
76.8 GB/s.

Resets
------

``rst_n`` resets the whole core domain, together with the subchannel
controllers and the far-memory peer. ``presetn`` resets the APB domain only.
Either domain can be reset while the other runs, and neither reset disturbs
the other domain's logic beyond what the table gives.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain (``clk``)
     - APB domain (``pclk``)
   * - ``rst_n`` alone
     - Every request not yet answered is lost. Queues, in-flight entries,
       credits, counters and MBIST state are cleared, and the core's copy of
       ``cache_enable`` is 0 and disarmed. After release every slice sweeps
       its metadata cache, both ways of every set, in 256 cycles. Near-memory contents are discarded, so near
       memory must be scrubbed before the cache is enabled again.
     - Runs on. ``CONTROL`` and ``SNAPSHOT`` keep their values. STATUS[4:0]
       read 0 and STATUS[5] falls.
   * - ``presetn`` alone
     - Runs on. The core sees ``cache_enable`` fall, so new requests get an
       error and open entries finish. The core is armed, so writing 1 enables
       it again without a scrub.
     - ``CONTROL``, ``SNAPSHOT`` and ``apb_prdata`` return to 0, and STATUS[5]
       to 0. ``apb_pready`` is low.
   * - Both
     - As ``rst_n`` alone. Because ``CONTROL`` is 0 when the core leaves
       reset, the core is armed at once.
     - As ``presetn`` alone.

No port accepts a transfer while the logic behind it is in reset.
``host_req_ready`` and ``far_rsp_ready`` are low at every ``clk`` edge at
which ``rst_n`` is low, and stay low until every slice has finished its sweep.
They rise within 300 ``clk`` cycles after ``rst_n`` rises. ``host_rsp_valid``
and ``far_req_valid`` are low at every ``clk`` edge after the third that
follows the fall of ``rst_n``, and ``near_cmd_valid`` and ``near_wr_valid`` at
every edge after the sixth. Between those edges the peers, which are in
reset too, ignore them. Near-memory inputs are ignored while a slice is in
reset. ``apb_pready`` is low at every ``pclk`` edge at which ``presetn`` is
low, and rises at most 2 ``pclk`` cycles after ``presetn`` rises.

A request offered in the first cycle after ``rst_n`` rises is accepted once
the sweep is done, and gets an error, because the core is not yet enabled. An
APB access whose setup phase is sampled at the second ``pclk`` edge after
``presetn`` rises, or later, completes normally after at most 2 wait cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - Two synchronizer stages and the reset pipeline to the slices' logic
       take up to 6 cycles, so every register of both levels is in reset at
       once with margin. The subchannel controllers and the far-memory peer
       must complete their own reset within the same 16 cycles.
   * - ``presetn``
     - 4 ``pclk`` cycles, ``pclk`` running
     - Two synchronizer stages and one APB transfer.

Test ports (west edge)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers so that scan controls the resets.
       Must be 0 in functional operation and during MBIST.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate. Must be
       0 in functional operation.
   * - ``scan_in``
     - in
     - 32
     - Chain inputs. Chain c runs through slice c/4.
   * - ``scan_out``
     - out
     - 32
     - Chain outputs.
   * - ``mbist_start``
     - in
     - 1
     - Asynchronous. A rising edge starts an MBIST run. It must stay low, and
       then high, for at least 3 ``clk`` cycles.
   * - ``mbist_done``
     - out
     - 1
     - High from the end of a run until the test of the next run begins,
       after its drain. Cleared by ``rst_n``.
   * - ``mbist_fail``
     - out
     - 1
     - With ``mbist_done``, high when any macro failed. Low while
       ``mbist_done`` is low.

Top to slice link
-----------------

Every signal between the top and a slice is registered in the sender and in
the receiver, so no path crosses the strip combinationally. A signal therefore
reaches the other side two edges after its sender's register is loaded. The
host response is read differently. The top's take decision uses the slice's
``host_rsp_valid`` in the cycle in which it arrives, and the response passes a
relay register in the middle of each half of the strip and reaches the top's
output register at the end of the cycle after the take.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Slice port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - A request for this slice.
   * - ``host_req_write``
     - in
     - 1
     - As at the top.
   * - ``host_req_tag``
     - in
     - 8
     - As at the top.
   * - ``host_req_addr``
     - in
     - 31
     - {page tag [3:0], frame in slice [20:0], sector [5:0]}
   * - ``host_req_be``
     - in
     - 64
     - Shared by the four slices of each half of the strip.
   * - ``host_req_data``
     - in
     - 512
     - Shared by the four slices of each half of the strip.
   * - ``host_req_credit``
     - out
     - 1
     - Returns one request slot. The top holds 8 for each slice after reset.
   * - ``host_req_wdata_credit``
     - out
     - 1
     - Returns the write-data staging register. The top holds 1 for each
       slice after reset, and a write needs both credits. The slice withholds
       it while the line-buffer lines that host writes may use are full.
   * - ``host_rsp_valid``
     - out
     - 1
     - A response.
   * - ``host_rsp_tag``
     - out
     - 8
     - As at the top.
   * - ``host_rsp_error``
     - out
     - 1
     - As at the top.
   * - ``host_rsp_data``
     - out
     - 512
     - As at the top.
   * - ``host_rsp_ack``
     - in
     - 1
     - One pulse: the top has taken the response held in the slice's response
       port register. The top reads that register in the cycle of the take
       (slices 0, 1, 6 and 7) or in the cycle after it (slices 2 to 5), so the
       register must hold the response until its port register holds the pulse.
       The top ignores the slice's ``host_rsp_valid`` for the two cycles after
       it took a response, until the pulse has reached the slice and the
       register has been reloaded or cleared.
   * - ``far_req_pending``
     - out
     - 1
     - The slice has a whole packet to send.
   * - ``far_req_grant``
     - in
     - 1
     - One pulse lets the slice send one packet. The top grants only when it
       can take all five beats of a packet, and ignores ``far_req_pending``
       from a grant until the granted header arrives.
   * - ``far_req_valid``
     - out
     - 1
     - A beat of the granted packet. The beats follow each other with no gap,
       and ``far_req_pending`` falls in the header's cycle.
   * - ``far_req_data``
     - out
     - 128
     - The beat.
   * - ``far_rsp_valid``
     - in
     - 1
     - A response beat for this slice, never stalled.
   * - ``far_rsp_data``
     - in
     - 128
     - The beat.
   * - ``near_*``
     - in/out
     -
     - The slice's near-memory port, passed through the top.
   * - ``cfg_slice_id``
     - in
     - 3
     - Constant, the slice's number.
   * - ``cfg_enable``
     - in
     - 1
     - The core's copy of ``cache_enable``. Requests are checked at the top.
       The slice uses it only to open no new in-flight entry while it is 0.
   * - ``cfg_ready``
     - out
     - 1
     - The metadata sweep is done.
   * - ``cfg_idle``
     - out
     - 1
     - No request, in-flight entry, near command or far packet is
       outstanding.
   * - ``cfg_hit``
     - out
     - 1
     - Pulse: one request counted as a hit.
   * - ``cfg_miss``
     - out
     - 1
     - Pulse: one request counted as a miss.
   * - ``mbist_enable``
     - in
     - 1
     - Macro inputs come from MBIST.
   * - ``mbist_clear``
     - in
     - 1
     - Clears the sticky fail bits.
   * - ``mbist_write``
     - in
     - 1
     - Write the addressed word of every macro.
   * - ``mbist_read``
     - in
     - 1
     - Read the addressed word of every macro and compare it.
   * - ``mbist_addr``
     - in
     - 8
     - 128-deep macros take part only for addresses below 128.
   * - ``mbist_value``
     - in
     - 1
     - Data bit before the background.
   * - ``mbist_background``
     - in
     - 1
     - 0 solid, 1 checkerboard (bit i of the word at address a is inverted
       when i[0] XOR a[0] is 1).
   * - ``mbist_fail``
     - out
     - 6
     - Sticky fail bit of each macro, numbered as in section APB registers.
       Cleared by ``rst_n``.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in/out
     - 4
     - Chain ends, stitched after synthesis.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the top's registered, synchronous copy of the core reset.
