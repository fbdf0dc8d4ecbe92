top-59 to top-64: near-memory inputs registered in the near band
================================================================

Runs top-59 to top-64 lay out one microarchitecture change: a register at
each near-memory input pin of the top, in the near band under its slice, so
that the top takes the whole 293 ps inside the block and the slice's
near-memory inputs become a register path of one cycle. The reason is the
sign-off slack check of run top-57 and the window of each near-memory pin in
the Slice timing budgets document, section Near-memory windows, where slice
7's worst pins are 17.5 ps short of their window and about 87 ps of the
260 ps go to on-chip variation. None of the runs is adopted. The change,
with its layout scripts, is kept as ``runs/patches/near-band.patch`` (a
``git diff`` against commit 466db26 of ``rtl/``, ``designs/``, ``flow/``
and ``tests/unit/``), and the RTL on main is still that of freeze.

The testbench passes all twelve runs with the change. Latencies stay 7 and
9 cycles, MBIST 5,160 cycles and the read-hit bandwidth 76.70 GB/s (seed
1), since near read data and credits reach the slice one cycle later and a
slice keeps only 2 to 4 of its 8 near command credits in use. A review of the
RTL change found no functional fault (reset, credits, ordering, MBIST and
sweep, four-state check after reset, scan length at most 1,886) and asked for
the documents, the top smoke test's file list and a run record, which the
patch and this record carry. Synthesis gives 27,563 cells for the top
against the size limit of 28,000 (25,372 without the band).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Band registers clocked
     - Tree (ps)
     - Routed (ps)
     - After the ECO (ps)
   * - top-59
     - from each slice's feed, one drop buffer
     - 0.0 / +8.9
     - -95.4 / -43.4
     - not run
   * - top-60
     - three drop buffers trimmed to 25 ps ahead of the mean
     - 0.0 / +9.6
     - -72.7 / -24.0
     - -61.7 / +2.1
   * - top-61
     - as top-60, leaves with equal shares, 15 ps ahead
     - 0.0 / +9.7
     - not run
     - not run
   * - top-62
     - five drop buffers
     - 0.0 / +8.3
     - -76.8 / -17.7
     - -59.0 / -4.9
   * - top-63
     - on the top's own tree, no placement group
     - -42.6 / +9.4
     - not run
     - not run
   * - top-64
     - as top-62, drops trimmed again on the routed wires
     - as top-62
     - as top-62
     - -56.1 / -3.9

Figures are the flow's worst setup at the slow corner and worst hold at the
fast one (the tree's and the ECO's hold at their worst corner).

Findings
--------

Sign-off holds every port register within 30 ps of the mean clock arrival,
and the band registers are port registers. Clocked straight from the feed
(top-59) they were 81.7 ps ahead of the mean at the slow corner and 46.3 ps
at the fast one, so the drop grew to a trimmed chain. In top-62 the bands
came within 8.9 ps of the mean at the tree, but ``mbist_done``'s register
was 39.8 ps late.

With the band registers near the mean, the port path's hold at the fast
corner needs about 40 to 50 ps of padding, which costs about twice that at
the slow corner. The repair after the tree padded the band inputs on
estimated clock wires, and once routed the outer slices' feeds, and the
bands behind them, came up to 40 ps later than estimated and the middle
slices' earlier (top-62: slice 7's band from 592.7 to 633.7 ps, slice 4's
from 591.1 to 573.8 ps at the slow corner). Setup then missed by up to
53.7 ps on band inputs and hold by up to 17.7 ps. The ECO's feed trims, which
serve the slices' own port paths, moved the bands further, and slice 0's
strip paths (the MBIST address broadcast and the response valid into the
response network) ended 56 to 59 ps short. Trimming the drops again on the
routed wires (top-64) gained 2.9 ps and could not make up slice 0's 17.8 ps, since its drop
had no faster cell left, and taking back surplus hold buffers freed only 56
inputs. The band and its padding add 9,415 cells (69,574 in top-62 against
60,159 in top-57).

Clocked by the top's own tree (top-63), the band registers lengthened the
tree to 463 to 695 ps of insertion, against 379 to 590 ps in top-54.

What would be needed next: the bands clocked from a point whose routed delay
tracks the reference register at both corners, the hold padding done on
routed clock wires only, and the feed trims of the ECO taught to keep the
band windows. None of this has been tried.

Not checked
-----------

No sign-off check ran on any of these layouts. The flow's figures are on
OpenROAD's extraction of each stage.
