# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Routed top](doc/images/msc_top.png)

The picture is the routed top of run top-39: the strip with the host and
far-memory ports on its north edge, over the eight slices, each with its
near-memory port at the south edge.

![Routed slice](doc/images/msc_slice.png)

The slice picture is from run slice-23: way 0 of the metadata cache on the
west edge, way 1 on the east, the line buffer over the near-memory port at
the south edge.

## Targets and results

The RTL is frozen at commit 228efb7 (see the specification, RTL freeze), and
the testbench figures come from commit 51d166a. Layout figures name their run,
and `runs/runs.csv` says which RTL each run used; figures marked sign-off are
those of the sign-off command. The hand-off layout of the top is that of run
top-39, judged by the whole sign-off run top-42 at commit 404df9d, which
ended in SIGNOFF FAIL after 4.4 hours (20 checks pass, routing, sdc,
constrained, exceptions and clocks among them).

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +31.8 ps, hold +8.5 ps | slice-23, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -141.6 ps on calibrated wires | top-39, placement | open |
| Core clock at SS, top, routed | 833 ps | setup -19.0 ps, hold -54.3 ps (SS) and -44.1 ps (FF), all on near-memory feedthroughs | top-42, sign-off | open |
| Flat timing, both levels | 833 ps | setup -35.4 ps, hold -65.9 ps (SS) and -44.4 ps (FF), near-memory ports of slice 7 | top-39 with slice-23, flat-timing script | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.65 to 76.72 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-23, sign-off | met |
| Static IR drop, top share | 2.25% | VDD 6.06%, VSS 7.30% | top-42, sign-off | open |
| Static IR drop, both levels | 3% | 7.83% (0.53% + 7.30%, added by hand; the check awaits the top's report) | slice-23, top-42 | open |
| SLVT share | at most 28% of cells | slice 3.7%, top 19.1% routed (23.1% at placement) | slice-23, top-39 | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,853 | floorplan check, top-39 | met |
| Partition utilization | 54% | 54% at the floorplan, 57.4% routed | slice-23 | met at the floorplan |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited, router checks clean | slice-23, top-42 (routing check run alone) | met |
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
- The slice, from synthesis to GDS: a whole sign-off run (slice-23) passes 25
  checks, with setup +31.8 ps, hold +8.5 ps, drop 0.53%, DRC and LVS clean,
  and its gate-level runs pass all 24 runs in a rerun of that layout.
- The top, from synthesis to GDS (run top-39). In its whole sign-off run
  (top-42, all three modes) bench, coverage, gate-level runs (24 of 24),
  crossings, LVS, grid, power, DRC (475 of 2,375 windows), parasitics,
  corners, electrical and macros pass.
- The top's mutation scores: 28 of 30 over all modules (93.3%) and 15 of 20
  (75%) in the control group, with the testbench of commit 51d166a.
- Four-state check after reset, scan shift simulation through every chain,
  floorplan, channel, SLVT and IR split checks, and flat timing, each seen
  to fail on a bad input.

Open (each stands in `signoff/pending` with its figure):

- The top's timing misses only on the near-memory feedthroughs (run top-42):
  setup -19.0 ps at SS into slice 6 and hold -54.3 ps at SS and -44.1 ps at
  FF into slice 7. Run top-41 shows why moving the slices' clocks cannot
  close them: the near-memory inputs leave a window of -20 to +8 ps per
  slice between setup at SS and hold at FF, set by the slice's own input
  budget and hold buffers, the band buffer and 5% OCV on clock paths of about
  580 ps. The next step is a wider window inside the slice, then a top clock
  tree that keeps the slices balanced through routing.
- The top's static drop is 6.06% on VDD and 7.30% on VSS against its share
  of 2.25% (run top-42). The top's own cells see up to 4.6%, so its M8 and
  M9 mesh and the bump feeds need widening, which takes a new top layout.
- Flat timing fails on the same ports, and on a clock offset of up to 142.6
  ps between port flip-flops across the boundary (slice 7 against the far
  relay).
- Placed timing of the top on calibrated wires is -141.6 ps, short of the 5%
  goal at placement.
- The sign-off placement check stops inside its legality check on the top's
  rows, which leave a gap over the slices between the band and the strip; the
  layout flow's own legality check on the final database stands in. This is
  a fault of the command (tried again with signoff 1.6d).
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching, which `[[inserted]]` cannot name (a fault of the
  command, tried again with signoff 1.6d); the scan shift simulation of the
  routed netlists stands in.
- Read-hit bandwidth 76.65 to 76.72 GB/s against 76.8.
- The slice catches 25 of 30 mutants over all modules (26 needed); the
  survivors are listed with their reasons in `signoff/pending`.
- The testbench's twelve runs took 38.9 to 41.2 s in the sign-off command
  on a loaded machine, at the limit of 40 s; the random run was cut from
  600 to 420 accesses to pay for the new checks.

- Run top-42 also failed the levels check, because the slice's sign-off
  report (slice-23) predates the last slice RTL change (commit 228efb7), and
  the record check, because the top's figures were not yet written to
  `runs/signoff.csv` with `--record`. A new whole slice run and a top run
  with `--record` close both.

Neither level is signed off.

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
| `make signoff` | Every level from a clean checkout to GDS, sign-off, and the checks above |
| `make model` | The two protocol models (outside CI) |

Outputs go to `build/`, which you can make a link to a scratch folder.

## Documents

The specification is in `doc/` (start at `doc/index.rst`), the run table and
records in `runs/`, and the open sign-off items in `signoff/pending`.
