# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Routed slice](doc/images/msc_slice.png)

The picture is the routed slice of run slice-16: way 0 of the metadata cache
on the west edge, way 1 on the east, the line buffer over the near-memory
port at the south edge.

## Targets and results

Bench figures come from commit 4743fd6, the last change to the RTL and the
testbench. Layout figures name their run, and `runs/runs.csv` says which RTL
each run used; figures marked sign-off are those of the sign-off command.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +26.7 ps, hold +6.9 ps | slice-20, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -72 ps | top-26, placement | open |
| Core clock at SS, top, routed | 833 ps | setup -617 ps, hold -24 ps (RTL before the merge-stage registers) | top-25, sign-off | open |
| Hit: host request to near read command | at most 8 cycles | 6 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 8 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.6 to 76.77 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.53% | slice-20, sign-off | met |
| Static IR drop, top share | 2.25% | not yet measured | top-25 | open |
| SLVT share | at most 28% of cells | slice 4.1%, top 25.7% routed (28.3% at placement) | slice-11, top-25 | met routed, open at placement |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,750 (slice chains 1,585 and 1,586) | scan simulation, floorplan check | met |
| Partition utilization | 54% | 54% at the floorplan, 57.2% after the tree, repair and taps | slice-20 | met at the floorplan |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited | sign-off routing | met at the slice |
| In-flight entries per slice | 8 to 24 | 8 (30,124 cells, 6,375 flip-flops) | slice-20 synthesis | set |

## What is closed and what is open

Closed:

- Specification, interface, review table (DR-01 to DR-23) and integration
  notes in `doc/`; two protocol models (`make model`), each passing and each
  broken variant failing.
- RTL of both levels at full size: eight slices of 8 in-flight entries, 48
  SRAMs behind wrappers with MBIST collars. The top-level testbench passes all
  twelve runs in the simulator and in the sign-off command, with 90% coverage.
- The slice, from synthesis to GDS: a whole sign-off run (slice-20) passes
  25 checks, with setup +26.7 ps, hold +6.9 ps, drop 0.53%, DRC and LVS
  clean. Its one failing gate-level run named the failing macro by a path
  that the flattened netlist renames; with the fix, a later gate-level run
  of the same layout passes all 24 runs.
- Four-state check after reset, scan shift simulation through every chain,
  floorplan, channel and SLVT checks, each seen to fail on a bad input.

Open (each stands in `signoff/pending` with its figure):

- The top's timing. Routed at -617 ps setup and -24 ps hold (run top-25); registering each merge
  stage's select beside its slice brought placement from -150 to -72 ps
  (top-26), still short of the 5% goal, and the top has not been routed on
  that RTL.
- Read-hit bandwidth 76.6 to 76.77 GB/s against 76.8.
- Mutation scores: the slice catches 25 of 30 mutants over all modules (26
  needed) and 16 of 20 in control logic; the top catches 22 of 30 and 12 of
  20 (26 and 14 needed).
- The top's equivalence and RTL checks see the slices' scan inputs rewired
  by scan stitching, and its layout is older than the slice views.
- Flat timing across both levels has a script but no run; RTL freeze is not
  declared, and the die outline is a first plan (938.84 x 239.22 um).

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
| `make xcheck`, `make scan-sim-slice` | Four-state check after reset, scan shift simulation |
| `make check-floorplan` | Placed design and settings against the floorplan and scan targets |
| `make model` | The two protocol models (outside CI) |

Outputs go to `build/`, which you can make a link to a scratch folder.

## Documents

The specification is in `doc/` (start at `doc/index.rst`), the run table and
records in `runs/`, and the open sign-off items in `signoff/pending`.
