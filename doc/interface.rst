Rockface-MSC interface
======================

This page specifies what is seen at the ports and registers of ``msc_top``,
and the link between the top and each ``msc_slice``. Field positions and
constants are also in ``rtl/msc_pkg.sv``, which the RTL and the testbench both
import.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz (833 ps). Every port except APB is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer in ``clk``.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer in ``pclk``.

Host request port (north edge)
------------------------------

.. list-table::
   :header-rows: 1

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
     - Registered. The request is accepted in a cycle with valid and ready both high.
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``host_req_addr``
     - in
     - 46
     - Byte address. Bits [5:0] are ignored; a request names a 64-byte line.
   * - ``host_req_tag``
     - in
     - 8
     - Returned with the response.
   * - ``host_req_data``
     - in
     - 512
     - Write data, byte 0 in bits [7:0].
   * - ``host_req_be``
     - in
     - 64
     - Byte enables of a write. All ones is a full-line write; any other value is a partial write. A write with no byte enabled still completes and changes nothing.

Every signal must be held while valid is high and ready is low. The host must
not reuse a tag until the response with that tag has been accepted.

Host response port (north edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - A response is offered. Held with its fields until accepted.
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
     - The request failed and did not change memory (see Errors).

Every accepted request gets exactly one response, reads and writes alike.
Responses may return in any order.

Far-memory ports (north edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``far_req_valid``
     - out
     - 1
     - A beat of a request packet is offered.
   * - ``far_req_ready``
     - in
     - 1
     - The beat is accepted with valid and ready both high.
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
Beats of two packets never interleave on one port. Valid may fall between the
beats of a packet.

.. list-table:: Request header beat
   :header-rows: 1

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

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 1 sector data (four data beats follow), 2 write acknowledgement (no data beats)
   * - [47:4]
     - Copied from the request's header (slice, entry, page, sector)
   * - [48]
     - Error. A sector data packet with the error bit set still carries four data beats, which are ignored.
   * - [127:49]
     - Ignored

Data beats carry the sector's bytes 0 to 15 in beat 0, and so on. Far memory
answers every request exactly once and may answer in any order. Far memory
must be reset together with ``rst_n``: after a core reset no packet is half
sent in either direction.

Near-memory ports (south edge)
------------------------------

Each slice ``s`` (0 to 7, west to east) has its own port. The top-level ports
are vectors: bit ``s`` (or field ``s`` of a multi-bit signal) belongs to slice
``s``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per slice
     - Description
   * - ``near_cmd_valid``
     - out
     - 1
     - A command is issued. Uses one command credit.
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

A slice holds 8 command credits after reset. A line is four beats, beat 0
first. The four write beats of a write command are sent on consecutive cycles
after the command, the first no earlier than the command's cycle, and the
beats of two writes never interleave. Read data returns in command order,
four beats a line on consecutive cycles, with no backpressure. Near memory
must carry out commands to one address in the order they were issued. The
subchannel controller is reset with ``rst_n``, after which the credit count
starts again at 8.

Line metadata
-------------

Each near-memory line carries 16 metadata bits, bits [3:0] with beat 0 up to
bits [15:12] with beat 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Page tag (page number bits [27:24])
   * - [4]
     - Line valid: the line holds the page's data for this sector
   * - [5]
     - Line dirty: newer than far memory
   * - [6]
     - Frame occupied: the frame belongs to the page in [3:0], even when this line is not valid
   * - [12:7]
     - Check: 6'h25 XOR [5:0] XOR {5'b0, [6]}
   * - [15:13]
     - Zero

A line whose check field or bits [15:13] do not match is unmarked and counts
as an empty frame. All-zero metadata is unmarked, so near memory scrubbed to
zero holds no page.

Address map and interleave
--------------------------

.. list-table::
   :header-rows: 1

   * - Host address bits
     - Use
   * - [45:40]
     - Must be zero. Otherwise the request completes with an error and touches no memory.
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

APB ports: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
all in ``pclk``. Registers are 32 bits at word addresses.

.. list-table::
   :header-rows: 1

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
     - [0] ``cache_enable``, [1] ``mbist_run``. Reset 0 by ``presetn``.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] core enabled (the core's copy of cache_enable), [1] core ready (sweep done, accepting traffic), [2] MBIST busy, [3] MBIST done, [4] MBIST fail, [5] snapshot ready
   * - 0x00C
     - ``SNAPSHOT``
     - RW
     - [0] snapshot request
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
     - Slice s hits, from the last snapshot
   * - 0x104 + 8s
     - ``MISS_COUNT``\ s
     - RO
     - Slice s misses, from the last snapshot

Macro number 6s + k is macro k of slice s: 0 tag way 0, 1 tag way 1, 2 sector
way 0, 3 sector way 1, 4 line buffer 0, 5 line buffer 1. Other offsets read 0.
No access sets ``apb_pslverr``.

The core takes ``cache_enable`` through a synchronizer. After ``rst_n`` the
core's copy stays 0 until the core has seen ``cache_enable`` at 0, so after a
core reset software must write 0 and then, once near memory has been scrubbed,
1. An MBIST run starts on a rising edge of ``mbist_run`` (or of the
``mbist_start`` pin) seen by the core.

Errors
------

A request completes with ``host_rsp_error`` and touches no memory when its
address bits [45:40] are not zero or when the core's copy of ``cache_enable``
is 0. A read, or a partial write, that waits for a sector whose far read
returned an error completes with ``host_rsp_error``. A full-line write never
fails that way.

Ordering
--------

Requests to one line take effect in the order in which they were accepted on
``host_req``, whatever the order of their responses. A read returns the data of
every write to its line accepted before it, and of none accepted after it. A
write with an error response changes nothing. Requests to different lines may
complete in any order. The response to a write is sent once the write has been
ordered against every later request (its near-memory write is issued, or it
waits in an in-flight entry that will issue it).

Latency without contention
--------------------------

Both figures count the cycle in which the first transfer is accepted as cycle 0
and end in the first cycle in which the output's valid is high.

.. list-table::
   :header-rows: 1

   * - Path
     - Design
     - Limit
   * - Host read accepted, metadata hit, to ``near_cmd_valid``
     - 6
     - 8
   * - Far header of the critical sector accepted to ``host_rsp_valid``
     - 8
     - 10

Resets
------

``rst_n`` resets the whole core domain, with the subchannel controllers and the
far-memory peer. While it is low, and until every slice has swept its metadata
cache (256 cycles after the reset reaches the slices), ``host_req_ready`` and
``far_rsp_ready`` are low. Every request not yet answered is lost, every credit
starts again, and the core's copy of ``cache_enable`` is 0. ``presetn`` resets
the APB registers only, so ``CONTROL`` returns to 0 and the core sees
``cache_enable`` fall through its synchronizer. Neither reset disturbs the
other domain's logic beyond that. ``apb_pready`` is low while the APB domain is
in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Two synchronizer stages, the reset pipeline to the slices and the far-memory peer's own reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Two synchronizer stages and one APB transfer

Test ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Bypasses reset synchronizers so that scan controls the resets.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 32
     - Chain inputs.
   * - ``scan_out``
     - out
     - 32
     - Chain outputs.
   * - ``mbist_start``
     - in
     - 1
     - Asynchronous. A rising edge starts an MBIST run.
   * - ``mbist_done``
     - out
     - 1
     - High from the end of a run until the next run starts.
   * - ``mbist_fail``
     - out
     - 1
     - With ``mbist_done``, high when any macro failed.

Top to slice link
-----------------

Every signal between the top and a slice is registered in the sender and in
the receiver, so no path crosses the strip combinationally.

.. list-table::
   :header-rows: 1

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
     -
   * - ``host_req_tag``
     - in
     - 8
     -
   * - ``host_req_addr``
     - in
     - 31
     - {page tag [3:0], frame in slice [20:0], sector [5:0]}
   * - ``host_req_be``
     - in
     - 64
     - Shared by all slices.
   * - ``host_req_data``
     - in
     - 512
     - Shared by all slices.
   * - ``host_req_credit``
     - out
     - 1
     - Returns one request slot. The top holds 8 for each slice after reset.
   * - ``host_req_wdata_credit``
     - out
     - 1
     - Returns the write-data staging register. The top holds 1 for each slice after reset; a write needs both credits.
   * - ``host_rsp_valid``
     - out
     - 1
     - A response.
   * - ``host_rsp_tag``
     - out
     - 8
     -
   * - ``host_rsp_error``
     - out
     - 1
     -
   * - ``host_rsp_data``
     - out
     - 512
     -
   * - ``host_rsp_ack``
     - in
     - 1
     - One pulse: the top has taken the response held in the slice's response port register. The top reads that register across the strip straight into its output register, and ignores the slice's ``host_rsp_valid`` for the two cycles after it took a response, until the pulse has reached the slice and the register has been reloaded or cleared.
   * - ``far_req_pending``
     - out
     - 1
     - The slice has a whole packet to send.
   * - ``far_req_grant``
     - in
     - 1
     - One pulse lets the slice send one packet.
   * - ``far_req_valid``
     - out
     - 1
     - A beat of the granted packet. The beats follow each other with no gap, and ``far_req_pending`` falls in the header's cycle.
   * - ``far_req_data``
     - out
     - 128
     -
   * - ``far_rsp_valid``
     - in
     - 1
     - A response beat for this slice, never stalled.
   * - ``far_rsp_data``
     - in
     - 128
     -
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
     - The core's copy of cache_enable. Requests are checked at the top; the slice uses it only to start no new fill while it is 0.
   * - ``cfg_ready``
     - out
     - 1
     - The metadata sweep is done.
   * - ``cfg_idle``
     - out
     - 1
     - No request, in-flight entry, near command or far packet is outstanding.
   * - ``cfg_hit``
     - out
     - 1
     - Pulse: one request completed without far memory.
   * - ``cfg_miss``
     - out
     - 1
     - Pulse: one request needed far memory.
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
     -
   * - ``mbist_read``
     - in
     - 1
     -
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
     - 0 solid, 1 checkerboard (bit i of the word at address a is inverted when i[0] XOR a[0] is 1).
   * - ``mbist_fail``
     - out
     - 6
     - Sticky fail bit of each macro.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in/out
     - 4
     - Chain ends, stitched after synthesis.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the top's registered, synchronous copy of the core reset.
