# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-79](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-79, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-79) and the slice's in
`doc/images/msc_slice.png` (run slice-36).

## Targets and results

Both levels were laid out again from the RTL of commit 4903234, which mends
refused writes, the order among in-flight entries, the slice's MBIST fail
bits through reset and two of the top's status crossings. The slice's
hand-off layout is run slice-36 (flow of commit e7ae2f9) and the top's is
run top-79 (flow of commit d7dac1a), on slice-36's views. Their whole
sign-offs were run one after the other with `--record`: the slice's (run
slice-37, at commit 772b097) ends in SIGNOFF PASS with 28 checks passing,
and the top's (run top-80, at commit 9a88d9b) ends in SIGNOFF FAIL with 25
checks passing: slack fails on slice 0's near-memory inputs, and equiv, rtl
and goals are open on their listed rows. The top flow on main differs from
that of commit d7dac1a only in comments (commit 19b7a4d).
Each figure names its run; `runs/runs.csv` lists every run and `runs/`
holds their records (`runs/slice-36.rst`, `runs/top-79.rst` for this
pass). The figures are those of the commit that records run top-80.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +30.5 ps, hold +6.2 ps | slice-37, whole sign-off | met |
| Core clock, top | 833 ps | func and mbist: setup -5.3 ps (SS), hold -8.9 ps (FF), +11.1 ps (SS), +9.3 ps (TT), every miss on a near-memory input of slice 0; shift met | top-80, whole sign-off | open |
| Core clock, top, placed | within 5% at placement | +7.3 ps | top-79 | met |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup -21.2 ps (SS), hold -18.6 ps (FF); offset 65.0 ps (SS) and 51.7 ps (FF) | top-79 with slice-36, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.70 (seed 1) | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-79 with slice-36, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | VDD 0.525%, VSS 0.519% | slice-37, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 2.069%, VSS 2.244% | top-80, sign-off | met |
| Static IR drop, both levels | 3% | 2.769% | slice-37 and top-80, IR split check | met |
| SLVT share | at most 28% of cells | slice 3.6%, top 14.1% | slice-36, top-79, final DEF | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,854 | scan shift simulation, top-79 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,514 | slice-37, top-80, sign-off | met |
| Partition utilization | 54% | 54.6% at the floorplan, in the outline frozen at 54% | slice-36 | met (within the floorplan check's 3 points) |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check, top-79 | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-37, top-80, sign-off | met |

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
- The slice's whole sign-off (run slice-37): SIGNOFF PASS, 28 checks,
  slack (setup +30.5 ps, hold +6.2 ps), static drop (VDD 0.525%, VSS
  0.519%), DRC, LVS, equivalence, gate-level runs, crossings and mutants
  among them.
- Of the top's sign-off checks in run top-80, 25 pass: crossings (with the
  `ack_last` entry), levels (on the slice's PASS), IR drop (VDD 2.069%, VSS
  2.244%), clocks, routing, DRC, LVS, placement, grid, macros, electrical,
  corners, power (514.5 mW), gate-level runs, coverage and mutants among
  them. The static drop of both levels together is 2.769% against 3%
  (`make check-ir-split`).
- The hand-off views of both levels (`make views`, checked); the MBIST,
  scan shift and four-state simulations of the final netlists; the
  floorplan, channel, bump and SLVT checks, the last on the final DEF of
  each level. Each project check is seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason, or is
listed here):

- The top's sign-off slack in run top-80: setup -5.3 ps at SS (21
  endpoints) and hold -8.9 ps at FF (80 endpoints) in the func and mbist
  modes, every one a near-memory input of slice 0. Slice 0's clock feed,
  eight SLVT stages over 409 um, reaches its pin 5.9 ps after the aim at
  the slow corner and 15.8 ps after it at the fast one (its delay scales
  less between the corners than the tree's; the arrivals were read, the
  split between wire and cell delay was not), and the window trims have no
  stage there to remove
  (`runs/top-79.rst`); the flow's timer read the same pins -3.9 and
  -8.9 ps short. In a timer probe 26 of slice 0's 134 near-memory inputs
  have windows (setup at SS plus hold at FF) below zero, the least -6.3 ps,
  which no port buffer can mend: slice 0's feed needs delay that grows more
  between the corners (slower twins or shorter stages), with its outputs
  checked against it. In a timer trial the feed in LVT raised the least
  input window to +20.5 ps and left the outputs' at +31.9 ps; the window
  trim, which keeps the least slack rather than the least window, takes no
  such move. Not laid out in this pass. The feeds of SLVT stages with a tree delay sized to them put the
  windows of slices 3 and 4, short in run top-75, above zero.
- Equivalence and RTL checks of the top: head stitching rewires the slices'
  `scan_in` pins. Stitching at the chains' tails (run top-65,
  `runs/patches/scan-tails.patch`, which applies at commit ef0c8b4) passes
  both, but that layout's timing was not closed.
- Flat timing and the clock offset across the boundary: setup -21.2 ps at
  SS on the core reset release to `far_req_valid`, hold -18.6 ps at FF on
  slice 0's near-memory inputs, offsets of 65.0 and 51.7 ps against 30 ps
  (top-79 with slice-36).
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
  the sign-off's bench); in run top-76 the sign-off found met near-memory
  pins that the flow's timer read up to 12 ps short, a difference that was
  not traced (in run top-80 the two agree within 1.4 ps).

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
