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

<img src="runs/img/top-final-6.png" width="480" alt="routed top level with its four partitions">

*The routed top: the stream-bank strip on the north, the four partition
instances of one layout below it, the sample ports on the south edge (run
top-final-6).*

**Status: signed off, release 1.0 (commit e265bbd).** Both levels end at
SIGNOFF PASS from whole runs (29 checks for `smap_chain`, 30 for `smap`), also
under the release bars, on one partition database built from an empty folder.
The assembly meets setup and hold flat in both modes at both corners, and
every partition port group meets budget version 2 at all four instances. The
release notes are in [doc/release-notes.rst](doc/release-notes.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks | chain-final-3, top-final-6 |
| core clock, slow corner, 5% OCV | 7.27 ns, setup met | flat +0.111 ns; partition +0.111, top +0.375 | flat-6 |
| hold, fast corner (50 ps uncertainty) | met | flat +0.062 ns (func and shift) | flat-6 |
| scan shift clock | 25 MHz | flat setup +3.450 ns at 40 ns | flat-6 |
| APB clock | 50 MHz, asynchronous | signed off at 20 ns, crossings pass | top-final-6 |
| partition port budgets, worst instance | version 2 | every group met; least margin `scan_out` +0.014 ns | flat-6 |
| four instances of one unchanged partition database | one database | `make check-database`: 15 of 15 | release 1.0 |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles | bench workload |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles (996 for greenfield HT-SIG, 40 MHz, 4 streams) | bench workload |
| same first-sample cycle on all four chains | every field | every field of 11 runs | bench |
| cells per partition (estimate 15,000) | planned 30,000 | 14,250 with `LANES=1` | chain-final-3 |
| top's own cells (estimate 11,000) | planned 22,000 | 8,974 | top-final-6 |
| partition utilization at start | 53% | 52.9% at the floorplan | chain-final-3 |
| partition outline | about 1:1.3 tall, at most 1,100,000 um2 | 912.5 x 1,190.7 um (1:1.30), 1,086,490 um2 | chain-final-3 |
| top outline, channels | about 2.5:1, at most 5,800,000 um2, channels at most 20 um | 3,800 x 1,510 um (2.52:1), 5,738,000 um2, 19.7 um | top-final-6 |
| static IR drop | 3% per rail | partition 0.22%, top 0.23%, 0.45% together | chain-final-3, top-final-6 |
| power, workload, typical corner | none | 137.3 mW in all, 28.7 mW a partition | top-final-6, chain-final-3 |
| coverage | 90% lines and branches | 100% lines, 100% branches | chain-final-3, top-final-6 |
| mutants | 26 of 30, 14 of 20 | 28/30 and 15/20 at both levels | chain-final-3, top-final-6 |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat run of the same layouts. The release run from an empty
folder gave the same layouts, hash for hash in DEF and netlists
([runs/release-1.0/README.rst](runs/release-1.0/README.rst)). The run record
of the closure is [runs/2026-12-23-closure.rst](runs/2026-12-23-closure.rst).

### Partition port margins

Worst of the four instances against version 2, flat-6 (setup at the slow
corner, hold at the fast one). The full table, against both budget versions,
is [runs/release-1.0/margin_report.rst](runs/release-1.0/margin_report.rst).

| group | worst pin, setup | setup margin (ns) | hold margin (ns) |
|---|---|---|---|
| `bc_*` | u_chain0/bc_xf_half[0] | +0.696 | +0.068 |
| `mw_*` | u_chain3/mw_data[0] | +0.464 | +0.058 |
| `cfg_*` | u_chain1/cfg_lcs[1] | +0.790 | +0.099 |
| `rst_n` | u_chain3/rst_n | +0.545 | +0.166 |
| `smp_*` | u_chain1/smp_data[1] | +1.396 | +0.126 |
| `ft_in*` | u_chain3/ft_in[42] | +0.229 | +0.106 |
| `ft_out*` | u_chain2/ft_out[83] | +0.229 | +0.077 |
| `scan_in*` | u_chain0/scan_in[3] | +0.830 | +0.212 |
| `scan_out*` | u_chain2/scan_out[2] | +0.014 | +0.172 |

## Open items

`signoff/pending` holds two rows, both from the comparison of the top timed
on the partition views with the flat run (`make abstract-compare`). Neither is
a timing miss, since the flat run meets both paths:

| item | figure | cause |
|---|---|---|
| `rst_n` in shift mode | views read 1.207 ns more slack than flat (flat slack 12.8 ns) | the view's recovery arc holds the partition's clock insertion, which the top's shift-mode max delay on `rst_n` ignores |
| `smp_*` hold, fast corner | views read 0.027 ns more (flat hold slack 0.279 ns) | 0.023 ns of it is the top's output-delay reference, which moves when the partitions' registers are hidden |

The kit's extra DRC rules are not run at either level, as at a release of
over 10,000 cells.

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
| `runs/` | the table of runs, a record of each run that decided something, and the release run's reports (`runs/release-1.0/`) |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the front-end
sign-off (lock, design, bench, coverage, mutants) of both levels, the partition through
global placement with its floorplan and constraint checks, the equivalence of
the placed partition against the RTL, the scan shift through the placed
partition's four chains, the four-state reset check on the RTL, and the early
sign-off of the placed partition and of the synthesized top.

`make signoff` builds both levels from an empty `build/` and signs them off:
the partition to GDS, its sign-off, its abstract and timing views (written
from that sign-off's parasitics), the top to GDS on those views, the top's
sign-off, and then the project's own checks (scan shift through every chain
of both levels, the four-state reset check on RTL and netlist, flat timing,
the targets that sign-off does not measure, and the one-database check). It
took 13 min 44 s from an empty folder (release 1.0 run). `make handoff`
then writes the hand-off package into `build/handoff` (see [doc/integration.rst](doc/integration.rst)).
Single steps are `make chain-final`, `chain-views`, `top-final`,
`flat-timing`, `check-targets`, `check-database`, `margin-report`,
`flat-excerpts`, `abstract-compare`, `handoff-sdc` and `pictures`.

The project needs the machine's `signoff` command (the project's sign-off,
whose SIGNOFF PASS alone counts as signed off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator and Python 3.11. The reference model needs only the Python standard
library; its self-test (`python3 model/smap_model.py --selftest`) uses numpy.

`build/` holds every result and is not committed.
