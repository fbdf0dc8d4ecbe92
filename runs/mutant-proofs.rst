Mutant proofs: the survivors that are thought equivalent
=========================================================

The testbench README lists five surviving mutants as equivalent: slice 0,
slice 15, slice 24, slice 97 and top 3. Each was written as a patch of the
RTL line that the sign-off mutants check names (``tests/mutants/``) and
proved against the unchanged slice with ``make mutant-proofs``. The
equivalence tool compares the reference of the patched RTL with the
synthesized netlist of the unchanged slice, in its mode that starts both
designs from one reset cycle and then compares every output in every cycle.
The entry ``base`` does the same for the unchanged RTL and links the netlist
back to its RTL. The top mutant sits in slice 3's request queue, and its
argument uses only slice signals, so the slice level serves for it too.

The six macros are cut out of both designs. Their pins are compared as
outputs, and their read data are inputs shared by both designs. Every slice
input is free, which includes near memory, far memory and the MBIST pins.
The functional variant holds ``mbist_enable`` at 0 and leaves everything
else free.

The runs were made at commits d04174c (first run, budget 900 s) and 483576a
(functional variant and the two disproofs again with waves, budget 600 s),
on one core that was shared with a sign-off mutants run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Mutant
     - Outcome
     - Time (s)
     - Gist
   * - base
     - proved
     - 70
     - The reference of the unchanged RTL equals the netlist after reset, and the checker accepted the certificate.
   * - slice 0
     - undecided
     - 821 of 900
     - No relation between the registers was found. With the registers paired by name, only the next value of writeback line 0's state differs.
   * - slice 15
     - disproved
     - 144
     - The trace pulses ``mbist_enable`` in frames 4 and 5, which stops the sweep, and offers host requests. One is looked up in the cycle after the fall of ``mbist_enable``, before the sweep restarts, and the tag macro's address bit 7 differs in frame 8.
   * - slice 24
     - disproved
     - 135
     - The way-0 tag macro's address bit 4 differs in frame 24. The trace pulses ``mbist_enable``, which stops the sweep, and drives near read data with no read command issued.
   * - slice 97
     - undecided
     - 822 of 900
     - No relation found. With the registers paired by name, only the next value of ``s2_entry_way`` differs.
   * - top 3
     - undecided
     - 786 of 900
     - No relation found. With the registers paired by name, one next value differs.
   * - slice 0, functional
     - undecided
     - 533 of 600
     - No relation found.
   * - slice 24, functional
     - disproved
     - 176
     - Near memory returns read data in every cycle from the first, with no read command issued. The way-0 tag macro's address bit 7 differs in frame 544, after the sweep. The registers that the search suspects are those of ``slot_addr[4]``, which the mutant does not reset.
   * - slice 97, functional
     - undecided
     - 585 of 600
     - No relation found.
   * - top 3, functional
     - undecided
     - 529 of 600
     - No relation found.

The selftest (``make mutant-proofs-selftest``) proves slice mutant 1, which
inverts part of ``cfg_idle`` and is caught by the bench. It was disproved at
both commits, in 235 s and 73 s (``cfg_idle`` differs in frame 6), and the
script failed as it must. The tool's own lines for each result are kept in ``tools/logs/mutant-proofs.txt``.

Cause
-----

Every argument in the testbench README holds only for the inputs that the
top and a correct near memory give the slice, and the proofs leave these
inputs free. Slices 15 and 24 were disproved within 30 frames through the
MBIST pins, and slice 24 again with MBIST held off, through near-memory read
data that no command asked for. The near builder names the slot or
writeback line of each read result from its own record of issued reads, so
unasked read data can name a free slot 4, whose address then becomes the
frame to correct (slice 24). In the same way they can update slot 4's error
outside its near state (top 3) and free writeback line 0 in the cycle of its
build (slice 0). For these two the tool found no trace within its time, as
each needs the sweep of 256 cycles first, and no relation between the
registers either. Such a relation would have to tie registers that no longer
pair one to one, such as writeback line 0 being ready in the mutant exactly
where it is busy in the unchanged slice with its packet in flight. Slice 97
rests on the tag macros' contents, which the proof cuts out. Slice 0 was also
tried once by hand with unreset registers chosen after the reset, as the
tool suggests, and was still undecided after 1,165 s.

.. list-table:: The equivalent mutants in the testbench README
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - slice 0
     - thought equivalent, not proved
     - undecided, needs near memory to answer only issued reads
   * - slice 15
     - thought equivalent, not proved
     - disproved with the macros cut out and MBIST free
   * - slice 24
     - thought equivalent, not proved
     - disproved, also with MBIST held off, through unasked near read data
   * - slice 97
     - thought equivalent, not proved
     - undecided, needs the tag macros' contents
   * - top 3
     - thought equivalent, not proved
     - undecided, needs near memory to answer only issued reads

The patches were checked against the mutated netlist that the sign-off
mutants check writes, by reading the cell that each mutant's select bit
drives. Two descriptions in the testbench README were corrected on the way.
Mutant 15 changes the address of both way-0 macros, tag and sector, because
they share ``macro_addr[0]``. Mutant 106 removes fill line 12 from the
free-line search, not line 4.

What was not run
----------------

No proof modelled the macros as memories, so slice 15 and slice 97 were not
tried against their real argument. No proof constrained near memory to the
reads issued to it, because the tool holds inputs only at constants. A
wrapper that answers only issued reads, proved around both designs, is the
next step for slices 0 and 24 and top 3. The slice's mutants check was run
again at commit 31e7ac4, whose RTL the proofs used too (3,259 s), and left
the same five survivors. The top's was started at the same commit and stopped after the bench runs of
its first eleven mutants, to leave the core to the proofs. Top mutants 0 and
3 had passed all twelve runs by then, and 99 and 112 were not reached. The
four mutants marked left free were not given to the tool. The testbench
README names the section of the specification that leaves each change free.
