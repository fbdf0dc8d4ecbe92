# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Routed top](doc/images/msc_top.png)

The picture is the routed top of run top-47, the hand-off layout: the strip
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
ccf69ce: SIGNOFF PASS, 27 checks. The top was last signed off whole in run
top-46 on the layout of run top-45 (commit a509346), which ended in SIGNOFF
FAIL after 4.3 hours: 22 checks pass, and slack, drop, bandwidth and the
command's own faults stay open. The top's hand-off layout is now that of run
top-47 (commit 95ee0ab), with a denser supply mesh and the flow's wire
extraction matched to sign-off's. It was judged by the sign-off command's
ir, slack, electrical, clocks, drc, lvs, grid and routing checks, each run
alone: the drop, clocks, electrical and layout checks pass and slack is open.
Its whole sign-off is still to run.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +31.8 ps, hold +8.5 ps | slice-26, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -141.6 ps on calibrated wires | top-47, placement | open |
| Core clock at SS, top, routed | 833 ps | setup -7.1 ps (SS), hold -10.6 ps (TT) and -26.0 ps (FF), near-memory inputs | top-46, sign-off of top-45 | open |
| Core clock, top, hand-off layout | 833 ps | setup -26.3 ps (SS, slice 7's MBIST result to the centre), hold -2.6 ps (SS), -9.8 ps (TT) and -17.1 ps (FF), near-memory inputs of slice 0 | top-47, sign-off slack check | open |
| Flat timing, both levels | 833 ps | setup -23.2 ps, hold -13.5 ps (SS) and -25.6 ps (FF); clock offset 152.2 ps against 30 | top-47 with slice-24, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.65 to 76.72 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-26, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 1.27%, VSS 1.12% (3.10% and 3.05% in top-44) | top-47, sign-off drop check | met |
| Static IR drop, both levels | 3% | 1.80% (0.525% + 1.275%) | slice-26, top-47, IR split check | met |
| SLVT share | at most 28% of cells | slice 3.7%, top 18.4% routed (23.1% at placement) | slice-24, top-47 | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,853 | floorplan check, top-39 | met |
| Partition utilization | 54% | 54% at the floorplan, 57.4% routed | slice-23 | met at the floorplan |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, router checks clean | slice-25, top-46 and top-47, sign-off | met |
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
- The top, from synthesis to GDS (runs top-45 and top-47). In its whole
  sign-off run top-46 (layout of top-45), bench, coverage, mutants, gate-level
  runs (24 of 24), crossings, LVS, grid, power, DRC, parasitics, corners,
  electrical, macros, exceptions, constrained, sdc, routing and levels pass.
  On the hand-off layout of top-47, the drop (1.27% and 1.12%), clocks, electrical,
  DRC, LVS, grid and routing checks pass, each run alone.
- Static drop of both levels together: 1.80% against 3% (IR split check on
  slice-26 and top-47).
- Port skew: every port register is within 41.65 ps of the mean (clocks
  check of runs top-46 and top-47).
- The flow's final report of the top now reads sign-off's slack within
  1.1 ps, since its wire extraction runs as sign-off's does (run top-47).
- Four-state check after reset, scan shift simulation through every chain,
  floorplan, channel, SLVT, bump-source and IR split checks, and flat timing,
  each seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure):

- Timing of the top (run top-47): setup misses by 26.3 ps at SS on slice 7's
  MBIST result to the centre, a chain of BUFx2 repeaters that the ECO's
  repair left, and hold by 2.6 ps (SS), 9.8 ps (TT) and 17.1 ps (FF) on slice
  0's near-memory inputs. The near-memory windows of slices 0 and 7 are
  shorter than setup at SS and hold at FF need together (see
  `runs/top-47.rst`).
- Flat timing (layouts of top-47 and slice-24): setup -23.2 ps, hold
  -25.6 ps at FF, and a clock offset between port flip-flops across the
  boundary of up to 152.2 ps against the script's 30 ps.
- Placed timing of the top on calibrated wires is -141.6 ps, short of the 5%
  goal at placement. The routed design meets every strip path, and the same
  placement timed with the layers that the router gives long nets meets
  (`runs/top-43.rst`). On the final netlist of top-45, the calibrated
  estimate reads -270.5 ps where the extracted wires read -7.0 ps, so the
  calibration overstates, but it has not been replaced.
- The sign-off placement check stops inside its legality check on the top's
  rows, which leave a gap over the slices between the band and the strip; the
  layout flow's own legality check on the final database stands in. This is
  a fault of the command (seen again in run top-46).
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching, which `[[inserted]]` cannot name (a fault of the
  command, seen again in run top-46); the scan shift simulation of the
  routed netlists stands in.
- Read-hit bandwidth 76.65 to 76.72 GB/s against 76.8.
- Three slice mutants survive (0, 15 and 24). No run showed a difference at
  the ports, so they are thought equivalent, but none is proved.
- The testbench's twelve runs, with the new checks, took 29.9 s in the
  sign-off command on a lightly loaded machine and 39.4 s on four loaded
  cores, against the limit of 40 s.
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
