Slice microarchitecture
=======================

``msc_slice`` serves one near-memory subchannel. A request from the top
enters a request slot, looks up the on-chip metadata cache in a four-stage
pipeline, and then reads or writes near memory directly, or waits in an
in-flight page table while the page is filled from far memory. All data
passes through one line buffer. The ports, packets and line metadata are
specified in Rockface-MSC interface, sections Top to slice link and Line
metadata.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``msc_slice``
     - Reset, configuration and MBIST pin registers, status registers, wiring.
   * - ``msc_request_queue``
     - Request port register, 8 request slots with an age matrix, the
       write-data staging register (512 data and 64 byte-enable bits), the
       order search, credit returns.
   * - ``msc_meta_pipeline``
     - Tag and sector memories of both ways, stage registers, LRU (one bit
       per set), metadata sweep, lookup decision, late updates.
   * - ``msc_inflight_table``
     - ``INFLIGHT_ENTRIES`` entries, two evictors, far read and writeback
       candidates, retirement.
   * - ``msc_line_buffer``
     - Two ``msc_line_ram`` macros (32 lines of four 128-bit beats), the
       8-beat staging FIFO and its room reservations, write and read port
       arbiters.
   * - ``msc_near_builder``
     - Near command port, 8 command credits, read tracking, read-data
       steering, write beats with metadata.
   * - ``msc_far_builder``
     - Far packet builder, fill and writeback lines, response parser,
       critical sector bypass.
   * - ``msc_response_port``
     - Response port register, loads from the line buffer or from far memory,
       ``cfg_hit`` and ``cfg_miss``.

The wrappers in ``rtl/mem/`` hold the macros, their test multiplexers and
MBIST collars. The slice registers the MBIST inputs at its pins and passes
them to all six wrappers. The ``mbist_fail`` outputs come straight from the
collars' sticky flip-flops, which the registered clear holds at 0 through
``rst_n``, so they read 0 from the third ``clk`` edge of a reset. The slice uses no clock gates, so ``test_mode``
and ``scan_en`` are not used, and ``scan_out`` is tied to zero until the
chains are stitched.

Pipeline
--------

Cycles count from the cycle in which the top accepts the request (cycle 0).
The slice's input port register holds the request in cycle 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 2
     - 0
     - Choose one operation: a late update, a metadata correction, a repeated
       lookup (the oldest waiting request) or the new request, in that order.
       A new request that is not taken waits in its slot. Drive the set address
       of both ways to the macros. Write the new request into a free slot.
   * - 3
     - 1
     - The macros return both ways. Compare each way's metadata tag and
       register the hit; nothing else lies on that path. In parallel,
       register each way's check result, page-tag match, occupied, complete
       and the requested sector's valid and dirty bits. Search the in-flight
       table by frame and by set, and the request slots for older requests
       to the same line or frame.
   * - 4
     - 2
     - Take a metadata write that stage 3 makes in this cycle, then decide
       (see Decision). Register the outcome, the near read command, the
       metadata write and a new in-flight entry.
   * - 5
     - 3
     - Write the metadata macros, load the near command port register,
       apply the outcome to the slot, open the in-flight entry, update LRU
       and reserve FIFO room.
   * - 6
     -
     - ``near_cmd_valid`` is high.

Each stage holds one operation and the pipeline never stalls. The macros
are single-ported, so a metadata write in stage 3 keeps stage 0 from
issuing in that cycle. A lookup that lacks a resource (credits, FIFO room,
a free entry, a free evictor, a way) repeats after 8 cycles.

Two bypasses cover writes that a later lookup's macro read missed. A write
in stage 3 while the lookup is in stage 1 replaces the captured words. A
write in stage 3 while the lookup is in stage 2 is selected in stage 2. An
entry opened in stage 3 is matched by frame and by set in stages 1 and 2,
because the table holds it only from cycle 6.

Events of the in-flight table (a sector landed, a probe decided, an entry
retired) that happen between the search in stage 1 and the end of stage 3
turn a hold on that entry into an immediate repeat, so no held request
misses its wake-up.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An older request to the same line still has a near command to issue
     - Hold on that request.
   * - Open in-flight entry on the frame, probing or with another page tag
     - Hold until the entry is decided or retires, then repeat.
   * - Open entry, same page tag, sector not landed
     - Hold until the sector lands.
   * - Open entry, same page tag, sector landed
     - Proceed as a hit.
   * - Metadata hit, same page, sector valid
     - Hit: near read, merge read or near write.
   * - Metadata hit, same page, sector invalid, full-line write
     - Near write without a fill.
   * - Metadata hit, same page, sector invalid, entry complete
     - Open a single-sector fill.
   * - Metadata hit, same page, sector unknown (entry not complete), read
     - Near read, as for a hit. The line's metadata decides when the data
       return.
   * - Metadata hit, same page, sector unknown, partial write or repeated
       read
     - Open a probe on the hit way.
   * - Metadata hit, other page or frame not occupied
     - Open a page fill, with an evictor when dirty or unknown sectors exist.
   * - Metadata miss
     - Take an invalid way, else the LRU way, never one that an entry holds;
       open a probe.

A hit read issues a near read whose data fill the slot's own line. A
partial write issues a merge read whose data merge into the staging
register. A read of an unknown sector is served in the same way when its
line turns out valid and of the requested page. Otherwise the read repeats
its lookup with a flag that makes it open the probe. Until its data have
been checked, such a read counts as pending, so later requests to the line
or to the frame wait behind it. A full-line write waits for its data to reach the slot's line
and for the write engine. A write sets the sector's valid and dirty bits
in the same pass through the pipeline.

Opening an entry also waits until no earlier request to the frame has a
near command to issue, and until no request to the frame, of any age, is
in the pipeline or holds a write that passed its lookup and has not issued.
The second rule closes a hazard found in random testing. An older request
that repeats its lookup can follow a younger write that already passed
its lookup. Without the rule, its eviction reads the line before that
write reaches near memory.

Probes and fills
----------------

A probe reads the requested line and decides from its metadata.

.. list-table::
   :header-rows: 1

   * - Line metadata
     - Result
   * - Marked, occupied, same page tag, valid
     - Hit. The entry retires at once and writes the sector's valid and
       dirty bits. Held requests repeat their lookup.
   * - Marked, occupied, same page tag, not valid
     - Single-sector fill.
   * - Marked, occupied, other page tag
     - Page fill after an evictor is free. Every sector is a writeback
       candidate.
   * - Unmarked or not occupied
     - Page fill without writeback.

A page fill reads sectors from far memory in order, starting at the
critical sector. Open fills take the far reads in turn: a fill keeps the
turn from its critical sector to its last read, and the turn then passes to
the next entry with reads left, so no fill waits longer than the other
fills' remaining reads. Each far read holds a fill line. When all four beats are
in the line, the write engine writes it to near memory with metadata
{new page tag, valid unless the response had the error bit, not dirty,
occupied}. A sector counts as landed when that near write is issued. The
near write of sector s waits until the evictor has issued the writeback
read of s. Near memory keeps commands to one address in order, so the
writeback read sees the old line.

An evictor holds a 64-bit vector of sectors to read back, taken from the
dirty bits (or the dirty and not-valid bits when the entry was not
complete). It issues one writeback read at a time, lowest sector first,
into a writeback line. The evictor that has the writeback turn keeps it
until its vector is empty, and ready writeback packets leave in turn. The data arrive through the FIFO; a line that is
marked, valid, dirty and of the old page becomes a far write packet, any
other line is dropped. The entry counts writeback reads issued, minus
drops and acknowledgements, and retires when every sector has landed,
its evictor is free and that count is zero.

Entries waiting for an evictor are attached, and entries ready to retire
are taken, in turn from the entry after the last one served. At retirement
the entry sends one late update through the pipeline. The
update compares the frame in both ways and is dropped when neither way
holds it.

.. list-table::
   :header-rows: 1

   * - Entry
     - Metadata written at retirement
   * - Probe hit
     - Page tag, occupied, sector valid, sector dirty from the line.
   * - Single-sector fill
     - Page tag, occupied, sector valid; on error, complete cleared instead.
   * - Page fill
     - Page tag, occupied, every sector valid and complete set.
   * - Page fill after a far error
     - Page tag, occupied, complete cleared. The sector-valid bits are left
       as they are, because a write served by the landed bits may have set
       its bit since the sector landed.
   * - Page fill after a kept probe found another page
     - Page tag, occupied, no sector valid and complete cleared, because the
       row described a page that near memory did not hold.

Dirty bits are kept in every case. A landing update never clears a
sector-valid bit except in the last case.

Line buffer
-----------

.. list-table::
   :header-rows: 1

   * - Lines
     - Use
   * - 0 to 7
     - One per request slot: a write's data and merge result, a read's data.
   * - 8 to 27
     - Fill lines, one per outstanding far sector read.
   * - 28 to 31
     - Writeback lines, one per outstanding writeback read or packet.

The write port serves far beats first, then the FIFO, then the staging
register. The read port serves four-beat bursts (a near write, a far
writeback packet) and single beats for the response register.

The response port takes the next response from the slots while the top
still holds the response register. It takes the oldest slot with a
response ready, by the age matrix, and the write engine likewise takes the
oldest write whose data are in its line, so that a stream of younger
requests through the other slots cannot hold a slot back. It then reads
beat 0 of that line in every cycle and keeps the beat only if the
acknowledge is in the port register when the beat returns. A response taken by the top in cycle T is
therefore followed by the next one in cycle T+6, which lets the top take
each slice once every 8 cycles in turn. A status-only response waits
behind the register and is loaded in the cycle of the acknowledge.

Near read data bound for the buffer (hit reads and writeback reads) pass
through an 8-beat FIFO. A beat waits there only in a cycle taken by a far
beat, so the FIFO never holds more beats than the smaller of the near and
far beats still to come. A near read may be issued only when the FIFO
count plus the smaller of (near beats outstanding + 4) and (far beats
outstanding) stays below 8, and a far read only when the FIFO count plus
the smaller of (near beats outstanding) and (far beats outstanding + 4)
stays below 8. At most one such reservation is made per cycle: a lookup in
stage 2 or 3 goes first, then the evictor, then the far read. While no far
read is outstanding, hit reads are limited only by credits.

Tables and counters
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Request slots
     - 8
   * - In-flight entries
     - ``INFLIGHT_ENTRIES`` (8); each holds frame, way, new and old page
       tag, critical sector, 64 landed bits, far reads issued, writebacks
       outstanding
   * - Evictors
     - 2, each with a 64-bit sector vector
   * - Metadata
     - 2 ways of 256 sets; LRU 256 bits
   * - Near read tracking
     - 8 reads in flight, whatever the credit count
   * - Staging FIFO
     - 8 beats of 128 bits with line, beat and verdict
   * - Near command credits
     - 8

The tag word of each way holds the metadata tag in [12:0], the page tag in
[16:13], valid in [17], occupied in [18], complete in [19] and three parity
bits in [22:20] (over [6:0], [13:7] and [19:14]); [31:23] are zero. A word
whose parity or zero field fails counts as an invalid way. The sector word
holds the 64 valid bits in [63:0] and the 64 dirty bits in [127:64]. After
reset, and when ``mbist_enable`` falls, the slice writes zero to both ways
of all 256 sets, and ``cfg_ready`` stays low until that sweep ends.

Flip-flops and cells
--------------------

Counts from synthesis at the slow corner with ``INFLIGHT_ENTRIES`` = 16,
with hierarchy kept. The cell counts include the inverter that follows
each ASAP7 flip-flop, because the flip-flops have only an inverted output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - In-flight table
     - 2,090
     - 10,219
   * - Request queue (port and staging registers included)
     - 1,221
     - 4,685
   * - Line buffer (FIFO included)
     - 1,119
     - 3,160
   * - Metadata pipeline
     - 1,097
     - 7,345
   * - Far builder
     - 728
     - 3,247
   * - Response port
     - 537
     - 1,429
   * - Near builder
     - 449
     - 1,072
   * - Memory wrappers (test multiplexers and collars)
     - 52
     - 1,349
   * - Slice level (pin registers, buffers)
     - 18
     - 3,699
   * - Total, with the 6 macros
     - 7,311
     - 36,211

.. list-table:: Size against ``INFLIGHT_ENTRIES``
   :header-rows: 1

   * - Entries
     - Flip-flops
     - Cells
   * - 8
     - 6,375
     - 30,667
   * - 12
     - 6,827
     - 32,968
   * - 16
     - 7,311
     - 36,211
   * - 24
     - 8,279
     - 40,650

The row for 8 entries is from the current RTL. The other rows were
measured before the late-update, arbitration, error-landing and response
changes, which added 32 flip-flops. Each entry costs about 121 flip-flops and 650 cells. Four scan chains of at
most 1,625 flip-flops allow 6,500, so only 8 entries fit, and 8 is also the
setting nearest the planned 28,000 cells. ``INFLIGHT_ENTRIES`` is therefore 8.

Policy
------

.. list-table::
   :header-rows: 1

   * - Rule
     - Where it is carried out
   * - Ordering by frame before an entry opens
     - The order search in stage 1 (older pending requests, plus requests
       to the frame that are in the pipeline or owe a near write).
   * - Landed bits only for the same page tag
     - Stage 2 holds every other request on the entry; it repeats its
       lookup on retirement. One entry per frame, because an entry opened
       in stage 3 is visible to stages 1 and 2.
   * - Frame-occupied bit
     - Probe decision; fill lines written with occupied set, invalid on error.
   * - Lines that host writes never take
     - Host data use only the 8 slot lines. The write-data credit returns
       when the staging register has moved its line, when a partial write
       fails, or when the write is refused at its lookup. A refused write
       stops its move, so none of its beats lands after its response.
   * - Far response with the error bit
     - The fill line is written invalid but occupied, the sector lands, and
       the entry is marked bad. A read or partial write held on the sector
       completes with ``host_rsp_error`` when it lands, and a partial write
       then frees the staging register. A read or merge that later finds
       the line invalid completes with ``host_rsp_error``. A full-line write
       proceeds. The entry retires only after every writeback is
       acknowledged.
   * - Acceptance order per line
     - Older pending requests to the line hold later ones; near memory keeps
       commands to one address in order. A write responds after its four
       beats have been read out for the near write.
   * - Late updates by read-modify-write
     - Retirement updates and corrections pass the pipeline, compare the
       frame and are dropped on a mismatch. An open entry's way is marked
       held in the set search, and the victim choice skips it.
   * - Current metadata on every near write
     - Host writes carry {page tag, valid, dirty, occupied}; fills carry
       {page tag, valid unless error, clean, occupied}.
   * - ``cfg_enable`` low
     - A lookup that would open an entry completes with
       ``host_rsp_error``; open entries finish.

A read whose near line turns out invalid, or of another page, although
the metadata called it valid, completes with ``host_rsp_error``. The slice
then invalidates that frame's metadata entry, so the next access probes
near memory again.

Protocol model findings
-----------------------

The protocol models (see Protocol models) found three faults in the first
policy and fixed twelve rules in all. The table shows where the slice
carries each rule and which smoke case covers it. Signals are in
``msc_meta_pipeline`` (pipeline), ``msc_request_queue`` (queue) and
``msc_inflight_table`` (table).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Rule
     - Where the RTL carries it
     - Smoke case
   * - 1. Frame rule also waits for later requests that are decided and
       owe a near command (counterexample 1)
     - Queue: ``committed`` (slots in ``SLOT_PIPE``, ``SLOT_WRITE``, or
       ``SLOT_NEAR`` as a write) of any age sets ``frame_blocked``. The
       held request wakes when the blocker has issued its near write.
     - Later partial write passes an earlier held request
   * - 2. Landed bits only for the entry's new page tag
     - Pipeline stage 2: ``match_probing`` or ``match_tag`` different gives
       ``OUTCOME_HOLD_ENTRY``, woken by ``decide_valid`` and
       ``retire_valid``.
     - Request of the old page after a landing
   * - 3. Frame-occupied bit
     - Table: probe decision on ``meta_marked`` and
       ``META_OCCUPIED_BIT``. Near builder: fills write occupied, valid only
       without an error.
     - Far read error on the critical sector; random traffic
   * - 4. Reset discards near memory, ``cache_enable`` sampled at lookup
     - Pipeline stage 2: ``cfg_enable`` low turns an open into
       ``OUTCOME_ERROR``. The enable copy and its rule after reset are in
       the top.
     - Not covered
   * - 5. Far error counts as landed with error
     - Table: ``fill_written_error`` sets ``landed`` and ``bad``;
       retirement waits for ``writeback_count`` to reach zero. Queue:
       ``failed`` answers a read or partial write held on the sector with an
       error when the error lands. Reads and merges that find the line
       invalid complete with an error.
     - Far error under a held partial write; error landing behind a
       full-line write
   * - 6. Partial write pending until its merge write is issued
     - Queue: ``pending`` and ``committed`` include ``SLOT_NEAR`` and
       ``SLOT_WRITE`` for writes.
     - Later partial write passes an earlier held request
   * - 7. Page miss reads every sector not known clean before the fill
       overwrites it
     - Pipeline: ``candidates`` (dirty bits, or dirty or not valid when the
       row is not complete). Table: ``fill_query_ordered`` holds the fill's
       near write until the writeback read of that sector has issued. The
       far reads may leave earlier, which the rule allows.
     - Page miss writes back the dirty sectors; later partial write case
   * - 8. Only the opener takes the critical sector from the landing
     - Queue: ``bypass_found`` takes a read held on the sector. Every later
       request to a line is held behind the oldest pending one
       (``line_blocked``), so at most one request per line is held on a
       sector and it is the oldest. The rule holds in this form.
     - Read miss on an empty frame; random traffic
   * - 9. Hit with ``complete`` clear and sector unknown: a read or partial
       write probes, a full-line write goes ahead
     - Pipeline stage 2: ``open_kept`` probe, or ``go`` for a full-line
       write.
     - Back-to-back requests; far read error on the critical sector
   * - 10. Table searches bypassed with the entry opened just ahead
       (counterexample 2)
     - Pipeline: ``s3_allocate_*`` matched by frame and set into
       ``s2_entry_*`` and ``s2_held_ways`` in stage 1, and into ``match``
       and ``held`` in stage 2. Queue: slots in ``SLOT_PIPE`` count in
       ``pending`` and ``committed``.
     - Back-to-back requests, one frame, two page tags; table monitor
   * - 11. Landing update only sets sector-valid bits (counterexample 3)
     - Pipeline ``OP_UPDATE``, ``UPDATE_PAGE``: after an error the bits are
       kept. ``update_stale`` from the table marks the kept-probe case,
       which clears them.
     - Error landing behind a full-line write
   * - 12. Metadata miss writes the frame tag at once; arbitration takes
       late updates, then replays oldest first, then new requests
     - Pipeline: ``write_meta`` on a miss. Stage 0: ``replay_taken`` ahead
       of ``arrival_taken``. Queue: ``oldest_ready`` from the age matrix.
     - Three frames on one set; random traffic
   * - R5. Three frames on one set
     - Pipeline: ``held`` and ``free_way`` skip a way that an entry holds.
       A late update writes only a way whose tag matches its frame
       (``any_hit``).
     - Three frames on one set; table monitor

Rules 11 and 12 were changed to match the models. Before, a page landing
update with an error cleared every sector-valid bit, and new requests went
ahead of repeated lookups, which were taken lowest slot first. The other
rules were already carried.

Differences from the architecture plan
--------------------------------------

* No separate response queue. Read data wait in the slot's own line and
  status-only responses in the slot, because a 512-bit queue entry costs
  521 flip-flops.
* A partial write merges in the staging register, since the line buffer
  has no byte mask. It keeps the staging register and the write-data
  credit from acceptance until its merge read returns, so a second write
  waits at the top meanwhile.
* Hit read data pass the FIFO and the slot's line before the response
  register. While far reads are outstanding, the FIFO rule allows one
  buffer-bound near read in flight, so mixed hit and fill traffic runs
  below one hit every 8 cycles. Hit-only traffic is limited by credits and
  the 8 tracked reads.
* Two shared evictors replace a vector in every entry (about 900
  flip-flops saved). A page miss that needs one while both are busy
  repeats its lookup, and a probe result waits for one.
* A probe returns no data to its requester. Held requests repeat their
  lookup after the probe, so a metadata miss that finds the page costs a
  second near read.
* A read of a sector that the row does not know reads near memory directly
  instead of through a probe, and it does not set the sector's valid bit in
  the row. The row learns the bit only from a probe, a fill or a write.
* A full-line write to an invalid sector of a present page writes near
  memory directly instead of filling the sector from far memory first.
* The lookup outcome, the new entry and the LRU bit take effect at the end
  of stage 3 rather than stage 2, for timing. The near command still
  leaves in cycle 5.
* Writeback reads run from the lowest sector upward, not from the critical
  sector.
* A writeback header follows 2 to 5 cycles after the grant reaches the pin
  register, after any near write burst on the line buffer's read port.
  ``far_req_pending`` stays high until the header's cycle, so the top must
  not grant again before it has seen the header.

Integration notes
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - ``rst_n``
     - Registered at the pin, so the slice enters and leaves reset one cycle
       after the pin.
   * - Staging register
     - Loads ``host_req_data`` and ``host_req_be`` in every cycle while free,
       and holds from the cycle after a write reaches the port register.
   * - Far read grant
     - The header follows one cycle after the grant reaches the pin register.
   * - Far write grant
     - The header follows 2 to 5 cycles after the grant reaches the pin
       register.
   * - Reads in flight
     - At most 8 near reads wait for data, even when near memory returns
       credits before the data.

Verification so far
-------------------

The smoke test ``tests/unit/msc_slice_smoke_tb.sv`` drives the slice ports
with models of the top, near memory (commands in order, credits returned
after 2 to 22 cycles) and far memory (responses in any order, 10 to 70
cycles). The far model can fail or hold back chosen sectors, and the near
model can slow its reads. Build it from the repository root and give the
seed on the command line:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -f tests/unit/msc_slice_smoke.f \
       --top-module msc_slice_smoke_tb -Mdir build/smoke -o smoke
   build/smoke/smoke +seed=7

Two monitors run all the time. One counts cycles with two in-flight entries
on one frame. The other counts cycles in which the way an entry holds
carries another frame's tag. The test checks:

* A read miss on an empty frame, with the probe, the page fill and the
  critical-sector bypass.
* A read hit, a full-line write and a partial write, each read back.
* Writeback of two dirty sectors on a page miss, then refill of the old
  page with its written data.
* A far error on the critical sector, then a refill of that sector alone.
* The directed cases of the protocol models that the slice alone can run:
  a later partial write that passes an earlier held request, a far error
  under a held partial write, back-to-back requests to one frame with two
  page tags, an error landing behind a full-line write, three frames on
  one set (R5) and a request of the old page after a landing.
* 1,200 random requests on frames that share a set and on frames on their
  own sets, each read compared with a reference model, ending idle.

.. list-table:: Measured without contention
   :header-rows: 1

   * - Figure
     - Measured
     - Plan
   * - Request at the slice pins to ``near_cmd_valid``
     - 5 cycles (6 from host acceptance)
     - 6
   * - Critical far header at the slice pins to ``host_rsp_valid``
     - 6 cycles (8 from acceptance at the top)
     - 8

All 50 checks pass for seeds 1 to 24 on the current RTL. Each directed case fails on a copy
of the RTL with its rule broken. The back-to-back case alone does not
fail when only the in-flight bypass is removed, because the frame rule
then holds the second request. MBIST, the sweep after MBIST, reset in
mid-traffic, ``cfg_enable`` low, the contradiction and correction paths,
the write right behind a probe update, the failed sector that is probed
after its row was dropped, the writeback acknowledged after the fill (R4)
and throughput have not been tested in the slice alone.

Timing
------

Synthesis at the slow corner meets 833 ps by its layout estimate on every
internal path. The one miss it reports (about 50 ps) is from the
near-memory port registers (``near_cmd_addr``, ``near_wr_data``) to their
pins. That
figure counts an estimated clock tree before the port budget's reference
to the mean clock arrival exists, so it must be confirmed after the clock
tree. With ideal clocks and fan-out wires, the worst internal path misses by
19 ps. It runs from a slot state through the queue's search and wake-up
logic back into a slot state, and the path from the slot states through
the response choice into ``host_rsp_error`` misses by 18 ps. Both must be
checked again after placement. The metadata read, compare
and registered hit take one cycle with nothing else on the compare path.
