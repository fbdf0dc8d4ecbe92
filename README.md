# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-83](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-83, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-83) and the slice's in
`doc/images/msc_slice.png` (run slice-38).

## Targets and results

Both levels are laid out from the RTL of commit 5c651bb, whose request
queue answers the oldest waiting slot first, on top of the mends of commit
4903234 (refused writes, the order among in-flight entries, the slice's
MBIST fail bits through reset, two of the top's status crossings). The
slice's hand-off layout is run slice-42, which made run slice-38's layout
again from the same files (slice flow of commit e7ae2f9) with the same
figures, and the top's is run top-83 (top flow of commit 3feaccb, with the
moves stage of commit 6b94cc9), on slice-42's views. Their whole sign-offs
were run one after the other with `--record`: the slice's (run slice-43, at
commit 2ebe34b) ends in SIGNOFF PASS with 28 checks passing, and the top's
(run top-84, at commit 3feaccb) ends in SIGNOFF FAIL with 24
checks passing: clocks fails on the core reset synchronizer, which the new
moves stage clocked from a net high in the tree (port skew and clock slew,
a regression of the moves stage, listed in `signoff/pending`), slack is
open on one near-memory input that misses setup by 0.027 ps, and equiv,
rtl and goals are open on their listed rows.
Each figure names its run; `runs/runs.csv` lists every run and `runs/`
holds their records (`runs/slice-38.rst` for the slice's layout,
`runs/top-83.rst` for the top's layout and its sign-off, `runs/top-85.rst`
for the bench's APB read data check). The figures are those of the commit
that records run top-84, and those that name runs slice-44, slice-45,
top-85 and top-86 come from the commit that adds `runs/top-85.rst`.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +17.7 ps, hold +7.6 ps | slice-43, whole sign-off | met |
| Core clock, top | 833 ps | func and mbist: setup -0.027 ps (SS, one endpoint: `near_rd_meta[0]` into slice 0), hold +0.2 ps (FF), +9.7 ps (SS), +9.3 ps (TT); shift met | top-84, whole sign-off | open |
| Core clock, top, placed | within 5% at placement | +10.1 ps | top-83 | met |
| Clock tree of the top: port registers, clock slew | within 41.65 ps of the mean arrival; at most 60 ps | 86.6 ps before the mean (SS) and 77.6 ps of slew (TT), on the core reset synchronizer alone | top-84, whole sign-off | open |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup +3.4 ps (SS), hold -5.5 ps (FF), +0.3 ps (SS); offset 60.8 ps (SS) and 47.9 ps (FF) | top-83 with slice-42, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.72 (sign-off bench; `make bench`, seed 1: 76.67) | slice-43, sign-off; bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-83 with slice-42, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | VDD 0.525%, VSS 0.519% | slice-43, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 2.070%, VSS 2.246% | top-84, sign-off | met |
| Static IR drop, both levels | 3% | 2.771% | slice-43 and top-84, IR split check | met |
| SLVT share | at most 28% of cells | slice 4.5%, top 24.1% | slice-42, top-83, final DEF | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,854 | scan shift simulation, top-83 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,514 | slice-43, top-84, sign-off | met |
| Partition utilization | 54% | 54.6% at the floorplan, in the outline frozen at 54% | slice-42 | met (within the floorplan check's 3 points) |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check, top-83 | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-43, top-84, sign-off | met |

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
- The slice's whole sign-off (run slice-43): SIGNOFF PASS, 28 checks,
  slack (setup +17.7 ps, hold +7.6 ps), static drop (VDD 0.525%, VSS
  0.519%), DRC, LVS, equivalence, gate-level runs, crossings and mutants
  among them.
- Of the top's sign-off checks in run top-84, 24 pass: crossings, levels (on the
  slice's PASS), routing,
  IR drop (VDD 2.070%, VSS 2.246%), DRC, LVS, placement, grid, macros,
  electrical, corners, power (515.2 mW), gate-level runs, coverage and
  mutants among them. The static drop of
  both levels together is 2.771% against 3% (`make check-ir-split`).
- The late path of run top-81 that placement split from its logic:
  `far_rsp_valid` into `u_far_arbiter.slice_rsp_valid[0]` (-27.9 ps in
  sign-off run top-82) meets in run top-84, after the moves stage of commit
  6b94cc9 moved the register beside its decode gates (`runs/top-83.rst`).
- The hand-off views of both levels (`make views`, checked); the MBIST,
  scan shift and four-state simulations of the final netlists; the
  floorplan, channel, bump and SLVT checks, the last on the final DEF of
  each level. Each project check is seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason, or is
listed here):

- The top's clocks check in run top-84, a regression of the moves stage: the
  moves stage clocked the core reset synchronizer from a net high in the
  top's tree, which puts its last stage 86.6 ps before the mean
  port-register arrival at SS (at most 41.65 ps) and leaves 77.6 ps of
  clock slew at TT on its two flip-flops (at most 60 ps). That clock mends
  the synchronizer's release into the handshake outputs (-56.3 ps in flat
  timing of top-81, met in flat timing of top-83). The stage must choose a
  net, or a clock buffer of its own, within both limits; this is not done
  yet (`runs/top-83.rst`).
- The top's sign-off slack in run top-84: setup -0.027 ps at SS in the
  func and mbist modes, on one endpoint of 23,393, `near_rd_meta[0]` into
  slice 0 (the next meets by 0.5 ps). Hold meets at every corner, by
  0.2 ps at FF. The window of these inputs (setup at SS and
  hold at FF) is under 1 ps wide in the flow's timer, and three attempts
  left it short: feed trials on run top-79 (wide feed wires, stages every
  30 um, the feed in LVT), other port buffer sizes for `near_rd_meta[0]`
  (-2.0 to -14.5 ps in the flow's timer, against -1.2 ps), and the ports
  stage's balance with 2 ps of setup margin, which changed no pin
  (`runs/top-83.rst`).
- Equivalence and RTL checks of the top: head stitching rewires the slices'
  `scan_in` pins. Stitching at the chains' tails (run top-65,
  `runs/patches/scan-tails.patch`, which applies at commit ef0c8b4) passes
  both, but that layout's timing was not closed.
- Flat timing and the clock offset across the boundary (top-83 with
  slice-42): setup meets (+3.4 ps at SS); hold misses by 5.5 ps at FF on
  near-memory inputs of every slice, which flat timing gives 5.5 ps or more
  of setup while the top's sign-off, through the slices' views, gives the
  same pins under 1 ps of window, so the views and flat timing place the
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
- Weaknesses: the top's hold at FF meets by 0.2 ps and its VSS drop by
  0.004 points of its 2.25% (run top-84), and its SLVT share is 24.1%
  (run top-83), against 28%; the slice's chains hold 1,601
  flip-flops against a ceiling now raised from 1,600 to 1,625 for the
  mends; rows that a macro keep-out cuts
  short are not checked by the flow; the bench run `mbist_reset` sees the
  slices' fail bits only where its probes are compiled (`make bench`, not
  the sign-off's bench); the flow's timer, with both corners loaded, reads
  the worst near-memory pin 1.2 ps worse than the sign-off in run
  top-84 (-1.2 ps against -0.027 ps), and measures neither port skew
  nor clock slew, so the moves stage's clock choice passed the flow and
  failed the sign-off.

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
