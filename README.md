# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-81](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-81, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-81) and the slice's in
`doc/images/msc_slice.png` (run slice-38).

## Targets and results

Both levels were laid out again from the RTL of commit 5c651bb, whose
request queue answers the oldest waiting slot first, on top of the mends of
commit 4903234 (refused writes, the order among in-flight entries, the
slice's MBIST fail bits through reset, two of the top's status crossings).
The slice's hand-off layout is run slice-38 (slice flow of commit e7ae2f9)
and the top's is run top-81 (top flow of commit d7dac1a, unchanged on main
but for comments), on slice-38's views. Their whole sign-offs were run one
after the other with `--record`: the slice's (run slice-40, at commit
89e46d1) ends in SIGNOFF PASS with 28 checks passing, and the top's (run
top-82, at commit 7c6613e) ends in SIGNOFF OPEN with 25 checks passing: slack is open on five
endpoints that miss setup at SS (the worst -27.9 ps), and equiv, rtl and
goals are open on their listed rows.
Each figure names its run; `runs/runs.csv` lists every run and `runs/`
holds their records (`runs/slice-38.rst`, `runs/top-81.rst` for this
pass). The figures are those of the commit that records run top-82.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +17.7 ps, hold +7.6 ps | slice-40, whole sign-off | met |
| Core clock, top | 833 ps | func and mbist: setup -27.9 ps (SS, five endpoints: `far_rsp_valid` into the far arbiter, and four near-memory inputs of slices 0 and 7 by 0.3 to 1.3 ps), hold 0.0 ps (FF), +8.4 ps (SS), +8.2 ps (TT); shift met | top-82, whole sign-off | open |
| Core clock, top, placed | within 5% at placement | +10.1 ps | top-81 | met |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup -56.3 ps (SS), hold -5.6 ps (FF); offset 60.8 ps (SS) and 47.9 ps (FF) | top-81 with slice-38, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.72 (sign-off bench; `make bench`, seed 1: 76.67) | slice-40, sign-off; bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-81 with slice-38, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | VDD 0.525%, VSS 0.519% | slice-40, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 2.070%, VSS 2.246% | top-82, sign-off | met |
| Static IR drop, both levels | 3% | 2.771% | slice-40 and top-82, IR split check | met |
| SLVT share | at most 28% of cells | slice 4.5%, top 24.1% | slice-38, top-81, final DEF | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,854 | scan shift simulation, top-81 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,514 | slice-40, top-82, sign-off | met |
| Partition utilization | 54% | 54.6% at the floorplan, in the outline frozen at 54% | slice-38 | met (within the floorplan check's 3 points) |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check, top-81 | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-40, top-82, sign-off | met |

## What is closed and what is open

Closed:

- Specification, interface, budgets, floorplan, review table (DR-01 to
  DR-24) and integration guide in `doc/`, protocol models (`make model`).
- RTL of both levels at full size, with the mends of commits 1f2cecb,
  7b2978f, 4903234, 5c651bb (slice) and c304a29 (top). Each mend has a test
  that fails on the RTL before it: the bench runs `disabled` (parts
  `refused_partial` and `refused_full`), `misses` (part `miss_stream`),
  `latency` (parts `hit_stream` and `write_stream`) and `mbist_fail` (part
  `mbist_reset`), and the unit tests of `make unit-tests`. The testbench
  passes all twelve runs, in CI and in the sign-off command. Hit and fill
  latency are 7 and 9 cycles as before the oldest-first picks of commit
  5c651bb; the read-hit bandwidth of `make bench` with seed 1 fell from
  76.70 to 76.67 GB/s (one cycle in 3,005) while the sign-off's bench rose
  from 76.70 to 76.72, and over seeds 1 to 12 the mean is 76.686 GB/s
  before and after.
- The slice's whole sign-off (run slice-40): SIGNOFF PASS, 28 checks,
  slack (setup +17.7 ps, hold +7.6 ps), static drop (VDD 0.525%, VSS
  0.519%), DRC, LVS, equivalence, gate-level runs, crossings and mutants
  among them.
- Of the top's sign-off checks in run top-82, 25 pass: crossings, levels (on
  the slice's PASS), IR drop (VDD 2.070%, VSS 2.246%), clocks, routing,
  DRC, LVS, placement, grid, macros, electrical, corners, power (515.2
  mW), gate-level runs, coverage and mutants among them. The static drop of
  both levels together is 2.771% against 3% (`make check-ir-split`).
- The hand-off views of both levels (`make views`, checked); the MBIST,
  scan shift and four-state simulations of the final netlists; the
  floorplan, channel, bump and SLVT checks, the last on the final DEF of
  each level. Each project check is seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason, or is
listed here):

- The top's sign-off slack in run top-82: setup -27.9 ps at SS in the
  func and mbist modes, from `far_rsp_valid` into
  `u_far_arbiter.slice_rsp_valid[0]`, whose register stands toward slice 0
  while the gates that decode its next value stand 186 um east with the
  rest of the far arbiter, and whose clock arrives 61.6 ps before the mean
  register arrival that the port budget counts from; four near-memory
  inputs of slices 0 and 7 miss by 0.3 to 1.3 ps. Hold meets at every
  corner, at 0.0 ps at FF. Slice 0's near-memory inputs, which missed by
  5.3 ps (setup) and 8.9 ps (hold) in run top-80, come within 1.3 ps: its
  feed now reaches its pin 7.3 ps after the aim at the slow corner and
  10.8 ps after it at the fast one (`runs/top-81.rst`). Three timer trials
  on run top-79 (wide feed wires, stages every 30 um, the feed in LVT
  weighed against its outputs) found no better feed, and were not taken
  into the flow. No ECO was tried on the far arbiter's path.
- Equivalence and RTL checks of the top: head stitching rewires the slices'
  `scan_in` pins. Stitching at the chains' tails (run top-65,
  `runs/patches/scan-tails.patch`, which applies at commit ef0c8b4) passes
  both, but that layout's timing was not closed.
- Flat timing and the clock offset across the boundary: setup -56.3 ps at
  SS (the flat-timing script gives the figure and the boundary paths, not
  the worst path, which is not a boundary path), hold -5.6 ps at FF on
  near-memory inputs of slices 7, 6 and 0, offsets of 60.8 and 47.9 ps
  against 30 ps (top-81 with slice-38).
- Read-hit bandwidth, 0.08 GB/s short: the response network serves a busy
  slice at most once in eight cycles (`runs/bench-bandwidth.rst`).
- The split of the top's 25,355 synthesized cells by unit against the plan's
  14,000 (the specification's section Sizing gives the totals).
- Surviving mutants: of the five thought equivalent, the equivalence tool
  disproved two through the slice's free MBIST pins and left three
  undecided (`runs/mutant-proofs.rst`, `tb/README.rst`). Survivor 32 of
  runs slice-39 and slice-40, in the write pick's age order, is caught by
  the bench run `write_stream` of commit cb1bb06 (run slice-41, the
  sign-off's function checks alone, at that commit).
- Weaknesses: the top's hold at FF meets by 0.04 ps and its VSS drop by
  0.004 points of its 2.25% (run top-82), and its SLVT share rose to 24.1%
  in the ECO of run top-81, against 28%; the slice's chains hold 1,601
  flip-flops against a ceiling now raised from 1,600 to 1,625 for the
  mends; rows that a macro keep-out cuts
  short are not checked by the flow; the bench run `mbist_reset` sees the
  slices' fail bits only where its probes are compiled (`make bench`, not
  the sign-off's bench); in run top-76 the sign-off found met near-memory
  pins that the flow's timer read up to 12 ps short, a difference that was
  not traced (in run top-82 the two agree within 1.3 ps on the worst
  path).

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
