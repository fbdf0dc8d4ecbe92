# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-75](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-75, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-75) and the slice's in
`doc/images/msc_slice.png` (run slice-31).

## Targets and results

Both levels were laid out again from the RTL of commit 4903234, which mends
refused writes, the order among in-flight entries, the slice's MBIST fail
bits through reset and two of the top's status crossings. The slice's
hand-off layout is run slice-31 and the top's is run top-75, on slice-31's
views, both built with the flow of commit 385c9fa. Their whole sign-offs
were run one after the other with `--record`: the slice's (run slice-32, at
commit a038494) ends in SIGNOFF FAIL with 27 checks passing and static IR
drop failing, and the top's (run top-76, at commit d113be9) ends in SIGNOFF FAIL with 24
checks passing: crossings failed on one flip-flop without an entry (it
passes alone once listed), levels fails because the slice's report says
FAIL, and equiv, rtl and goals are open on their listed rows.
The flow on main has moved on since: the slice's clock tree step now centres
each macro clock buffer on a rail feed (commit ef0c8b4), which passed the IR
check alone in run slice-33, so the next build of both levels differs from
the hand-off layouts. Each figure names its run; `runs/runs.csv` lists every
run and `runs/` holds their records. The figures are those of the commit
that records run top-76.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +28.1 ps, hold +6.1 ps | slice-32, whole sign-off | met |
| Core clock, top | 833 ps | setup +3.1 ps (SS), hold +5.0 ps (FF), +7.9 ps (SS), +9.0 ps (TT), every mode | top-76, whole sign-off | met |
| Core clock, top, placed | within 5% at placement | +30.7 ps | top-75 | met |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup -25.3 ps (SS), hold -19.1 ps (FF); offset 54.9 ps (SS) and 79.2 ps (FF) | top-75 with slice-31, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.70 (seed 1) | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-75 with slice-31, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | VDD 0.748%, VSS 0.824% | slice-32, sign-off | open |
| Static IR drop, slice share, flow on main | 0.75% | VDD 0.525%, VSS 0.519% | slice-33, sign-off IR check alone | met (not the hand-off slice) |
| Static IR drop, top share | 2.25% | VDD 2.07%, VSS 2.24% | top-76, sign-off | met |
| Static IR drop, both levels | 3% | 3.068% | slice-32 and top-76, IR split check | open (the slice's miss) |
| SLVT share | at most 28% of cells | slice 3.8%, top 13.7% | slice-31, top-75, final DEF | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,854 | scan shift simulation, top-75 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,514 | slice-32, top-76, sign-off | met |
| Partition utilization | 54% | 54.6% at the floorplan, in the outline frozen at 54% | slice-31 | met (within the floorplan check's 3 points) |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check, top-75 | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-32, top-76, sign-off | met |

## What is closed and what is open

Closed:

- Specification, interface, budgets, floorplan, review table (DR-01 to
  DR-24) and integration guide in `doc/`, protocol models (`make model`).
- RTL of both levels at full size, with the mends of commits 1f2cecb,
  7b2978f, 4903234 (slice) and c304a29 (top). Each mend has a test that
  fails on the RTL before it: the bench runs `disabled` (parts
  `refused_partial` and `refused_full`), `misses` (part `miss_stream`) and
  `mbist_fail` (part `mbist_reset`), and the unit tests of `make
  unit-tests`. The testbench passes all twelve runs, in CI and in the
  sign-off command.
- The slice's sign-off (run slice-32) in every check but static IR drop:
  slack, DRC, LVS, equivalence, gate-level runs, crossings and mutants
  among them.
- Of the top's sign-off checks in run top-76, 24 pass: slack (setup
  +3.1 ps, hold +5.0 ps, every mode and corner), clocks, routing, DRC,
  LVS, IR drop, grid, electrical, placement, gate-level runs, coverage and
  mutants among them. Crossings passes alone with the new flip-flop listed
  (`runs/excerpts/top-76-crossings.txt`).
- The hand-off views of both levels (`make views`, checked); the MBIST,
  scan shift and four-state simulations of the final netlists; the
  floorplan, channel, bump and SLVT checks, the last now on the final DEF
  of each level. Each project check is seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason, or is
listed here):

- The slice's static IR drop in run slice-32: VSS 0.824% against 0.75%, at
  the line buffer's macro clock buffer on a rail that a macro keep-out cuts
  short (`runs/slice-31.rst`). The flow on main fixes it (slice-33, IR check
  alone), and the next layout pass of both levels takes it in.
- The static drop of both levels together: 3.068% against 3%
  (`make check-ir-split` on slice-32 and top-76), over by the slice's miss
  above. The top's sign-off check `levels` fails for the same reason.
- The margin of the near-memory pins of slices 3 and 4: the sign-off
  command finds them met (setup +3.1 ps, hold +5.0 ps), but the flow's own
  timer reads their windows about 10 ps below zero in run top-75. Their
  clock feeds, stacks of RVT and LVT buffers that the trim cannot shorten,
  reach the slice pins about 20 ps early at the fast corner
  (`runs/top-75.rst`); a timer trial with SLVT feeds restored the windows
  to +16 ps, and the flow has not yet been changed.
- Equivalence and RTL checks of the top: head stitching rewires the slices'
  `scan_in` pins. Stitching at the chains' tails (run top-65,
  `runs/patches/scan-tails.patch`, which applies at commit ef0c8b4) passes
  both, but that layout's timing was not closed.
- Flat timing and the clock offset across the boundary.
- Read-hit bandwidth, 0.1 GB/s short: the response network serves a busy
  slice at most once in eight cycles (`runs/bench-bandwidth.rst`).
- The split of the top's 25,355 synthesized cells by unit against the plan's
  14,000 (the specification's section Sizing gives the totals).
- Surviving mutants: of the five thought equivalent, the equivalence tool
  disproved two through the slice's free MBIST pins and left three
  undecided (`runs/mutant-proofs.rst`, `tb/README.rst`).
- Weaknesses: the slice's chains hold 1,601 flip-flops against a ceiling now
  raised from 1,600 to 1,625 for the mends; rows that a macro keep-out cuts
  short are not checked by the flow; the bench run `mbist_reset` sees the
  slices' fail bits only where its probes are compiled (`make bench`, not
  the sign-off's bench).

The near-band patch of runs top-59 to top-64 (`runs/patches/near-band.patch`)
applies at commit e4becd5. The longer account of earlier runs is in
`runs/history.rst`.

## Building

You need the `signoff` command (the project's sign-off), Verilator, OpenROAD,
Yosys, KLayout with its Python module, and the synthesis, layout,
equivalence and simulation tools named in `tools/README.rst`, which says
which tool runs each step and at what version. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs on every landing |
| `make synth-slice`, `make place-slice` | Slice synthesis, and the flow through detailed placement |
| `make equiv-slice` | Equivalence of the synthesized slice and its RTL |
| `make synth-top`, `make place-top` | The same for the top, with the slice abstract |
| `make bench` | Every run of the top-level testbench in Verilator |
| `make unit-tests` | The unit tests of the STATUS crossings: MBIST done and fail under skewed routes, and qualified reads through a core reset |
| `make random-seeds` | The random run over seeds 1 to 30 in the simulator (outside CI) |
| `make xcheck`, `make scan-sim-slice` | Four-state check after reset, scan shift simulation |
| `make mbist-sim` | MBIST of the top's and slice's final netlists, all macros passing and then a fault in each macro in turn |
| `make check-floorplan` | Placed design and settings against the floorplan and scan targets |
| `make flat-timing` | Both levels timed flat from their final netlists and SPEF, every mode at SS and FF |
| `make check-ir-split` | Both levels' static drop together, from their sign-off reports |
| `make check-bumps` | The sign-off configuration's bump sources against the routed top's M9 straps |
| `make views` | Both levels' hand-off views from their final databases, each checked (`SLICE_FINAL` and `TOP_FINAL` name other databases) |
| `make views-selftest` | The view check on its bad inputs |
| `make wire-calibration` | The routed top's extracted wires against their placement estimate, net by net (a measurement) |
| `make floorplan-picture FLOORPLAN_RUN=NAME` | The annotated floorplan picture from the top's final DEF |
| `make signoff` | Every level from a clean checkout to GDS, sign-off, and the checks above |
| `make model` | The two protocol models (outside CI) |
| `make mutant-proofs`, `make mutant-proofs-selftest` | Each surviving mutant thought equivalent, proved against the synthesized slice (outside CI, about two hours), and the proof of a caught mutant, which must fail |

Outputs go to `build/`, which you can make a link to a scratch folder.

## Documents

The specification is in `doc/` (start at `doc/index.rst`), the run table and
records in `runs/`, and the open sign-off items in `signoff/pending`.
