# Rockface-MSC

Rockface-MSC is the memory-side page cache of a CXL memory expander. It keeps
64 GB of DDR5 as a direct-mapped cache of 4 KB pages in front of 1 TB of
persistent media, in ASAP7 at 1.2 GHz. The block is one top level, `msc_top`,
with eight copies of one hardened slice, `msc_slice`, one per DDR5
subchannel, and 48 SRAMs. This repository holds its RTL, testbench,
constraints, layout scripts and sign-off configuration, as handed to chip
integration.

![Placed slice](doc/images/msc_slice.png)

The picture is the slice of run slice-11 after detailed placement: way 0 of
the metadata cache on the west edge, way 1 on the east, the line buffer over
the near-memory port at the south edge.

## Targets and results

Figures come from commit COMMIT_ID unless a row names another run. Runs are
listed in `runs/runs.csv`; layout figures are those of the sign-off command.

| Target (statement of work) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, slice | 833 ps | setup +27.9 ps, hold +7.5 ps | slice-18, sign-off | met |
| Core clock at SS, top, placed | 833 ps (within 5% at placement) | WNS -72 ps | top-26, placement | open |
| Core clock at SS, top, routed | 833 ps | WNS -647 ps (before the merge-stage registers) | top-25 | open |
| Hit: host request to near read command | at most 8 cycles | 6 | bench `test=latency` | met |
| Fill: critical sector to host response | at most 10 cycles | 8 | bench `test=latency` | met |
| Read-hit bandwidth | at least 76.8 GB/s | 76.6 to 76.77 | bench `test=workload` | open |
| MBIST run over all 48 macros | at most 16,000 cycles | 5,160 | bench `test=mbist` | met |
| Static IR drop, slice share | 0.75% | 0.52% | slice-18, sign-off | met |
| Static IR drop, top share | 2.25% | not yet measured | top-25 | open |
| SLVT share | at most 28% of cells | slice 4.1%, top 28.3% | slice-11, top-25 | top open |
| Scan chains | at most 32, none over 2,000 | 32, longest 1,750 (slice chains 1,585 and 1,586) | scan simulation, floorplan check | met |
| Partition utilization | 54% | 55.6% | slice-11 | met within the check's tolerance |
| Channels between partitions | at most 12 um | 8.08 um | floorplan check | met |
| Layers | partitions M1-M6, top M7, power M8-M9 | as limited | sign-off routing | met at the slice |
| In-flight entries per slice | 8 to 24 | 8 (30,667 cells, 6,375 flip-flops) | first synthesis | set |


## What is closed and what is open

STATUS_TEXT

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
