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

Bench figures come from commit 228efb7, the last change to the RTL and the
testbench. Layout figures name their run, and `runs/runs.csv` says which RTL
each run used; figures marked sign-off are those of the sign-off command.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +31.8 ps, hold +8.5 ps | slice-23, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -141.6 ps on calibrated wires | top-39, placement | open |
| Core clock at SS, top, routed | 833 ps | setup -19.0 ps, hold -54.3 ps (SS) and -44.1 ps (FF), all on near-memory feedthroughs | top-40, sign-off | open |
| Hit: host request to near read command | at most 8 cycles | 7 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 9 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.65 to 76.72 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-23, sign-off | met |
| Static IR drop, top share | 2.25% | not finished when this commit was made | top-40, sign-off | open |
| SLVT share | at most 28% of cells | slice 3.7%, top 19.1% routed (23.1% at placement) | slice-23, top-39 | met |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,853 | floorplan check, top-39 | met |
| Partition utilization | 54% | 54% at the floorplan | slice-23 | met at the floorplan |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited | sign-off routing | met at the slice; the top's routing check had not finished in run top-40 |
| In-flight entries per slice | 8 to 24 | 8 (29,060 cells from synthesis) | slice-23, sign-off | set |

## What is closed and what is open

Closed:

- Specification, interface, review table (DR-01 to DR-23) and integration
  notes in `doc/`; two protocol models (`make model`), each passing and each
  broken variant failing.
- RTL of both levels at full size: eight slices of 8 in-flight entries, 48
  SRAMs behind wrappers with MBIST collars. The top registers every crossing
  of the strip once in the middle of each half (run top-39). The top-level
  testbench passes all twelve runs in the simulator and in the sign-off
  command, and the random run passes seeds 1 to 30 in a sweep
  (`make random-seeds`, outside CI).
- Two slice faults that the seed sweep found, lost writebacks and a livelock
  of the evictor behind retrying lookups, are fixed (run slice-23), each with
  a run that failed before the fix.
- The slice, from synthesis to GDS: a whole sign-off run (slice-23) passes 25
  checks, with setup +31.8 ps, hold +8.5 ps, drop 0.53%, DRC and LVS clean.
  Its gate-level runs failed at time 0 on an assertion of the top's RTL; with
  that fixed, a gate-level run of the same layout passes all 24 runs.
- Four-state check after reset, scan shift simulation through every chain,
  floorplan, channel and SLVT checks, each seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure):

- The top's timing at sign-off (run top-40) misses only on the near-memory
  feedthroughs: setup -19.0 ps at SS into slice 6 (579 endpoints) and hold
  -54.3 ps at SS and -44.1 ps at FF into slice 7 (242 to 268 endpoints),
  whose registers are clocked after the top's mean while those inputs'
  minimum delay is 0. The buffers in the band under each slice are kept as
  they are, so the ECO did not repair them. Every path of the strip meets.
  Placed timing on calibrated wires is -141.6 ps, short of the 5% goal at
  placement.
- The top's gate-level runs failed at time 0 on the slice's new evictor
  assertion (run top-40); the assertion now starts at the first reset, and
  the gate-level runs of the top have not been run again.
- The sign-off placement check stops inside the legality check on the top's
  rows, which leave a gap over the slices between the band and the strip; the
  layout flow's own legality check on the final database stands in.
- Read-hit bandwidth 76.65 to 76.72 GB/s against 76.8.
- Mutation scores: the slice catches 23 of 30 mutants over all modules (26
  needed); the top's scores are in `signoff/pending`.
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching.
- Flat timing across both levels has a script but no run; RTL freeze is not
  declared.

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
| `make model` | The two protocol models (outside CI) |

Outputs go to `build/`, which you can make a link to a scratch folder.

## Documents

The specification is in `doc/` (start at `doc/index.rst`), the run table and
records in `runs/`, and the open sign-off items in `signoff/pending`.
