# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-87](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-87, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-87) and the slice's in
`doc/images/msc_slice.png` (run slice-38).

## Targets and results

Both levels are laid out from the RTL of commit 5c651bb, whose request
queue answers the oldest waiting slot first, on top of the mends of commit
4903234 (refused writes, the order among in-flight entries, the slice's
MBIST fail bits through reset, two of the top's status crossings). The
slice's hand-off layout is run slice-44, which made run slice-38's layout
again from the same files (slice flow of commit e7ae2f9) with the same
figures. The top's is run top-87: the top flow of commit 91f595d, whose
moves stage gives the core reset synchronizer a clock branch of its own
within the port skew and clock slew limits, run from the ECO database of
run top-85 on slice-44's views. Their whole sign-offs were run one after
the other with `--record`: the slice's (run slice-46, at commit 06d4815)
ends in SIGNOFF PASS with 28 checks passing, and the top's (run top-88, at
commit 91f595d) ends in SIGNOFF FAIL. Its clocks check passes every port
skew and clock slew item and failed only on the nine pending rows that
listed them, which commit 384d4ea removes; the clocks check has not been
run again since (a run of it alone was stopped unfinished); slack is open on four
near-memory inputs that miss setup by up to 1.277 ps, and equiv, rtl and
goals are open on their listed rows.
Each figure names its run; `runs/runs.csv` lists every run and `runs/`
holds their records (`runs/slice-38.rst` for the slice's layout,
`runs/top-87.rst` for the top's layout, its sign-off and the slice's,
`runs/top-83.rst` for the moves stage's first form, `runs/top-85.rst` for
the bench's APB read data check). The figures are those of commit
7c2f8df, which records runs slice-46, top-87 and top-88, and those that
name runs slice-45 and top-86 come from the commit that adds
`runs/top-85.rst`.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +17.7 ps, hold +7.6 ps | slice-46, whole sign-off | met |
| Core clock, top | 833 ps | func and mbist: setup -1.277 ps (SS, four endpoints: `near_rd_meta[0]`, `[1]` and `[3]` into slice 0, `near_rd_data[1017]` into slice 7), hold +0.3 ps (FF), +8.5 ps (SS), +8.0 ps (TT); shift met | top-88, whole sign-off | open |
| Core clock, top, placed | within 5% at placement | +10.1 ps | top-83 | met |
| Clock tree of the top: port registers, clock slew | within 41.65 ps of the mean arrival; at most 60 ps | port registers at most 29.2 ps from the mean (SS; 25.4 ps at TT, 24.0 ps at FF), clock slew at most 29.3 ps (TT) | top-88, whole sign-off | met |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup +3.4 ps (SS), hold -5.4 ps (FF), +0.3 ps (SS); offset 60.8 ps (SS) and 47.9 ps (FF) | top-87 with slice-44, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.72 (sign-off bench; `make bench`, seed 1: 76.67) | slice-46, sign-off; bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-87 with slice-44, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | VDD 0.525%, VSS 0.519% | slice-46, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 2.070%, VSS 2.246% | top-88, sign-off | met |
| Static IR drop, both levels | 3% | 2.771% | slice-46 and top-88, IR split check | met |
| SLVT share | at most 28% of cells | slice 4.5%, top 24.1% | slice-44, top-87, final DEF | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,854 | scan shift simulation, top-87 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,514 | slice-46, top-88, sign-off | met |
| Partition utilization | 54% | 54.6% at the floorplan, in the outline frozen at 54% | slice-42 | met (within the floorplan check's 3 points) |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check, top-87 | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-46, top-88, sign-off | met |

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
  passes all twelve runs, in CI and in the sign-off command. The run
  `reset_apb` checks that `apb_prdata` reads 0 while `presetn` is low and
  cuts a read short in its access phase, which catches the fault of
  `tests/mutants/apb-prdata-reset.patch` (read data held through
  `presetn`); `make bench-mutants` runs it in CI. On this bench the
  sign-off command's function checks and gate-level runs pass at both
  levels (runs slice-45 and top-86, `runs/top-85.rst`); its other checks
  were not run again. Hit and fill
  latency are 7 and 9 cycles as before the oldest-first picks of commit
  5c651bb; the read-hit bandwidth of `make bench` with seed 1 fell from
  76.70 to 76.67 GB/s (one cycle in 3,005) while the sign-off's bench rose
  from 76.70 to 76.72, and over seeds 1 to 12 the mean is 76.686 GB/s
  before and after.
- The slice's whole sign-off (run slice-46): SIGNOFF PASS, 28 checks,
  slack (setup +17.7 ps, hold +7.6 ps), static drop (VDD 0.525%, VSS
  0.519%), DRC, LVS, equivalence, gate-level runs, crossings and mutants
  among them.
- Of the top's sign-off checks in run top-88, 24 pass: crossings, levels (on the
  slice's PASS), routing,
  IR drop (VDD 2.070%, VSS 2.246%), DRC, LVS, placement, grid, macros,
  electrical, corners, power (515.2 mW), gate-level runs, coverage and
  mutants among them. The static drop of
  both levels together is 2.771% against 3% (`make check-ir-split`).
- The top's clock tree: every port skew and clock slew item of the clocks
  check passes in run top-88 (the core reset synchronizer's last stage,
  29.2 ps before the mean at SS, is the furthest port register; clock slew
  at most 29.3 ps at TT). The moves stage of commit
  91f595d gives the core reset synchronizer, whose release closes the four
  handshake outputs, a clock branch of its own that keeps it within the
  port skew limit and the clock slew limit, and routes four detoured nets
  of its release again (`runs/top-87.rst`). The release meets by 61.8 ps
  into `far_req_valid` in the flow's timer and by 15.8 ps in flat timing
  (run top-87).
- The late path of run top-81 that placement split from its logic:
  `far_rsp_valid` into `u_far_arbiter.slice_rsp_valid[0]` (-27.9 ps in
  sign-off run top-82) meets in run top-88, after the moves stage moved the
  register beside its decode gates (`runs/top-83.rst`).
- The hand-off views of both levels (`make views`, checked); the MBIST,
  scan shift and four-state simulations of the final netlists; the
  floorplan, channel, bump and SLVT checks, the last on the final DEF of
  each level. Each project check is seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason, or is
listed here):

- The top's clocks check as a whole: in run top-88 it failed only on the
  nine pending rows of run top-84's misses, since nothing failed under
  them. Commit 384d4ea removes the rows; the check has not been run since,
  so its pass is not shown (a run of the clocks check alone after that
  commit was stopped unfinished at the end of the pass).
- The top's sign-off slack in run top-88: setup -1.277 ps at SS in the
  func and mbist modes, on four endpoints of 23,393: `near_rd_meta[0]`
  (-1.3 ps), `[1]` (-0.8 ps) and `[3]` (-0.3 ps) into slice 0 and
  `near_rd_data[1017]` into slice 7 (-0.5 ps). This is worse than the
  -0.027 ps on one endpoint of run top-84. Hold meets at every corner, by
  0.3 ps at FF. Each near-memory window counts from the budget's reference
  register, the one nearest the mean clock arrival, and run top-88's
  sign-off took a register whose late arrival at SS is about 1.3 ps after
  the one that the flow's timer takes (the flow, with one corner loaded,
  reads +0.19 ps on `near_rd_meta[0]`). Three attempts on run top-83 left
  these windows short: feed trials on run top-79 (wide feed wires, stages
  every 30 um, the feed in LVT), other port buffer sizes for
  `near_rd_meta[0]` (-2.0 to -14.5 ps in the flow's timer, against -1.2 ps),
  and the ports stage's balance with 2 ps of setup margin, which changed no
  pin (`runs/top-83.rst`, `runs/top-87.rst`).
- Equivalence and RTL checks of the top: head stitching rewires the slices'
  `scan_in` pins. Stitching at the chains' tails (run top-65,
  `runs/patches/scan-tails.patch`, which applies at commit ef0c8b4) passes
  both, but that layout's timing was not closed.
- Flat timing and the clock offset across the boundary (top-87 with
  slice-44): setup meets (+3.4 ps at SS); hold misses by 5.4 ps at FF on
  near-memory inputs of the slices, which flat timing gave 5.5 ps or more
  of setup in run top-83, while the top's sign-off, through the slices'
  views, meets hold on them, so the views and flat timing place the
  windows about 5.5 ps apart and the top is balanced to the views; no ECO
  was tried on flat hold. The clock offsets are 60.8 ps (SS) and 47.9 ps
  (FF) against 30 ps.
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
- Weaknesses: the top's hold at FF meets by 0.3 ps and its VSS drop by
  0.004 points of its 2.25% (run top-88), and its SLVT share is 24.1%
  (run top-87), against 28%; the latest port register of the top stands
  40.2 ps after the mean at BC in the flow's timer (run top-87), against
  41.65 ps; the slice's chains hold 1,601
  flip-flops against a ceiling now raised from 1,600 to 1,625 for the
  mends; rows that a macro keep-out cuts
  short are not checked by the flow; the bench run `mbist_reset` sees the
  slices' fail bits only where its probes are compiled (`make bench`, not
  the sign-off's bench); the flow's timer takes another reference register
  for the port budgets than the sign-off does, so it reads the worst
  near-memory pin 1.5 ps better than the sign-off in run top-88 (+0.2 ps
  against -1.277 ps), and 1.2 ps worse in run top-84; the moves stage
  weighs the port skew and clock slew limits with the flow's own means and
  slews at WC and BC, 7 ps and 10 ps inside the limits, and does not time
  the typical corner.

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
| `make bench-mutants` | The bench on copies of the RTL with the faults listed in `mk/bench.mk`, each of which its test must catch |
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
