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

<img src="runs/img/top-final-14.png" width="480" alt="routed top level with its four partitions">

*The routed top of release 1.2.1: the stream-bank strip on the north, the
four partition instances of one layout below it, the sample ports on the
south edge (run top-final-14).*

**Work in progress toward release 2.0, the 160 MHz grade (core clock
6.25 ns).** The RTL, bench and design file now hold release 1.2.1's function
(transmit chain disable, ID 0x534D0002), and `signoff/` holds the limits of
2.0. Until 2.0 is recorded, the figures below are those of the releases
named in them.

**Status: release 1.2.1, both levels at SIGNOFF PASS, and every partition
port group within budget version 2 at all four instances in the flat run.**
Release 1.2.1 adds transmit chain disable (CTRL bits 11:8, CHAIN_OFF) and
reads ID 0x534D0002. It is release 1.2's routed top with the change made in
metal only, on spare cells that 1.2 put into the base layers of both levels
([doc/plan.rst](doc/plan.rst), "Spare cells"): the top's sign-off holds its
base layers, pins and outline to those of 1.2, and the partition is 1.2's,
hash for hash. Both levels end at SIGNOFF PASS from whole runs (30 checks for
`smap_chain`, 31 for `smap`) on one partition database, and flat timing meets
setup and hold in both modes at both corners. What stays open is listed under
[Open items](#open-items). The release notes are in
[doc/release-notes.rst](doc/release-notes.rst).

## Releases

| release | commit | what it holds | sign-off |
|---|---|---|---|
| 1.0 | e265bbd | the full block, budgets version 1 and 2 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.1 | 8cc1b37 | clock gates (37 in the partition, 40 at the top) and memory enables, for workload power | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2 | 3221f7d | spare cell clusters at both levels, the function of 1.1 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2.1 | 3771a68 | transmit chain disable and ID 0x534D0002, in metal only on the base of 1.2 | SIGNOFF PASS at both levels with the top's base layers frozen, every port group within version 2 |

A first build of 1.1 at commit 2f954e5 signed off at both levels but left
four port groups over version 2. It is replaced by the build above, and its
figures stay in the release notes.

Each release stays buildable from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`; no earlier build folder is needed.
At 1.2.1 that builds release 1.2's base from that checkout's own RTL, which
is 1.2's, and then the change in metal (`make top-base`, `make top-final`).
From release 2.0 on, the RTL of record holds 1.2.1's function, and the
build makes the top straight from it.

The limits of each release are its own copy in `signoff/*.limits.toml`.
Release 2.0 raised the core clock to 160 MHz (6.25 ns); releases 1.0 to
1.2.1 were signed off at 137.5 MHz (7.27 ns). Rebuilt with the limits of
2.0 in place of their own, a 1.x commit fails the sign-off's lock group
alone, since its copy gives 7.27 ns. A 1.x release is judged against the
limits of its own commit: check it out whole and run `make signoff` there,
so that the lock group compares the copy that the release was signed off
with.
The release runs took 13 min 44 s for 1.0, 14 min 56 s for 1.1, 15 min 36 s
for 1.2 and 20 min 16 s for 1.2.1. Their reports are in
[runs/release-1.0](runs/release-1.0/README.rst),
[runs/release-1.1](runs/release-1.1/README.rst),
[runs/release-1.2](runs/release-1.2/README.rst) and
[runs/release-1.2.1](runs/release-1.2.1/README.rst).

## Targets and results

| target | limit | release 1.2 | release 1.2.1 |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks (chain-final-16, top-final-13) | SIGNOFF PASS, 30 and 31 checks (chain-final-16, top-final-14) |
| base layers, pins, order and outline of 1.2 | unchanged (`[frozen]`) | the base | 0 cells added, removed, sized or moved, 119 nets rerouted (top-final-14) |
| workload power, typical corner (target of release 1.1, kept) | 22.9 mW a partition, 109.8 mW in all | 22.43 mW, 104.75 mW (chain-final-16, top-final-13) | 22.43 mW, 104.79 mW (top-final-14) |
| core clock, slow corner, 5% OCV | 7.27 ns, setup met | flat +0.107 ns; partition +0.446, top +0.094 (flat-10) | flat +0.073 ns; top +0.072 (flat-11) |
| hold, fast corner (50 ps uncertainty) | met | flat +0.048 ns (flat-10) | flat +0.048 ns (flat-11) |
| scan shift clock | 25 MHz | flat setup +3.777 ns at 40 ns (flat-10) | flat setup +2.660 ns (flat-11) |
| APB clock | 50 MHz, asynchronous | signed off at 20 ns, crossings pass | the same (top-final-14) |
| partition port budgets, worst instance | version 2 | 9 of 9 groups met, least `ft_in` +0.005 ns (flat-10) | 9 of 9 met, least `ft_in` +0.007 ns (flat-11) |
| four instances of one unchanged partition database | one database | `make check-database`: 15 of 15 (release-1.2) | 15 of 15 (release-1.2.1) |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles (bench workload) | 495 cycles |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles (996 for greenfield HT-SIG, 40 MHz, 4 streams) | 980 cycles |
| same first-sample cycle on all enabled chains | every field | every field of 11 runs | every field of 12 runs, `+test=chain_off` included |
| cells per partition (estimate 15,000) | planned 30,000 | 12,562 with `LANES=1`, and 437 spare cells (chain-final-16) | the same database |
| top's own cells (estimate 11,000) | planned 22,000 | 7,750, and 460 spare cells (top-final-13) | 7,767 in the changed RTL's synthesis; 46 spare cells used, 414 left (top-final-14) |
| partition utilization at start | 53% | 52.1% in the outline of 1.0 | the same |
| partition outline | about 1:1.3 tall, at most 1,100,000 um2 | 912.5 x 1,190.7 um (1:1.30), 1,086,490 um2 | the same |
| top outline, channels | about 2.5:1, at most 5,800,000 um2, channels at most 20 um | 3,800 x 1,510 um (2.52:1), 5,738,000 um2, 19.7 um | the same |
| static IR drop | 3% per rail | partition 0.17%, top 0.21%, 0.38% together | the same (top-final-14) |
| partition registers against the top's mean arrival | own target 0.3 ns | 0.250 ns (flat-10) | 0.255 ns (flat-11) |
| scan chains | every register shifts | 4 partition chains of 429 to 430, 5 top chains of 2,164 to 2,170 and 80; spare registers on none | top chains of 2,164 to 2,172 and 80, the 8 new registers included |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% of 1,119 lines and 510 branches at the top (top-final-14) |
| mutants | 26 of 30, 14 of 20 | partition 27/30 and 15/20, top 26/30 and 16/20 | top 26/30 and 16/20 (top-final-14) |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat run of the same layouts. The record of release 1.2.1 is
[runs/2026-12-24-chain-off-eco.rst](runs/2026-12-24-chain-off-eco.rst), that
of release 1.2 [runs/2026-12-24-spares.rst](runs/2026-12-24-spares.rst); that of release 1.1
is [runs/2026-12-23-release-1.1.rst](runs/2026-12-23-release-1.1.rst), and
that of its port budgets
[runs/2026-12-23-stage-budgets.rst](runs/2026-12-23-stage-budgets.rst).

## Power, release 1.0 against 1.1

Sign-off's power check, workload run (`test=workload`), typical corner, in
mW. Release 1.0 comes from chain-final-3 and top-final-6, release 1.1 from
chain-final-15 and top-final-12. The top counts each partition instance at the
partition's figure.

| part | partition 1.0 | partition 1.1 | top's own 1.0 | top's own 1.1 |
|---|---|---|---|---|
| sequential (register clock pins and internals) | 11.07 | 7.10 | 12.12 | 5.54 |
| clock tree | 4.01 | 2.97 | 4.56 | 3.32 |
| combinational | 5.13 | 5.43 | 2.25 | 2.40 |
| SRAM | 8.48 | 7.02 | 3.62 | 3.63 |
| total | 28.69 | 22.52 (-21.5%) | 22.55 | 14.88 |
| top with four partitions | | | 137.32 | 104.94 (-23.6%) |

Release 1.2 reads 22.43 mW a partition and 104.75 mW in all (chain-final-16,
top-final-13). In the partition that is 7.03 mW sequential, 2.80 mW clock
tree, 5.58 mW combinational and 7.02 mW SRAM; the spares hold their inputs
still and add only leakage.

By unit, from `make power-report` on the same runs (registers, their leaf
clock buffers, the logic that feeds them and their SRAMs):

| partition unit | 1.0 | 1.1 | top unit | 1.0 | 1.1 |
|---|---|---|---|---|---|
| transform | 9.72 | 6.77 | branch registers | 4.28 | 1.59 |
| working banks | 6.85 | 6.13 | broadcast and rotator | 4.16 | 2.91 |
| mapper | 4.07 | 3.11 | stream banks | 3.84 | 3.82 |
| matrix store | 3.66 | 1.83 | feedthrough | 3.54 | 3.49 |
| feedthrough | 1.66 | 2.28 | registers (APB and counters) | 1.52 | 0.13 |
| input registers | 1.00 | 0.34 | sequencer | 1.42 | 0.28 |
| readout | 0.57 | 0.45 | point port | 1.40 | 0.41 |
| clock tree above the leaves | 1.15 | 1.52 | matrix port | 0.74 | 0.24 |

The partition's feedthrough draws more than in 1.0, because its stages
between instances are sized to the neighbours' budgets and switch with the
bus every cycle of the workload (2.28 mW, 0.33 mW more than in the first
build of 1.1).

The estimate that these changes rest on, and the method, are in
[doc/power.rst](doc/power.rst) (`make power-estimate` on the 1.0 runs).

### Partition port margins

Worst of the four instances against version 2, flat-10 (setup at the slow
corner, hold at the fast one, worst of both modes), from `make
margin-report`:

| group | worst pin, setup | setup margin (ns) | hold margin (ns) |
|---|---|---|---|
| `bc_*` | u_chain3/bc_xf_half[0] | +0.845 | +0.041 |
| `mw_*` | u_chain2/mw_data[42] | +0.214 | +0.043 |
| `cfg_*` | u_chain1/cfg_lcs[2] | +0.606 | +0.197 |
| `rst_n` | u_chain1/rst_n | +0.320 | +0.273 |
| `smp_*` | u_chain1/smp_data[4] | +0.728 | +0.375 |
| `ft_in*` | u_chain2/ft_in[91] | +0.005 | +0.158 |
| `ft_out*` | u_chain1/ft_out[92] | +0.153 | +0.092 |
| `scan_in*` | u_chain3/scan_in[0] | +0.471 | +0.268 |
| `scan_out*` | u_chain3/scan_out[1] (shift) | +0.272 | +0.157 |

The least margin, `ft_in` of `u_chain2`, is the stage from `u_chain1`'s
feedthrough register to its `ft_out` pin, which the partition closes to the
complement of the neighbour's budget ([doc/plan.rst](doc/plan.rst),
"Partition port budgets"). In release 1.2 the partition's routed repair
times the extracted wires for the first time; before that it had timed the
global routes ([runs/2026-12-24-spares.rst](runs/2026-12-24-spares.rst)).

## Open items

`signoff/pending` lists what is not met, each with its figure and cause:

| item | figure | cause |
|---|---|---|
| `rst_n` in shift mode, views against flat | views read 0.868 ns more slack than flat (flat slack 13.3 ns) | the view's recovery arc holds the partition's clock insertion, which the top's shift-mode max delay on `rst_n` ignores |
| `smp_*`, and the last instance's `scan_out` in shift, views against flat | views read 0.074 and 0.066 ns more setup slack than flat | outside the partition: the top's output delays count from the mean clock arrival over the top's own registers on the views and over all registers flat |

The partition's whole sign-off runs include the kit's extra DRC rules; only
`--release` leaves them out, as the release bars do over 10,000 cells. At the
top they are off in `signoff/smap.toml`, because they take over an hour on
this die. `make drc-extra` runs the top with them on its own. On the 1.2.1
top it passed with no marker (82 min), the partitions read as black boxes.
A first run had checked the partitions inside, because their own sign-off
was still running, and failed only on 6,144 `metal1_pin_Offgrid` markers on
pins of the kit's SRAM cells inside the partitions, none in the top's or the
partitions' own layout
([runs/2026-12-24-chain-off-eco.rst](runs/2026-12-24-chain-off-eco.rst)). It
was not run on release 1.2. On the 1.1 top
(top-final-12) it passed in 75 min with two markers inside partitions, a
Metal3 and a Metal4 minimum area (M3.d, M4.d) on via pads just inside the
south edge of `u_chain1` and the west edge of `u_chain3`. The check reads a
partition as a black box and keeps only its shapes near the edge, and that
cut trims these pads to 0.061 and 0.133 um2; in the partition's own GDS they
are 0.145 um2, over the 0.144 um2 limit, and the partition's own run with the
extra rules passes. On the first build of 1.1 (top-final-8) it passed with no
marker (86 min). On the 1.0 top it passed with two
markers (Metal3 and Metal4 minimum area) inside partitions, which the check
reads as black boxes. The first whole run of the top (top-final-1) had 6,144
`metal1_pin_Offgrid` markers on the pins of the kit's SRAM cells nested in
the partition, from before the partition was checked as a black box.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and our own models of the two SRAM macros |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator and the generated cases (`tests/cases/`) |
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
partition's four chains, the four-state reset check on the RTL, and the early
sign-off of the placed partition and of the synthesized top.

`make signoff` builds both levels from an empty `build/` and signs them off:
the partition to GDS, its sign-off, its abstract and timing views (written
from that sign-off's parasitics), the top to GDS on those views, the top's
sign-off, and then the project's own checks (scan shift through every chain
of both levels, the four-state reset check on RTL and netlist, flat timing,
the targets that sign-off does not measure, and the one-database check). It
took 20 min 16 s from an empty folder in the release run of 1.2.1 and gave
the figures above, the same DEF hashes as the recorded runs, and for the
partition and the top's base the DEF hashes of release 1.2 (15 min 36 s for
1.2, 14 min 56 s for 1.1, 13 min 44 s for 1.0). `make handoff`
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
