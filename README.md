# Mudminnow-SMAP

Mudminnow-SMAP is the transmit spatial mapper of a four-stream 802.11n access
point baseband, on IHP SG13G2 at 137.5 MHz. It takes constellation points one
stream at a time, broadcasts them tone by tone to four identical chain
partitions (`smap_chain`, one hardened layout used four times), and each chain
maps them by its row of the steering matrix, runs a 64- or 128-point IFFT and
reads out cyclic prefix and samples. The top (`smap`) also generates the
legacy and HT preambles, applies the HT cyclic shifts, loads new matrices from
the beamforming unit, and carries the receive front end's 104-bit bus through
all four partitions.

<img src="runs/img/chain-place-1.png" width="200" alt="placed chain partition">

*The chain partition after its first placement (run chain-place-1).*

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass; the partition is placed. Routing, GDS and sign-off of both
levels are still open (see `signoff/pending` and below).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, placed partition, slow corner | 7.27 ns | WNS +0.36 ns (ideal clocks, placement) | chain-place-1, 4d27011 |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles | bench workload, e50abdf |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles | bench workload, e50abdf |
| cells per partition (estimate 15,000) | planned 30,000 | 14,264 with `LANES=1` | chain-synth-1, 4d27011 |
| top's own cells (estimate 11,000) | planned 22,000 | 9,026 | first top synthesis, stand-in partition view |
| partition utilization at start | 53% | 55% after placement | chain-place-1, 4d27011 |
| partition aspect | about 1:1.3 | 902.4 x 1,171.8 um core (1:1.30) | chain-place-1, 4d27011 |
| flat setup and hold, both modes, extracted | met | not yet run | |
| static IR drop, 1.5% per level | 3% per rail | not yet run | |
| top outline, channels | 2.5:1, at most 20 um | floorplan written, not yet placed on real views | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and our own models of the two SRAM macros |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator and the generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode, and the partition's port budgets |
| `flow/` | floorplan, pins, power grid, scan and stage scripts of both levels |
| `tools/` | the tool layer: command lines, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of both levels, locked limits, open items |
| `doc/` | the plan, the interface, integration notes, the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the front-end
sign-off (lock, design, bench, mutants) of both levels, the partition through
global placement with its floorplan and constraint checks, the equivalence of
the placed partition against the RTL, and the early sign-off of the placed
partition. `make chain-place` and `make top-place` build the two levels.

The project needs the machine's `signoff` command (the project's sign-off,
whose SIGNOFF PASS alone counts as signed off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator and Python 3.11. The reference model needs only the Python standard
library; its self-test (`python3 model/smap_model.py --selftest`) uses numpy.

`build/` holds every result and is not committed.
