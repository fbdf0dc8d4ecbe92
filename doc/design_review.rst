Design review
=============

The architecture plan was reviewed against the statement of work before any
design work, by working concrete cases through it and recomputing its
budgets. Findings DR-01 to DR-15 come from that review and are its
findings R1 to R15 in order (DR-10 is R10, the clock offset across the
boundary), DR-16 to DR-20
from a second review of the plan, DR-21 to DR-23 from the protocol
models, and DR-24 from the top's sign-off slack check after RTL freeze.
Every finding but DR-24 was adopted, and the specification carries each
fix. The last column names the testbench run,
sign-off check or project script that fails if the fault comes back.

.. list-table::
   :header-rows: 1
   :widths: 8 37 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The line buffer writes one beat a cycle. A far fill (four beats in
       five cycles, never stalled) and near read data for a writeback (four
       beats back to back, no backpressure) arrive together and three beats
       are lost. A burst of host writes to one slice has nowhere to wait.
     - serious
     - Far beats get the write port first. Near read data for the buffer
       waits in a staging FIFO whose room is reserved at issue. Host write
       data waits in a 512-bit staging register behind a write-data credit.
     - ``test=misses``, ``test=random``
   * - DR-02
     - A partial write to line L waits for its near read. A read of L
       accepted a cycle later issues its own near read first and returns
       data without the write's bytes. Two partial writes both merge stale
       data.
     - serious
     - The pending-line table holds a later request to a line until the
       earlier one has issued its near command. Near memory keeps commands
       to one address in order.
     - ``test=collisions``
   * - DR-03
     - Page B evicts page A from frame F. A read of A does not match the
       entry by page, reads a line that B may already have overwritten, or
       opens a second entry on F. Two metadata misses to F in consecutive
       cycles both open entries and fill the page twice.
     - serious
     - The in-flight table is searched by frame, and a metadata miss opens a
       probing entry at once, on which later requests to F wait.
     - ``test=collisions``
   * - DR-04
     - A dirty sector of A is written back and the entry retires once B has
       landed. A later fill of A reaches far memory ahead of the writeback,
       which far memory may reorder, and returns old data.
     - serious
     - Far memory acknowledges each writeback, and an entry retires only
       when all its writebacks are acknowledged. A later fill of A can only
       come through F.
     - ``test=misses`` (delayed acknowledgements, reordered responses)
   * - DR-05
     - Three frames 8 MB apart share one set. The first takes way 0, the
       second way 1, the third takes way 0 as LRU, and the first frame's
       probe result, returning later, is written into the way that now
       holds the third frame.
     - serious
     - An open entry holds its way and LRU never selects it. Late updates
       re-enter as a read-modify-write that compares the frame and is
       dropped on a mismatch.
     - ``test=collisions`` (three frames of one set)
   * - DR-06
     - ``rst_n`` falls after a writeback header and two data beats. After
       the sweep far memory takes the next header as data and a data beat
       as a header. Near credits returned after the reset push the count
       above the controller's queue.
     - serious
     - ``rst_n`` resets the whole core domain, with the subchannel
       controllers and the far-memory peer. Every credit restarts, and the
       ports stay closed until every slice has swept.
     - ``test=reset_core``, ``test=reset_both``
   * - DR-07
     - MBIST is started by APB three cycles after a full-line write is
       parked in the line buffer. March C- overwrites the line, and the
       write later stores the test pattern as dirty data. A near read
       returning during the run is lost and its tag never completes.
     - serious
     - A run starts only once the block is idle. Requests stop, and every
       queue, entry, near command and far packet drains first.
     - ``test=mbist`` (start during traffic)
   * - DR-08
     - A far response with an error leaves its sector never landed. A
       partial write held on it waits forever, its entry never retires, 16
       such errors fill the table and the host port stalls.
     - serious
     - An error counts as landed with error. Held reads and partial writes
       fail, a held full-line write proceeds, the line is written invalid
       and the entry retires.
     - ``test=far_error``
   * - DR-09
     - Near memory holds garbage at power-up. About one line in 1,024 passes
       the check, so about 131,000 lines a subchannel look valid, and page
       misses write that garbage to the media.
     - serious
     - ``cache_enable`` in APB, reset to 0. Until software sets it after the
       scrub, every request fails and touches no memory.
     - ``test=disabled``
   * - DR-10
     - The top's clock tree was balanced to each slice's ``clk`` pin, so
       slice registers are clocked 200 to 250 ps after the top's. The near
       ports' 60 ps in the top cannot absorb that, and the broadcast into
       the middle slices needs over 100 ps of hold padding.
     - serious
     - The top's tree counts each slice pin's insertion delay from the
       slice's timing view, so both levels' registers are clocked together.
     - Flat timing across both levels (offset held to 30 ps at both
       corners; with derates off 57.0 ps at the slow corner and 51.8 ps at
       the fast one on the layouts of runs top-58 and slice-27, open),
       sign-off ``clocks`` check (passes in runs top-54 and top-58)
   * - DR-11
     - Macros alone draw about 1.1 W/mm2 in a slice. One source per bump on
       the top's mesh gives about 2.0% drop before any cell current, against
       a 2% share for the top.
     - serious
     - The 3% is split 0.75% in the slice and 2.25% in the top, and the
       top's sources are points along the M9 straps at the bump pitch.
     - Sign-off ``ir`` check at each level
   * - DR-12
     - One abstract gives every slice the same number of chains. With three
       a slice is capped at 6,000 flip-flops, which its port registers and a
       24-entry table already exceed. Four a slice plus two for the top make
       34 chains.
     - serious
     - Four chains of at most 1,625 flip-flops per slice, 32 in all. The
       top's flip-flops go on the heads of those chains, with a lock-up
       latch where the clock changes.
     - Scan shift simulation through every chain,
       ``scripts/check_floorplan.py`` (chains)
   * - DR-13
     - The latency plan counted the near path to valid high and the far
       path to a register loaded.
     - minor
     - Both count from the accepting cycle (0) to the first cycle with the
       output's valid high: 6 on a hit, 8 on a fill.
     - ``test=latency``
   * - DR-14
     - Hit counters at up to 150 million events a second cannot cross into
       ``pclk`` as events, and per-bit synchronizers on a running count give
       torn reads.
     - minor
     - Count in ``clk`` and read a snapshot through a request and
       acknowledge handshake.
     - ``test=workload``, ``test=reset_apb``, sign-off ``crossings`` check
   * - DR-15
     - A 100 x 150 um slice at 54% leaves 4,027 um2 for cells, so 22,000
       cells besides the scan flip-flops would average below a BUFx2.
     - minor
     - Slices of about 112 x 150 um and a die about 975 um wide. RTL freeze
       fixed the slice at 108.702 x 150.930 um and the die at 942.408 x
       243.540 um (Specification, Die size).
     - ``scripts/check_floorplan.py`` (utilization), sign-off ``placement``
       check
   * - DR-16
     - A partial write to one line of frame F is still merging when a page
       miss on F opens an entry. The writeback reads the line before the
       merged write lands, and the merged write then lands on the new
       page's line.
     - serious
     - The pending-line table is also matched by frame. A probe or page miss
       for F waits until no earlier request to F has a near command to
       issue.
     - ``test=collisions``
   * - DR-17
     - While F fills page B, a request for page A or a third page to F finds
       its sector landed and is served as a hit with B's data.
     - serious
     - Landed bits serve only requests whose page tag equals the entry's
       new page tag. Any other request is held until the entry retires and
       then looks up again.
     - ``test=collisions``
   * - DR-18
     - Host writes held on sectors being filled take all 32 line-buffer
       lines, so the fills they wait for get no line and the slice
       deadlocks.
     - serious
     - At least one line for far fills and one for writeback data are never
       given to host writes, and the write-data credit is withheld while the
       lines host writes may use are full.
     - ``test=misses`` (held-write burst)
   * - DR-19
     - A line whose far read failed was written invalid, which made its
       frame look empty. A later page miss that probed that line skipped the
       writeback and overwrote the frame's dirty sectors.
     - serious
     - Line metadata has a frame-occupied bit. A failed line is written
       invalid but occupied, with its page tag, and a frame is empty only
       when that bit is clear.
     - ``test=far_error``
   * - DR-20
     - After ``rst_n`` alone, ``CONTROL`` still held 1, so the core took
       traffic at once, before near memory had been scrubbed again, and
       read garbage as valid lines.
     - serious
     - ``rst_n`` clears the core's copy of ``cache_enable``, which is set
       again only after the core has seen 0 and then 1. A core reset
       discards near-memory contents.
     - ``test=reset_core``, ``test=disabled``
   * - DR-21
     - An earlier read was held until its entry retired while a later
       partial write used the landed sectors and issued its near read. The
       read then replayed into a page miss before the merge write was
       issued, so the eviction missed the merge and the fill overwrote it.
       Found by the message model.
     - serious
     - The frame rule also waits for later requests to the frame that are
       decided and still owe a near command.
     - Message model variant 13; slice smoke test; ``test=collisions``
   * - DR-22
     - Two requests to one frame with different page tags in consecutive
       cycles: the second one's table search missed the entry the first one
       was opening, so the frame got two entries. Found by the pipeline
       model.
     - serious
     - The table searches see the entry or pending request opened by the
       operation just ahead, like the metadata bypass.
     - Pipeline model variant 2; slice smoke test; ``test=collisions``
   * - DR-23
     - After a far error a held full-line write set the sector-valid bit,
       and the landing update coming behind it cleared the bit again.
       Found by the pipeline model.
     - serious
     - A landing update only sets sector-valid bits.
     - Pipeline model variant 4; slice smoke test; ``test=far_error``

   * - DR-24
     - The plan gave the top 60 ps of the near-memory inputs' 293 ps for the
       feedthrough to each slice pin and the offset of the slice registers'
       clock. The budgets count from the mean clock arrival, so the on-chip
       variation of both full clock paths falls inside that window: about
       87 ps on 615 to 680 ps of insertion at the slow corner and 300 to
       360 ps at the fast one. Run top-57 missed hold by 11.5 ps at the fast
       corner and setup by 5.6 ps at the slow one, and slice 7's window was
       17.5 ps short in run top-58.
     - serious
     - Open. The windows are derived term by term in the Slice timing
       budgets document, section Near-memory windows. Registering the
       inputs in the near band was laid out in runs top-59 to top-64 and
       not adopted (best routed result 59 ps short). The top's LVT tree
       also slowed down more between the corners than the outer slices'
       feeds; with the tree in SLVT and each slice port pin balanced at its
       port buffer (ECO and ports stages, runs top-66 to top-74) every
       near-memory pin's window was positive on the slice of the freeze.
       On the slice of the mended RTL (run top-75) the windows of slices 3
       and 4 fell below zero again, by about 10 ps, behind feeds of RVT and
       LVT stages. With feeds of SLVT stages and a tree delay sized to them,
       slice 0's near-memory inputs missed setup by 5.3 ps and hold by
       8.9 ps in the top's sign-off of run top-80, and in run top-82 four
       near-memory inputs of slices 0 and 7 missed setup by 0.3 to 1.3 ps
       while hold met. In run top-88 the same four inputs miss setup by
       0.3 to 1.3 ps while hold meets at every corner. Flat timing misses
       hold on them by 5.4 ps at FF (top-87 with slice-44); on top-83 it
       placed these windows about 5.5 ps apart from the views.
     - Sign-off ``slack`` check of the top (runs top-58, top-74, top-76,
       top-80, top-82, top-84 and top-88), flat timing

The review also recomputed the following and found them sound: the hit
latency (6 cycles then, 7 since the request broadcast register) and fill
latency (8 then, 9 since the response relay registers), the MBIST cycle count, the metadata
read, compare and register path (about 600 ps of 833 with the scan flip-flop
and variation), the strip's horizontal wiring and the pins on each slice's
north edge. The specification derives each of these again.
