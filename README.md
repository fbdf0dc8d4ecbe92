# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Floorplan of the top, run top-58](doc/images/msc_top_floorplan.png)

The picture is drawn from the final DEF of run top-58, the top's hand-off
layout: the eight slices in one row along the south edge, the strip with the
host and far-memory ports over them, the near band with the near-memory port
buffers under them, and the clock from its pin up the channel between slices
3 and 4 to the root and along the feeds to each slice. The routed layout is
in `doc/images/msc_top.png` (run top-57, the same cells and wires) and the
slice's in `doc/images/msc_slice.png` (run slice-23).

## Targets and results

The slice's hand-off layout is that of run slice-24, rebuilt as slice-27 and
signed off again under the current limits, with their die-area goal, in run
slice-30 (whole sign-off at commit bc2d9ec, `--record`): SIGNOFF PASS, 28
checks. The top's hand-off
layout is that of run top-58 (flow of commit 466db26, RTL of freeze at commit
228efb7), whose whole sign-off, run alone with `--record` at commit
14e8bf2, ends in SIGNOFF OPEN: 25 checks pass, and equiv, rtl, slack and
goals are open. The flow on main (commit 7619f37) now builds run top-74
from the same routed design: its ECO stage puts the top's clock tree in
SLVT, which tracks the slices' feeds between the corners, and a new ports
stage balances each slice port pin at its port buffer (`runs/top-66.rst`).
Its sign-off checks so far were run alone (slack, and on run top-73 clocks,
electrical and placement); its whole sign-off has not been run, so top-58
stays the hand-off layout until it has. Each figure names its run;
`runs/runs.csv` lists every run and `runs/` holds their records. The figures
are those of commit 7619f37.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +31.8 ps, hold +8.5 ps | slice-30, whole sign-off | met |
| Core clock, top | 833 ps | setup -5.6 ps (SS), hold -0.8 ps (TT) and -11.5 ps (FF), inputs of slices 0, 6 and 7 only | top-58, whole sign-off | open |
| Core clock, top, flow on main | 833 ps | setup +2.2 ps (SS), hold +1.8 ps (FF), every mode and corner | top-74, sign-off slack check alone | met (whole sign-off not run) |
| Core clock, top, placed | within 5% at placement | +9.0 ps | top-52 | met |
| Flat timing, both levels | 833 ps, clock offset at most 30 ps | setup -7.8 ps, hold -7.5 ps (SS) and -18.0 ps (FF); offset 57.0 ps (SS) and 51.8 ps (FF) | top-58 with slice-27, flat-timing script | open |
| Flat timing, flow on main | as above | setup -3.7 ps (SS), hold -6.1 ps (FF, slice 0's near-memory inputs, 6 to 7 ps below the slice view's figure); offset 59.1 ps (SS) and 73.4 ps (FF) | top-74 with slice-27, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.70 (seeds 1 to 20: 76.60 to 76.75) | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 (bench), 5,158 (final netlists, 48 of 48 single faults found) | bench `test=mbist`; top-57 with slice-27, `make mbist-sim` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-26, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 2.07%, VSS 2.24% | top-58, sign-off | met |
| Static IR drop, both levels | 3% | 2.77% | slice-26 and top-58, IR split check | met |
| SLVT share | at most 28% of cells | slice 3.7%, top 17.9% (top-57) and 20.2% (top-74) | slice-24, top-57, top-74 | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,847 | scan shift simulation, top-57 netlist | met |
| Die area | slice at most 16,407 um2, top at most 229,515 um2 | 16,406 and 229,510 | slice-30, top-58, sign-off | met |
| Partition utilization | 54% | 54% at the floorplan | slice-23 | met |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, routing checks clean | slice-28, top-58, sign-off | met |

## What is closed and what is open

Closed:

- Specification, interface, budgets, floorplan, review table (DR-01 to
  DR-24) and integration guide in `doc/`, protocol models (`make model`).
- RTL of both levels at full size, frozen at commit 228efb7. The testbench
  passes all twelve runs, in CI and in the sign-off command.
- The slice, signed off (slice-26, slice-28, and slice-30 under the current
  limits).
- Of the top's sign-off checks on run top-58, every check but slack, equiv
  and rtl passes, placement legality among them since the rows fill the core.
- The top's slack check on the flow of main (run top-74, check alone):
  every setup and hold item met in every mode and corner. The clocks,
  electrical and placement checks passed alone on run top-73, which differs
  from top-74 only in the threshold voltage of eight hold buffers.
- The hand-off views of both levels (`make views`), checked; the MBIST, scan
  shift and four-state simulations of the final netlists; the floorplan,
  channel, SLVT, bump and IR split checks. Each project check is seen to
  fail on a bad input.

Open (each stands in `signoff/pending` with its figure and reason):

- Slack of the top's hand-off layout top-58: near-memory inputs of slices
  0, 6 and 7 and host request data into slice 0. The window of each
  near-memory pin is derived in the Slice timing budgets document, section
  Near-memory windows: about 87 ps of the 260 ps go to on-chip variation,
  which the plan's 60 ps share left out (finding DR-24), and the LVT tree
  slowed down more between the corners than the outer slices' feeds.
  Registering the inputs in the near band (runs top-59 to top-64) was not
  adopted; the SLVT tree and the port buffer balance of runs top-66 to
  top-74 were (figures in the table above), and their whole sign-off is
  the next step.
- Equivalence and RTL checks of the top: open on top-58 because head
  stitching rewires the slices' `scan_in` pins. Stitching at the chains'
  tails (run top-65) passes both, but that layout's timing is not closed.
- Flat timing and the clock offset across the boundary (`runs/top-58.rst`).
- Read-hit bandwidth, 0.1 GB/s short: the response network serves a busy
  slice at most once in eight cycles (`runs/bench-bandwidth.rst`).
- The top's static drop passes with little margin: 2.24% (VSS) against its
  2.25% share in run top-58, where run top-47 read 1.12%. The cause of the
  rise has not been traced.
- The split of the top's 25,364 synthesized cells by unit against the plan's
  14,000 (the specification's section Sizing gives the totals).
- Surviving mutants: of the five thought equivalent, the equivalence tool
  disproved two through the slice's free MBIST pins and left three
  undecided (`runs/mutant-proofs.rst`, `tb/README.rst`).

The longer account of earlier runs is in `runs/history.rst`.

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
