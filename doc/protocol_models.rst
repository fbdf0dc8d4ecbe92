Protocol models
===============

Two Murphi models check the slice's protocol before its control RTL is
written. ``model/protocol/msc_messages.m`` follows the messages between the
host, one slice, near memory and far memory. ``model/protocol/msc_pipeline.m``
follows the metadata pipeline cycle by cycle. Both are checked exhaustively by
rumur on 4 threads, outside CI:

.. code-block:: sh

   apt-get install rumur
   make model          # both models, each must report "No error found"
   make model-faults   # every broken variant must fail on its own check

The verifiers are generated into ``build/model/`` and compiled with
``gcc -O2 -mcx16``. Each log is kept there (``msc_messages.log``,
``msc_pipeline.log``, ``faults/*.log``), with the counterexample trace when a
check fails.

.. list-table:: Runs on 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``msc_messages``
     - 4,930,310
     - 20,274,212
     - 116 s
   * - ``msc_pipeline``
     - 5,106,767
     - 13,121,043
     - 88 s

Most of each run is rumur's liveness pass. ``make`` runs a model again only
when its source has changed. A run that grows past five minutes must be cut
down again, and the cut written into this page.

Message model
-------------

Contents
~~~~~~~~

The model holds one frame with two pages (``Page``) of two sectors
(``Sector``), so it has four lines of far memory and two lines of near memory.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model keeps
   * - Host
     - At most two requests in flight, in acceptance order: read, full-line
       write and partial write. Write data has two values. A partial write
       inverts the line, so its result depends on the data it merges with.
   * - Request queue
     - Lookups in queue order. A request that may not go ahead yet stays at
       the head.
   * - Metadata
     - One on-chip entry for the frame (page tag, ``complete``, sector valid
       and dirty bits). It can be dropped at any time while no in-flight
       entry holds it, which stands for traffic to other frames of the set.
   * - In-flight table
     - Two entries, searched by frame. An entry probes one line, or writes
       back the old page and fills sectors, and records which sectors have
       landed (good or with error) and which writebacks are unacknowledged.
   * - Pending-line table
     - Every request in flight, because each one still has a near command to
       issue. A partial write stays in it until its merge write is issued.
   * - Near memory
     - Per line: frame-occupied bit, page tag, valid, dirty and data.
       Commands take effect in issue order. Read data is captured at issue
       and used later (probe, partial-write merge), in any order.
   * - Far memory
     - Sector reads and writebacks answered in any order. Any read can
       return an error. A writeback is applied when it is acknowledged.
   * - Reset
     - One core reset per run, at any point. It drops everything in flight,
       leaves near memory undefined until the scrub, and clears the core's
       ``cache_enable``. Software sets ``cache_enable`` again after the scrub.

Idle fields are undefined, and reading an undefined field is an error, so
near memory that has not been scrubbed cannot be used without the run
failing.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Meaning
   * - one in-flight entry per frame
     - invariant
     - Ownership. Two misses to the frame never open two entries.
   * - read returns the last accepted write
     - assertion
     - Data. A read returns the line as left by every write accepted before
       it and by none accepted after it. A reference copy of every line is
       updated when each write takes effect.
   * - no accepted write is lost
     - assertion and invariant
     - Data. A partial write merges with the current line, and every valid
       near line equals the reference copy once no entry is open.
   * - far memory holds every line near memory does not
     - invariant
     - Data. Once no entry is open, far memory equals the reference for
       every line that near memory does not hold dirty, so every dirty
       evicted sector has reached far memory.
   * - every line of a frame holds one page
     - invariant
     - The frame-occupied bits and page tags of the frame agree once no
       entry is open.
   * - metadata agrees with near memory
     - invariant
     - The on-chip entry claims nothing near memory does not hold.
   * - requests to one line take effect in acceptance order
     - assertion
     - Order. When a request takes effect, no earlier request to its line is
       still in flight.
   * - no memory touched while the cache is disabled
     - assertion
     - Every near or far command is issued with ``cache_enable`` set and
       near memory scrubbed.
   * - unexpected far read response, unexpected far writeback ack
     - assertion
     - A far response must find an entry that waits for it.
   * - every request completes
     - liveness
     - Deadlock freedom. From every state the model can reach a state after
       the reset with no request and no entry open. Deadlock detection
       (``stuck``) is on as well.

Left out
~~~~~~~~

* More than one frame and more than two requests in flight. Other frames
  appear only as the drop of the metadata entry.
* Cycle timing, credits, line-buffer space and the staging FIFO.
* The order in which near read data returns. The model lets returns be used
  in any order, which covers the real order.
* Writeback errors. Only sector reads can fail.
* ``presetn``, MBIST and the range check at the top.

Pipeline model
--------------

Contents
~~~~~~~~

The model holds one set with two ways and three frames that map to it, which
is the smallest case of review finding R5. Each frame can hold one of two
pages.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model keeps
   * - Host
     - At most two reads or full-line writes in flight.
   * - Cycle 2
     - Selects the next operation: a late update first, then a request to
       replay (oldest first), then the queue head.
   * - Cycle 3
     - Macro read, compare and registered result. The in-flight and
       pending-line tables are searched in the same cycle.
   * - Cycle 4
     - Decision, metadata write, LRU update, in-flight entry opened, near
       command issued. The decision sees metadata, in-flight and
       pending-line updates made by the operation ahead of it (bypass).
   * - Metadata
     - Both ways of the set: frame tag, page tag, entry valid, sector valid.
       LRU is one bit.
   * - In-flight table
     - Two entries, each holding its way. A probe read returns at any later
       time, and a fill lands at any later time, good or with error (one
       error per run). Each result comes back as a late update through
       cycles 2 to 4 that compares the frame and is dropped on a mismatch.
       An entry retires when its landing update has been written.
   * - Near memory
     - Per frame: frame-occupied bit, page tag, valid.
   * - Reset
     - One core reset per run, with the 256-cycle metadata sweep done at once.

A request that must wait (an earlier request to its line, the frame rule,
no free entry, both ways held) leaves the pipeline in cycle 4 and replays.
A request held on an entry replays when its sector lands or the entry
retires.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Meaning
   * - one in-flight entry per frame
     - invariant
     - Ownership.
   * - an open entry holds its way
     - invariant
     - Ownership. The way of an open entry still carries that entry's frame.
   * - metadata agrees with near memory
     - invariant
     - No frame is in both ways, and for every frame without an open entry
       the row's page tag and sector-valid bit match near memory.
   * - a read hit finds its page in near memory
     - assertion
     - Data. A read served by metadata or landed bits reads its own page.
   * - no accepted write is lost
     - assertion
     - Data. A fill never lands on a valid line of its own page, which may
       hold a write.
   * - requests to one line take effect in acceptance order
     - assertion
     - Order.
   * - no memory touched while the cache is disabled
     - assertion
     - As in the message model.
   * - every request completes
     - liveness
     - Deadlock freedom, as in the message model.

Left out
~~~~~~~~

* One sector per page. The probe of that sector makes the row exact, so the
  ``complete`` flag and the sector-unknown path are checked only by the
  message model.
* Dirty bits, data, partial writes and writebacks. An entry does not wait
  for writeback acknowledgements. The message model covers all of these.
* Other sets, the single port of each macro (a read and a write in one cycle
  are allowed), near command credits and any stall the specification does not
  state.
* More than one far error per run, and more than two requests in flight. With
  two requests, the pending-line table is needed only if arbitration lets a
  later request past an earlier one (variant 9 below).

Decisions
---------

The models could not be written without the following choices. The
specification adopts them.

#. The pending-line table is also matched by frame. A request that would
   open an in-flight entry (probe, page miss or sector miss) for frame F
   waits while an earlier request to F has a near command to issue, and also
   while a later request to F has been decided and still has one (a partial
   write waiting for its merge). The second half comes from counterexample 1.
#. A request to a frame with an open entry uses the entry's landed bits only
   if its page tag equals the entry's new page tag. Any other request, and
   every request while the entry is still probing, is held until the entry
   retires and then repeats its lookup.
#. Near-memory line metadata has a frame-occupied bit. A line whose far read
   failed is written invalid but occupied, with its page tag. A frame is
   empty only when that bit is clear.
#. A core reset discards near-memory contents, which are scrubbed again, and
   clears the core's ``cache_enable``. Until software sets it, every request
   completes with an error and touches no memory. ``cache_enable`` is sampled
   at lookup.
#. A far error response counts as landed with error. Held reads and partial
   writes complete with an error, a held full-line write proceeds, the line
   is written invalid but occupied, and the entry retires only when all its
   writebacks are acknowledged.
#. A partial write stays in the pending-line table until its merge write is
   issued, not only its near read.
#. A page miss reads every old sector that is not known clean, and sends the
   fill's far reads after those near reads are issued. Near memory keeps
   commands to one address in order, so no fill overwrites a line before it
   has been read for writeback.
#. Only the request that opened the entry takes the critical sector from the
   landing. Other held requests repeat their lookup and read near memory, so
   they see a held write that went before them.
#. On a metadata hit with ``complete`` clear and the sector not known valid,
   a read or partial write probes the line (it opens an entry). A full-line
   write goes ahead.
#. The in-flight and pending-line searches made in cycle 3 are bypassed with
   the entry or pending request opened in cycle 4 by the operation ahead,
   like the metadata. This comes from counterexample 2.
#. A landing update only sets the sector-valid bit. After an error it leaves
   the bit as it is, because a held full-line write may have set it since.
   This comes from counterexample 3.
#. A metadata miss writes the frame tag into the chosen way at once, with the
   row invalid, so the way is held from that cycle. Arbitration in cycle 2
   takes late updates first, then replays oldest first, then the queue head.

Counterexamples
---------------

Three counterexamples were found against the plan as first written. Each is
kept as a broken variant, so ``make model-faults`` shows it again.

.. list-table::
   :header-rows: 1

   * - No.
     - Model, variant
     - Failure
     - Fix adopted
   * - 1
     - messages, 13
     - The frame rule looked only at earlier requests. A later partial write
       served by landed bits still had its merge write to issue when an
       earlier request replayed into a page miss. The eviction read missed
       the merge, and the failed fill then overwrote it, so far memory lost
       the write.
     - Decision 1: the frame rule also waits for later requests that are
       decided and still have a near command to issue.
   * - 2
     - pipeline, 2
     - Two requests to one frame with different page tags, back to back. The
       second's in-flight search in cycle 3 missed the entry that the first
       opened in cycle 4, so it opened a second entry on the frame.
     - Decision 10: bypass the in-flight and pending-line searches.
   * - 3
     - pipeline, 4
     - A fill landed with error while a full-line write to that line was
       already in the pipeline. The write, served by the landed bits, set
       the sector-valid bit, and the landing update behind it cleared the
       bit again, so the row called the written line invalid.
     - Decision 11: a landing update only sets the bit.

Broken variants
---------------

Each variant sets ``FAULT`` in a copy of the model. ``make model-faults``
builds and runs each one and passes only if it fails on the check listed.

.. list-table::
   :header-rows: 1

   * - Model
     - ``FAULT``
     - Broken rule
     - Fails on
   * - messages
     - 1
     - In-flight table matched by page, not frame
     - one in-flight entry per frame
   * - messages
     - 2
     - Landed bits used whatever the page tag
     - read returns the last accepted write
   * - messages
     - 3
     - Partial write leaves the pending-line table at its near read
     - requests to one line take effect in acceptance order
   * - messages
     - 4
     - No frame rule
     - far memory holds every line near memory does not
   * - messages
     - 5
     - Far error not counted as landed
     - deadlock
   * - messages
     - 6
     - Failed line written all zero (no occupied bit)
     - metadata agrees with near memory
   * - messages
     - 7
     - Reset leaves ``cache_enable`` set
     - no memory touched while the cache is disabled
   * - messages
     - 8
     - Entry retires before its writebacks are acknowledged
     - far memory holds every line near memory does not
   * - messages
     - 9
     - Page miss writes back only sectors known dirty
     - far memory holds every line near memory does not
   * - messages
     - 10
     - Held read served from the fill data, not near memory
     - read returns the last accepted write
   * - messages
     - 11
     - Page miss fills only the requested sector
     - every line of a frame holds one page
   * - messages
     - 12
     - Write hit leaves the metadata dirty bit clear
     - metadata agrees with near memory
   * - messages
     - 13
     - Frame rule counts earlier requests only (counterexample 1)
     - far memory holds every line near memory does not
   * - messages
     - 14
     - Reset leaves the far link as it was
     - unexpected far read response
   * - messages
     - 15
     - Held partial write merges with the fill data, not near memory
     - no accepted write is lost
   * - pipeline
     - 1
     - No same-set bypass of metadata writes
     - metadata agrees with near memory
   * - pipeline
     - 2
     - No bypass of the table searches (counterexample 2)
     - one in-flight entry per frame
   * - pipeline
     - 3
     - LRU may take a held way and late updates skip the frame compare (R5)
     - an open entry holds its way
   * - pipeline
     - 4
     - Landing update clears the sector-valid bit (counterexample 3)
     - metadata agrees with near memory
   * - pipeline
     - 5
     - Landed bits used whatever the page tag
     - a read hit finds its page in near memory
   * - pipeline
     - 6
     - Reset leaves ``cache_enable`` set
     - no memory touched while the cache is disabled
   * - pipeline
     - 7
     - Far error not counted as landed
     - deadlock
   * - pipeline
     - 8
     - Reset skips the metadata sweep
     - metadata agrees with near memory
   * - pipeline
     - 9
     - No pending-line table, and the queue head goes ahead of replays
     - requests to one line take effect in acceptance order
   * - pipeline
     - 10
     - Read of a known valid line treated as a sector miss
     - no accepted write is lost
   * - pipeline
     - 11
     - Frame rule also waits on the request itself
     - every request completes

The variants run on one thread, so that each fails the same way every time.
A check that holds several properties in one state reports the first it
evaluates, which is why some variants fail on a neighbouring check.

Cases for the bench
-------------------

Each counterexample becomes a directed test of ``msc_top``. Pages A and B
share frame F, sectors are 0 and 1, and frames F0, F1 and F2 map to one set.

.. list-table::
   :header-rows: 1

   * - Case
     - Events
   * - Later partial write passes an earlier held request (counterexample 1)
     - F empty. Partial write A1 and read B1. A1 opens a fill of A and B1 is
       held on it. A1's far read fails (A1 completes with error). Partial
       write A0 is accepted, A0 lands, and the partial write starts its near
       read from the landed bits. The entry retires, B1 replays into a page
       miss, and the fills of B fail. Far A0 and any later read of A0 must
       hold the partial write's data.
   * - Back-to-back requests, one frame, two page tags (counterexample 2)
     - Frame F1 holds page A with sector invalid after a far error. Read A
       and read B accepted in consecutive cycles. The read of A opens a
       sector miss, and the read of B must be held on that entry, not open a
       second one.
   * - Error landing behind a held full-line write (counterexample 3)
     - Fill of A0 open on F. A full-line write to A0 enters the pipeline as
       the far read returns with error. The write proceeds, and afterwards
       the metadata must show A0 valid and dirty, and a read of A0 must hit.
   * - Three arrays on one set (R5)
     - Misses to F1 and F0 take both ways and open entries. F0's fill
       retires while F1's probe is still out, with LRU pointing at F1's
       way. A miss to F2 must take F0's way, and F1's probe update must
       land in F1's way. Repeat with both entries open: F2 must wait.
   * - Write right behind a probe update
     - A full-line write to F in cycle 3 while the probe update of F is in
       cycle 4, and the fill then lands with error. The write's metadata
       write must carry the probe's row, and a read of F that follows must
       not open a second way for F.
   * - Failed sector, then a probe of that sector
     - Page A dirty in sector 0. Sector 1's fill fails. The metadata entry is
       dropped. A read of B1 probes sector 1 and must see F occupied by A, so
       A0 is written back before the fill of B.
   * - Far error with a held partial write (R8)
     - Partial write held on a sector whose far read fails. It completes
       with an error and the entry retires, with no slot lost.
   * - Reset during a fill
     - ``rst_n`` while a fill and a writeback are in flight. After it, every
       request completes with an error and issues no near or far command
       until software sets ``cache_enable`` after the scrub.
   * - Writeback acknowledged after the fill (R4)
     - A0 dirty. B evicts A, A0's writeback is delayed at far memory. Then A
       evicts B. The fill of A0 must not reach far memory before the
       writeback is acknowledged.
   * - Held request of the old page after a landing
     - A request for page A held on an entry that fills B. Sector 0 of B
       lands. The request of A must not use the landed bit and must wait for
       the entry to retire.
