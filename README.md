# Mudminnow-SMAP

Mudminnow-SMAP is the transmit spatial mapper of a four-stream 802.11n access
point baseband, on IHP SG13G2 at 160 MHz (core clock 6.25 ns), and the same
layout serves the 137.5 MHz grade. It takes constellation points one stream
at a time, broadcasts them tone by tone to four identical chain partitions
(`smap_chain`, one hardened layout used four times), and each chain maps them
by its row of the steering matrix, runs a 64- or 128-point IFFT and reads out
cyclic prefix and samples. The top (`smap`) also generates the legacy and HT
preambles, applies the HT cyclic shifts, loads new matrices from the
beamforming unit, and carries the receive front end's 104-bit bus through all
four partitions. CTRL bits 11:8 (CHAIN_OFF) turn single transmit chains off.

<img src="runs/img/top-final-17.png" width="480" alt="routed top level with its four partitions">

*The routed top of release 2.0: the stream-bank strip on the north, the four
partition instances of one layout below it, the sample ports on the south
edge (run top-final-17).*

**Status: release 2.0, both levels at SIGNOFF PASS at 6.25 ns, flat timing
met at 6.25 and 7.27 ns, and every partition port group within budget
version 3 at all four instances.** Release 2.0 is the function of release
1.2.1 closed at the 160 MHz grade. Both levels end at SIGNOFF PASS from whole
runs (29 checks for `smap_chain`, 30 for `smap`) on one partition database,
and the release bars pass at both levels. What stays open is listed under
[Open items](#open-items). The release notes are in
[doc/release-notes.rst](doc/release-notes.rst), and the record of the timing
closure, with the path classes before and after, in
[runs/2026-12-24-160mhz.rst](runs/2026-12-24-160mhz.rst).

## Releases

| release | commit | core clock | what it holds | sign-off |
|---|---|---|---|---|
| 1.0 | e265bbd | 7.27 ns | the full block, budgets version 1 and 2 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.1 | 8cc1b37 | 7.27 ns | clock gates (37 in the partition, 40 at the top) and memory enables, for workload power | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2 | 3221f7d | 7.27 ns | spare cell clusters at both levels, the function of 1.1 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2.1 | 3771a68 | 7.27 ns | transmit chain disable and ID 0x534D0002, in metal only on the base of 1.2 | SIGNOFF PASS at both levels with the top's base layers frozen, every port group within version 2 |
| 2.0 | c756d66 | 6.25 ns | the function of 1.2.1 in the RTL, closed at 160 MHz; budgets version 3 | SIGNOFF PASS at both levels, every port group within version 3; flat met at 6.25 and 7.27 ns |

Which release serves which clock:

| core clock | grade | releases |
|---|---|---|
| 6.25 ns | 160 MHz, four times the 40 MHz sample rate | 2.0 |
| 7.27 ns | 137.5 MHz | 2.0 (flat timing of its layout, run flat-14), and 1.0 to 1.2.1 as signed off |

Each release stays buildable from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`; no earlier build folder is needed.
At 1.2.1 that builds release 1.2's base from that checkout's own RTL, which
is 1.2's, and then the change in metal (`make top-base`, `make top-final`).
From release 2.0 on, the RTL of record holds 1.2.1's function, and the
build makes the top straight from it.

The limits of each release are its own copy in `signoff/*.limits.toml`.
Release 2.0 raised the core clock to 6.25 ns; releases 1.0 to 1.2.1 were
signed off at 7.27 ns. Rebuilt with the limits of 2.0 in place of their own,
a 1.x commit fails the sign-off's lock group alone, since its copy gives
7.27 ns. A 1.x release is judged against the limits of its own commit: check
it out whole and run `make signoff` there, so that the lock group compares
the copy that the release was signed off with.

## Targets and results

| target | limit | release 1.2.1 (7.27 ns) | release 2.0 (6.25 ns) |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 checks (chain-final-16, top-final-14) | SIGNOFF PASS, 29 and 30 checks (chain-final-19, top-final-17); `--release` passes at both levels |
| core clock, slow corner, 5% OCV | 6.25 ns from 2.0 (7.27 ns before), setup met | flat +0.073 ns (flat-11) | flat +0.022 ns, flat Fmax 160.6 MHz; partition +0.133, top +0.022 (flat-14) |
| the same layout at 7.27 ns | setup and hold met | the release itself | flat setup +1.042 ns, hold +0.053 ns (flat-14, `make flat-timing-7.27`) |
| hold, fast corner (50 ps uncertainty) | met | flat +0.048 ns (flat-11) | flat +0.053 ns (flat-14) |
| scan shift clock | 25 MHz | flat setup +2.660 ns (flat-11) | flat setup +2.470 ns, hold +0.053 ns (flat-14) |
| APB clock | 50 MHz, asynchronous | signed off at 20 ns, crossings pass | the same (top-final-17) |
| partition port budgets, worst instance | version 2 (7.27 ns), version 3 (6.25 ns) | 9 of 9 groups met, least `ft_in` +0.007 ns (flat-11) | 9 of 9 met against version 3; least setup margin `rst_n` +0.159, `ft_in` +0.432, `ft_out` +0.576 ns (flat-14) |
| workload power, typical corner | energy per symbol at most 5% above 1.2.1: 27.4 mW a partition, 128.0 mW in all at 6.25 ns | 22.43 mW, 104.79 mW at 7.27 ns (top-final-14) | 26.97 mW, 125.32 mW (chain-final-19, top-final-17): +3.4% and +2.8% a symbol |
| four instances of one unchanged partition database | one database | `make check-database`: 15 of 15 | 15 of 15 (clean run of 2.0) |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles (bench workload) | 495 cycles |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles (996 for greenfield HT-SIG, 40 MHz, 4 streams) | the same: no register stage added to the data path |
| same first-sample cycle on all enabled chains | every field | every field of 12 runs | every field of 12 runs |
| cells per partition (estimate 15,000) | planned 30,000 | 12,562 with `LANES=1`, and 437 spare cells | 13,484 in synthesis, and 437 spare cells, all unused (chain-final-19) |
| top's own cells (estimate 11,000) | planned 22,000 | 7,767; 46 spare cells used, 414 left | 7,783 in synthesis, and 460 spare cells, all unused (top-final-17) |
| partition utilization at start | 53% | 52.1% in the outline of 1.0 | 53.0% (`make check-targets`) |
| partition outline | about 1:1.3 tall, at most 1,100,000 um2 | 912.5 x 1,190.7 um (1:1.30), 1,086,490 um2 | the same |
| top outline, channels | about 2.5:1, at most 5,800,000 um2, channels at most 20 um | 3,800 x 1,510 um (2.52:1), 5,738,000 um2, 19.7 um | the same |
| pins | partition edges by group, west and east feedthrough pins aligned | met | 371 of 371 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights |
| six-stage feedthrough | one stage in each partition, one at each outer edge | met | met, unchanged |
| static IR drop | 3% per rail, TopMetal2 for power only | partition 0.17%, top 0.21% | partition 0.15%, top 0.33%, 0.48% together |
| partition registers against the top's mean arrival | own target 0.3 ns | 0.255 ns (flat-11) | 0.230 ns (flat-14) |
| scan chains | every register shifts | 4 partition chains of 429 to 430, top chains of 2,164 to 2,172 and 80 | 4 partition chains of 456, top chains of 2,274 to 2,275 and 80; spare registers on none |
| clock gates | kept | 37 in the partition, 40 at the top | the same |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% of 491 lines and 224 branches (partition), 1,150 and 520 (top) |
| mutants | 26 of 30, 14 of 20 | top 26/30 and 16/20 | partition 28/30 and 16/20, top 27/30 and 16/20 |
| CI | well within 180 minutes | 6 min 46 s | 5 min 50 s for `.ci/run` on a clean clone of 6d37663 |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat runs of the same layouts. The record of release 2.0 is
[runs/2026-12-24-160mhz.rst](runs/2026-12-24-160mhz.rst); those of the 1.x
releases are listed in [runs/runs.rst](runs/runs.rst) and summarized in the
release notes.

<img src="runs/img/top-final-17-congestion.png" width="480" alt="routing congestion of the top">

*Routing congestion of the top of release 2.0 after detailed routing (red is
full): the strip under the stream banks carries the broadcast and the
branch wiring; the partitions are shown as blocks (run top-final-17).*

### Path classes at 6.25 ns

The worst slack of each class at the slow corner, before any change (the RTL
of 1.2.1 laid out at 6.25 ns) and in the release; the record gives the
paths and the fix of each.

| class | before | 2.0 | fix |
|---|---|---|---|
| transform write-back select (partition) | -0.956 | +1.807 | routed repair in rounds; one-hot pick register |
| butterfly products (partition) | -0.026 | +0.280 | synthesis at high effort; one operand register copy a multiplier |
| butterfly operand select (partition) | +0.025 | +0.273 | one-hot pick registers set a cycle ahead |
| mapper products and accumulator (partition) | +0.041, +0.070 | +0.133, +0.322 | synthesis at high effort |
| stream-bank reads (top) | +0.082 | +0.309 | bank clock pins 0.35 ns ahead of their leaf |
| broadcast after the bank read (top) | -0.051 | +0.022 | strong clock tree, router's repair priced for period |
| partition port groups against version 3 (flat) | `bc_*` -0.344 (flat-13, before the port fixes) | least +0.159 (`rst_n`) | port buffers at the pins, a tree of strong buffers, partitions 0.2 ns later |

### Partition port margins

Worst of the four instances against version 3, flat-14 (setup at the slow
corner, hold at the fast one, worst of both modes), from `make
margin-report`:

| group | worst pin, setup | setup margin (ns) | hold margin (ns) |
|---|---|---|---|
| `bc_*` | u_chain2/bc_rd_start | +0.217 | +0.025 |
| `mw_*` | u_chain2/mw_swap | +0.270 | +0.042 |
| `cfg_*` | u_chain2/cfg_lcs[3] | +0.340 | +0.067 |
| `rst_n` | u_chain2/rst_n | +0.159 | +0.120 |
| `smp_*` | u_chain2/smp_data[19] | +0.478 | +0.027 |
| `ft_in*` | u_chain2/ft_in[62] | +0.432 | +0.086 |
| `ft_out*` | u_chain1/ft_out[18] | +0.576 | +0.086 |
| `scan_in*` | u_chain2/scan_in[0] | +1.024 | +0.150 |
| `scan_out*` | u_chain3/scan_out[0] (shift) | +0.217 | +0.156 |

The feedthrough stage keeps real margin by design: each side of version 3
is 0.5 ns over what the stage took, and the partition's last repair holds
0.5 ns of it ([doc/plan.rst](doc/plan.rst), "Partition port budgets").

### Power

Sign-off's power check on the workload run, typical corner, at 6.25 ns:
26.97 mW a partition and 125.32 mW in all (chain-final-19, top-final-17).
Energy per symbol (power x 495 x period) is 3.4% and 2.8% above release
1.2.1's 22.43 and 104.79 mW at 7.27 ns, within the 5% allowed. The history
of the power work of release 1.1 is in [doc/power.rst](doc/power.rst) and the
release notes.

## Open items

`signoff/pending` lists what is not met, each with its figure and cause:

| item | figure | cause |
|---|---|---|
| `rst_n` in shift mode, views against flat | views read 0.835 ns more slack than flat (flat slack 14.1 ns) | the view's recovery arc holds the partition's clock insertion, which the top's shift-mode max delay on `rst_n` ignores |
| `scan_in` hold, views against flat | views read 0.140 ns more hold slack than flat at u_chain0/scan_in[3] (flat slack 1.076 ns) | 0.031 ns inside the partition, 0.109 ns in the top's arrival; not traced |

Weaknesses that stay listed (the record and `tests/cases/README.rst`):

* The top's setup margin is +0.022 ns, on the broadcast's read register to
  the rotator, and flat hold is +0.053 ns at the top's `rxf_out` ports. The
  least hold margin against version 3 is +0.025 ns (`bc_*`).
* The design review of the 2.0 changes ([doc/design_review.rst](doc/design_review.rst),
  cases 13 to 16) leaves two flow checks for the next layout: the advance of
  the early bank clocks is measured from their own leaves (0.27 to 0.48 ns),
  not from the read registers (about 0.23 ns), and a partition clock step
  that the smallest pin buffer cannot reach is not an error; the feedthrough
  keeps 0.432 ns of the 0.5 ns designed.
* The seed-3 review draw of mutants catches 24 of 30. Three of its survivors
  fail the project's bound checkers (`make bench-checkers`), which the
  sign-off's count does not run because it refuses a bench that reaches
  inside the design; the other three cannot be shown at a port. No run writes
  CTRL in a start word's cycle, and none sees SHORT_CNT count during a packet
  with chains off, since the locked bench fixes the timing of APB writes and
  matrix words.

The partition's whole sign-off runs include the kit's extra DRC rules; only
`--release` leaves them out, as the release bars do over 10,000 cells. At the
top they are off in `signoff/smap.toml`, because they take over an hour on
this die. `make drc-extra` runs the top with them on its own, with the
partitions read as black boxes. On the top of release 2.0 (top-final-17) it
passed with no marker in 85 min 30 s
([runs/release-2.0/drc_extra.txt](runs/release-2.0/drc_extra.txt)); the
run notes that it did not check density. Earlier results are in the
records of 1.0 to 1.2.1.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and our own models of the two SRAM macros |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator, the generated cases (`tests/cases/`) and the checkers bound to the RTL (`tests/checkers/`) |
| `constraints/` | SDC by level and mode, and the partition's port budgets |
| `flow/` | floorplan, pins, power grid, scan and stage scripts of both levels |
| `eco/` | how a change is made in metal only on the spares ([eco/README.rst](eco/README.rst)) |
| `tools/` | the tool layer: command lines, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of both levels, locked limits, open items |
| `doc/` | the plan, the interface, integration notes, the review table, power and its estimate, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and the release runs' reports (`runs/release-*/`) |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the front-end
sign-off (lock, design, bench, coverage, mutants) of both levels, the partition through
global placement with its floorplan and constraint checks, the equivalence of
the placed partition against the RTL, the scan shift through the placed
partition's four chains, the four-state reset check on the RTL, every bench
run again with the project's checkers bound to the RTL (`make
bench-checkers`), and the early sign-off of the placed partition and of the
synthesized top.

`make signoff` builds both levels from an empty `build/` and signs them off:
the partition to GDS, its sign-off, its abstract and timing views (written
from that sign-off's parasitics), the top to GDS on those views, the top's
sign-off, and then the project's own checks (scan shift through every chain
of both levels, the four-state reset check on RTL and netlist, the bench
with the bound checkers, flat timing,
the targets that sign-off does not measure, and the one-database check). It
took 17 min 9 s from an empty folder in the release run of 2.0 and gave the
figures above and the DEF and netlist hashes of the recorded runs
([runs/release-2.0](runs/release-2.0/README.rst)); the 1.x release runs took
13 min 44 s to 20 min 16 s. `make handoff`
then writes the hand-off package into `build/handoff` (see [doc/integration.rst](doc/integration.rst)).
Single steps are `make chain-final`, `chain-views`, `top-final`,
`flat-timing`, `check-targets`, `check-database`, `margin-report`,
`flat-excerpts`, `abstract-compare`, `handoff-sdc`, `pictures`,
`power-estimate` (the estimate from a release's sign-off runs), `power-report`
and `drc-extra` (the top against the kit's extra DRC rules).

The project needs the machine's `signoff` command (the project's sign-off,
whose SIGNOFF PASS alone counts as signed off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, `patch` and Python 3.11. The reference model needs only the Python standard
library; its self-test (`python3 model/smap_model.py --selftest`) uses numpy.

`build/` holds every result and is not committed.
