# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Routed top](doc/images/msc_top.png)

The picture is the routed top of run top-45, the hand-off layout: the strip
with the host and far-memory ports on its north edge, over the eight slices,
each with its near-memory port at the south edge.

![Routed slice](doc/images/msc_slice.png)

The slice picture is from run slice-23: way 0 of the metadata cache on the
west edge, way 1 on the east, the line buffer over the near-memory port at
the south edge.

## Targets and results

The RTL is frozen at commit 228efb7 (see the specification, RTL freeze), and
the testbench figures come from commit ccf69ce. Layout figures name their run,
and `runs/runs.csv` says which RTL and commit each run used; figures marked
sign-off are those of the sign-off command. The slice's hand-off layout is
that of run slice-24, signed off in run slice-26 with the testbench of commit
ccf69ce: SIGNOFF PASS, 27 checks. The top was signed off whole in run
top-44 on the layout of run top-43 (commit e39ba45), which ended in
SIGNOFF FAIL after 4.4 hours: 21 checks pass, the clocks check fails on one
port register, and slack, drop, bandwidth and the command's own faults stay
open. The top's hand-off flow is now that of run top-45 (commit
c45b014), which adds a clock feed of its own for each slice; its timing is
judged by the sign-off command's slack and electrical checks alone (slack 57
of 63 items, electrical passes), and its whole sign-off is still to run.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +31.8 ps, hold +8.5 ps | slice-26, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -141.6 ps on calibrated wires | top-39, placement | open |
| Core clock at SS, top, routed | 833 ps | setup -18.8 ps, hold -79.0 ps (SS) and -54.1 ps (FF), all on near-memory feedthroughs | top-44, sign-off of top-43 | open |
| Core clock, top with slice feeds | 833 ps | setup -7.1 ps (SS), hold +7.4 ps (SS), -10.6 ps (TT) and -26.0 ps (FF), near-memory inputs of slices 0, 1 and 7 | top-45, sign-off slack check | open |
| Flat timing, both levels | 833 ps | setup -35.4 ps, hold -65.9 ps (SS) and -44.4 ps (FF), near-memory ports of slice 7 | top-39 with slice-23, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.65 to 76.72 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-26, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 3.10%, VSS 3.05% (6.06% and 7.30% before the wider mesh) | top-44, sign-off | open |
| Static IR drop, both levels | 3% | 3.62% (0.53% + 3.10%) | slice-26, top-44, IR split check | open |
| SLVT share | at most 28% of cells | slice 3.7%, top 15.0% routed (23.1% at placement) | slice-24, top-45 | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,853 | floorplan check, top-39 | met |
| Partition utilization | 54% | 54% at the floorplan, 57.4% routed | slice-23 | met at the floorplan |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, router checks clean | slice-25, top-44, sign-off | met |
| In-flight entries per slice | 8 to 24 | 8 (29,060 cells from synthesis) | slice-23, sign-off | set |

The outline at RTL freeze is a slice of 108.702 x 150.930 um and a die of
942.408 x 243.540 um (229,514 um2), with channels of 8.082 um and a strip of
79.92 um. The specification's section Die size derives it.

## What is closed and what is open

Closed:

- Specification, interface, review table (DR-01 to DR-23) and integration
  notes in `doc/`; two protocol models (`make model`), each passing and each
  broken variant failing.
- RTL of both levels at full size, frozen at commit 228efb7: eight slices of
  8 in-flight entries, 48 SRAMs behind wrappers with MBIST collars. The
  top-level testbench passes all twelve runs in the simulator and in the
  sign-off command, and the random run passes seeds 1 to 30 in a sweep
  (`make random-seeds`, outside CI). CI runs the coverage check from freeze
  on (lines above 99% and branches above 98.7%).
- The slice is signed off: the whole sign-off run slice-26 ends in SIGNOFF
  PASS with 27 checks, setup +31.8 ps, hold +8.5 ps, drop 0.53%, DRC and LVS
  clean, all 24 gate-level runs and 27 of 30 mutants, and its figures are
  recorded in `runs/signoff.csv`.
- Mutation scores with the testbench of commit ccf69ce: the slice catches 27
  of 30 over all modules (90%) and 16 of 20 in the control group, the top 28
  of 30 (93.3%) and 15 of 20 (75%).
- The top, from synthesis to GDS (runs top-43 and top-45). In its whole
  sign-off run top-44, bench, coverage, mutants, gate-level runs (24 of 24),
  crossings, LVS, grid, power, DRC (475 of 2,375 windows), parasitics,
  corners, electrical, macros, exceptions, constrained and sdc pass.
- Four-state check after reset, scan shift simulation through every chain,
  floorplan, channel, SLVT, bump-source and IR split checks, and flat timing,
  each seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure):

- Timing of the top on the near-memory feedthroughs. In run top-44 the tree
  builder left slice 7's clock pin 103 ps late and slice 5's early, so hold
  into slice 7 missed by 79.0 ps at SS and 54.1 ps at FF and setup into slice
  5 by 18.8 ps. Run top-45 feeds each slice from the root through its own
  chain and trims it after routing, which brings the flow to setup -13.4 ps
  and FF hold -14.2 ps, and the sign-off command's FF hold to -26.0 ps. The
  long feeds of slices 0, 1, 6 and 7 still run about 20 ps late at FF when on
  time at SS, so those slices cannot meet setup at SS and hold at FF on their
  near-memory inputs together (see `runs/top-45.rst`).
- The top's static drop is 3.10% on VDD and 3.05% on VSS against its share of
  2.25% (run top-44), after the wider M8 and M9 mesh and the bump pads halved
  it. The top's own cells see at most 1.94%, so the rest lies between the
  mesh and the slices' M6 straps, which the next layout must widen. Both
  levels together give 3.62% against 3%.
- One port register of the top, the core reset synchronizer's output, is
  clocked 48.4 ps after the port registers' mean against 41.65 ps (run
  top-44).
- Flat timing fails on the near-memory ports and on a clock offset of up to
  142.6 ps between port flip-flops (layouts of top-39 and slice-23); it has
  not been run on the later layouts.
- Placed timing of the top on calibrated wires is -141.6 ps, short of the 5%
  goal at placement. The routed design meets every strip path, and the same
  placement timed with the layers that the router gives long nets meets, but
  the calibration has not been measured again (`runs/top-43.rst`).
- The sign-off placement check stops inside its legality check on the top's
  rows, which leave a gap over the slices between the band and the strip; the
  layout flow's own legality check on the final database stands in. This is
  a fault of the command (seen again in run top-44).
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching, which `[[inserted]]` cannot name (a fault of the
  command, seen again in run top-44); the scan shift simulation of the
  routed netlists stands in.
- Read-hit bandwidth 76.65 to 76.72 GB/s against 76.8.
- Three slice mutants survive (0, 15 and 24). No run showed a difference at
  the ports, so they are thought equivalent, but none is proved.
- The testbench's twelve runs, with the new checks, took 29.9 s in the
  sign-off command on a lightly loaded machine and 39.4 s on four loaded
  cores, against the limit of 40 s.
- The top's levels check in run top-44 read the slice's report of run
  slice-25, which was OPEN on the mutation score; the slice has passed since
  (slice-26), and the next top run will read that report.

The slice is signed off (run slice-26); the top is not.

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
| `make eqcheck-slice` | Equivalence of the synthesized slice and its RTL |
| `make synth-top`, `make place-top` | The same for the top, with the slice abstract |
| `make bench` | Every run of the top-level testbench in Verilator |
| `make random-seeds` | The random run over seeds 1 to 30 in the simulator (outside CI) |
| `make xcheck`, `make scan-sim-slice` | Four-state check after reset, scan shift simulation |
| `make check-floorplan` | Placed design and settings against the floorplan and scan targets |
| `make flat-timing` | Both levels timed flat from their final netlists and SPEF, every mode at SS and FF |
| `make check-ir-split` | Both levels' static drop together, from their sign-off reports |
| `make check-bumps` | The sign-off configuration's bump sources against the routed top's M9 straps |
| `make signoff` | Every level from a clean checkout to GDS, sign-off, and the checks above |
| `make model` | The two protocol models (outside CI) |

Outputs go to `build/`, which you can make a link to a scratch folder.

## Documents

The specification is in `doc/` (start at `doc/index.rst`), the run table and
records in `runs/`, and the open sign-off items in `signoff/pending`.
