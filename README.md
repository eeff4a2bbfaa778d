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

<img src="runs/img/top-route-3.png" width="480" alt="routed top level with its four partitions">

*The routed top: the stream-bank strip on the north, the four partition
instances of one layout below it (run top-final-3).*

**Status: not signed off.** The partition `smap_chain` is signed off
(SIGNOFF PASS, closed to its port budgets version 2). The top `smap` is routed
to GDS and meets setup and hold flat in both modes, but its own sign-off is
not clean: the items still open are listed in `signoff/pending` and in the
table below. The RTL is frozen at commit f080c9d.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | chain-final-2, d98ba20 |
| top sign-off | SIGNOFF PASS | not clean: equivalence and RTL comparison held up by four rewired scan pins (tool), record; DRC and LVS pass | top-final-3, 5cd549b |
| core clock, flat, slow corner, func | 7.27 ns, setup met | +0.041 ns | flat-3, 5cd549b |
| hold, flat, fast corner | met | +0.035 ns (func), +0.035 ns (shift) | flat-3, 5cd549b |
| scan shift clock | 25 MHz | setup +3.021 ns at 40 ns, flat | flat-3, 5cd549b |
| partition port budgets, worst instance | version 2 | all met but `rst_n` (-0.094 ns) | flat-3, 5cd549b |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles | bench workload, 843de7d |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles (996 for greenfield HT-SIG, 40 MHz, 4 streams) | bench workload, 843de7d |
| same first-sample cycle on all four chains | every field | every field of 11 runs | bench, 843de7d |
| cells per partition (estimate 15,000) | planned 30,000 | 14,250 with `LANES=1` | chain-final-2, d98ba20 |
| top's own cells (estimate 11,000) | planned 22,000 | 9,032 | top-final-1, c0dc9a2 |
| partition utilization at start | 53% | 52.9% at the floorplan | chain-final-2, d98ba20 |
| partition aspect | about 1:1.3, tall | 912.5 x 1,190.7 um (1:1.30) | chain-final-2, d98ba20 |
| top aspect, channels | about 2.5:1, at most 20 um | 3,800 x 1,510 um (2.52:1), 19.7 um | top-final-1, c0dc9a2 |
| static IR drop | 3% per rail, 1.5% per level | partition 0.22%, top 0.20%, 0.42% together | chain-final-2, top-final-3 |
| power, workload, typical corner | none | 137.6 mW in all, 28.6 mW a partition | top-final-3, chain-final-2 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | bench, 843de7d |
| mutants | 26 of 30, 14 of 20 | top 28/30 and 15/20; partition 28/30 and 14/20 | bench, 843de7d |

## Open items

Every miss stands in `signoff/pending` with its figure. Three rows are
marked 'tool:', where the sign-off command can't serve this design as it is:

| item | what stands in |
|---|---|
| equivalence and RTL comparison of the four `u_chain0/scan_in` pins, which scan stitching rewires from the top's ports to the top's last scan registers; `[[inserted]]` takes only ports | `make top-scan`, which traces all five top chains through the partitions and shifts a pattern through each; the partition's own equivalence passes |
| 88 registers (the rotator's products and the broadcast phase) that the RTL comparison's proof leaves undecided; it runs the random cycles that settle them only when nothing else differs, so the four pins above hold them up | the first whole top sign-off (top-final-1), whose random cycles settled these registers on the earlier layout of the same rotator and broadcast RTL |

The top's sign-off is not recorded, and the reset of one partition arrives
0.094 ns later than its budget (version 2) in the flat run, although the flat
paths meet.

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
sign-off (lock, design, bench, coverage, mutants) of both levels, the partition through
global placement with its floorplan and constraint checks, the equivalence of
the placed partition against the RTL, the scan shift through the placed
partition's four chains, the four-state reset check on the RTL, and the early
sign-off of the placed partition and of the synthesized top.

`make chain-final chain-views` builds the partition to GDS and its abstract
and timing views; `make top-final` builds the top to GDS on those views;
`make flat-timing` times the whole assembly flat; `make top-scan`,
`make check-targets` and `make xcheck-netlist` run the project's own checks on
the layouts. Sign-off is `signoff run signoff/smap_chain.toml`, then
`signoff run signoff/smap.toml`.

The project needs the machine's `signoff` command (the project's sign-off,
whose SIGNOFF PASS alone counts as signed off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator and Python 3.11. The reference model needs only the Python standard
library; its self-test (`python3 model/smap_model.py --selftest`) uses numpy.

`build/` holds every result and is not committed.
