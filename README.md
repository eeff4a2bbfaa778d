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

<img src="runs/img/top-final-20.png" width="480" alt="routed top level with its four partitions">

*The routed top of release 2.1: the stream-bank strip on the north, the four
partition instances of one layout below it, the sample ports on the south
edge (run top-final-20).*

**Status: release 2.1, both levels at SIGNOFF PASS at 6.25 ns, flat timing
met at 6.25 and 7.27 ns, and every partition port group within budget
version 3 at all four instances.** Release 2.1 adds an at-speed memory self-test
of all 20 SRAM macros (March C-, solid and checkerboard backgrounds, every
port), started and read back over APB, to the function of release 2.0. Both
levels end at SIGNOFF PASS from whole runs (29 checks for `smap_chain`,
30 for `smap`) on one partition database, and the release bars pass at
both levels. The release notes are in
[doc/release-notes.rst](doc/release-notes.rst), and the record of the
self-test and its layouts, with the trials and the figures before and after,
in [runs/2026-12-24-self-test.rst](runs/2026-12-24-self-test.rst).

## Releases

| release | commit | core clock | what it holds | sign-off |
|---|---|---|---|---|
| 1.0 | e265bbd | 7.27 ns | the full block, budgets version 1 and 2 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.1 | 8cc1b37 | 7.27 ns | clock gates (37 in the partition, 40 at the top) and memory enables, for workload power | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2 | 3221f7d | 7.27 ns | spare cell clusters at both levels, the function of 1.1 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2.1 | 3771a68 | 7.27 ns | transmit chain disable and ID 0x534D0002, in metal only on the base of 1.2 | SIGNOFF PASS at both levels with the top's base layers frozen, every port group within version 2 |
| 2.0 | c756d66 | 6.25 ns | the function of 1.2.1 in the RTL, closed at 160 MHz; budgets version 3 | SIGNOFF PASS at both levels, every port group within version 3; flat met at 6.25 and 7.27 ns |
| 2.1 | dd8dd18 | 6.25 ns | memory self-test of all 20 SRAMs over APB, ID 0x534D0003; outlines of 2.1; version 3 with the self-test group | SIGNOFF PASS at both levels; flat met at 6.25 and 7.27 ns; every port group within version 3 |

Which release serves which clock:

| core clock | grade | releases |
|---|---|---|
| 6.25 ns | 160 MHz, four times the 40 MHz sample rate | 2.1, 2.0 |
| 7.27 ns | 137.5 MHz | 2.1 and 2.0 (flat timing of their layouts, runs flat-16 and flat-14), and 1.0 to 1.2.1 as signed off |

Each release stays buildable from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`; no earlier build folder is needed.
At 1.2.1 that builds release 1.2's base from that checkout's own RTL, which
is 1.2's, and then the change in metal (`make top-base`, `make top-final`).
From release 2.0 on, the RTL of record holds 1.2.1's function, and the
build makes the top straight from it.

The limits of each release are its own copy in `signoff/*.limits.toml`.
Release 2.1 raised the outline goals to 1,150,000 um2 for the partition and
6,050,000 um2 for the top, for the self-test; release 2.0 raised the core clock to 6.25 ns; releases 1.0 to 1.2.1 were
signed off at 7.27 ns. Rebuilt with the limits of 2.1 in place of their own,
an earlier commit fails the sign-off's lock group alone, since its copy
gives other outline goals or 7.27 ns. An earlier release is judged against the limits of its own commit: check
it out whole and run `make signoff` there, so that the lock group compares
the copy that the release was signed off with.

## Targets and results

| target | limit | release 2.0 (6.25 ns) | release 2.1 (6.25 ns) |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks (chain-final-19, top-final-17); `--release` passes at both levels | SIGNOFF PASS, 29 and 30 checks (chain-final-21, top-final-20); `--release` passes at both levels (30 and 31 checks with the record) |
| core clock, slow corner, 5% OCV | 6.25 ns, setup met | flat +0.022 ns; partition +0.133, top +0.022 (flat-14) | flat +0.039 ns; partition +0.040, top +0.210 (flat-16) |
| the same layout at 7.27 ns | setup and hold met | flat setup +1.042 ns, hold +0.053 ns (flat-14) | flat setup +1.059 ns, hold +0.061 ns (flat-16, `make flat-timing-7.27`) |
| hold, fast corner (50 ps uncertainty) | met | flat +0.053 ns (flat-14) | flat +0.061 ns; partition +0.114, top +0.059 (flat-16) |
| scan shift clock | 25 MHz | flat setup +2.470 ns, hold +0.053 ns (flat-14) | flat setup +1.064 ns, hold +0.061 ns (flat-16) |
| APB clock | 50 MHz, asynchronous | signed off at 20 ns, crossings pass | the same (top-final-20) |
| partition port budgets, worst instance | version 3 (6.25 ns), from 2.1 with the self-test group | 9 of 9 groups met; least setup margin `rst_n` +0.159, `ft_in` +0.432 (flat-14) | 12 of 12 groups met in both modes at all four instances; least setup margin `rst_n` +0.289, then `cfg_*` +0.320; least hold margin `ft_in` +0.032 (flat-16, `make margin-report`) |
| memory self-test | every macro, March C- or stronger, solid and checkerboard, both orders; each fault class caught in each macro type | none | 20 of 20 macros, every port; 10,252 cycles from the APB start; 9 fault classes caught in each macro type, each reported against the right macro and chain, a clean run passes, on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level) |
| workload power, typical corner, self-test idle | 27.4 mW a partition, 128.0 mW in all at 6.25 ns | 26.97 mW, 125.32 mW (chain-final-19, top-final-17) | 26.87 mW, 125.56 mW (chain-final-21, top-final-20) |
| four instances of one unchanged partition database | one database | 15 of 15 (clean run of 2.0) | `make check-database`: 16 of 16, the netlists with antenna diodes that the flat run reads included (clean run of 2.1) |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles | 495 cycles (bench workload, gatesim) |
| latency, last point in to first sample out | 1,000 cycles | 980 cycles (996 for greenfield HT-SIG, 40 MHz, 4 streams) | the same: no register stage added to the data path |
| same first-sample cycle on all enabled chains | every field | every field of 12 runs | every field of 12 runs |
| cells per partition (estimate 15,000) | planned 30,000 | 13,484 in synthesis, 437 spare cells, all unused | 14,211 in synthesis (13,491 without buffers and ties), 483 spare cells, all unused (chain-final-21) |
| top's own cells (estimate 11,000) | planned 22,000 | 7,783 in synthesis, 460 spare cells, all unused | 8,891 in synthesis (8,726 without buffers and ties), 506 spare cells, all unused (top-final-20) |
| partition utilization at start | 53% | 53.0% | 53.0% (`make check-targets`) |
| partition outline | about 1:1.3 tall; at most 1,100,000 um2 (2.0), 1,150,000 um2 (2.1) | 912.5 x 1,190.7 um, 1,086,490 um2 | 934.08 x 1,217.16 um (1:1.30), 1,136,925 um2 |
| top outline, channels | about 2.5:1; at most 5,800,000 um2 (2.0), 6,050,000 um2 (2.1); channels at most 20 um | 3,800 x 1,510 um, 5,738,000 um2, 19.7 um | 3,926 x 1,536 um (2.56:1), 6,030,336 um2, 19.68 um |
| pins | partition edges by group, west and east feedthrough pins aligned | 371 of 371 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits | 377 of 377 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights |
| six-stage feedthrough | one stage in each partition, one at each outer edge | met | met, unchanged |
| static IR drop | 1.5% per level, 3% per rail | partition 0.15%, top 0.33%, 0.48% together | partition 0.19%, top 0.53%, 0.72% together (worse rail of each) |
| partition registers against the top's mean arrival | own target 0.3 ns | 0.230 ns (flat-14) | 0.241 ns (flat-16) |
| scan chains | every register shifts | 4 partition chains of 456, top chains of 2,274 to 2,275 and 80 | partition chains of 542, 543, 542 and 543 (2,170 registers), top chains of 2,728 to 2,732 (560 of the top's registers and one chain of each instance) and 80 on pclk; the self-test registers on them, spare registers on none |
| clock gates | kept; self-test registers gated when idle | 37 in the partition, 40 at the top | 48 in the partition, 58 at the top; every self-test register behind a gate that opens only while a test runs |
| coverage | 90% lines and branches | 100% of 491 lines and 224 branches (partition), 1,150 and 520 (top) | 100% of 611 lines and 263 branches (partition), 1,319 and 579 (top) |
| mutants | 26 of 30, 14 of 20 | partition 28/30 and 16/20, top 27/30 and 16/20 | partition 29/30 and 17/20, top 28/30 and 15/20 |
| kit's extra DRC rules on the top | run (`make drc-extra`) | PASS, no marker, 85 min 30 s | PASS in 76 min 48 s (top-final-20); the marker listing shows 4 minimum-area markers inside partition outlines at feedthrough pins, not resolved (see [Open items](#open-items)) |
| CI | well within 180 minutes | 5 min 50 s for `.ci/run` on a clean clone of 6d37663 | 14 min 36 s for `.ci/run` on a clean clone of 1310f9a with an empty home; 17 min 2 s on 1bf910f beside the release runs of both levels and the extra DRC run |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat runs of the same layouts. The record of release 2.1 is
[runs/2026-12-24-self-test.rst](runs/2026-12-24-self-test.rst), that of
release 2.0 [runs/2026-12-24-160mhz.rst](runs/2026-12-24-160mhz.rst); those of the 1.x
releases are listed in [runs/runs.rst](runs/runs.rst) and summarized in the
release notes.

<img src="runs/img/top-final-20-congestion.png" width="480" alt="routing congestion of the top">

*Routing congestion of the top of release 2.1 after detailed routing (red is
full): the strip under the stream banks carries the broadcast, the
self-test's operations to the banks and the branch wiring; the partitions
are shown as blocks (run top-final-20).*

### Path classes at 6.25 ns

The worst slack of each class at the slow corner, before any change (the RTL
of 1.2.1 laid out at 6.25 ns) and in release 2.0; the record of 2.0 gives the
paths and the fix of each. Release 2.1 keeps those fixes; its layouts'
trials, and what each change of the top's flow answered, are in the record
of 2.1.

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

Worst of the four instances against version 3, flat-16 (setup at the slow
corner, hold at the fast one, worst of both modes), from `make
margin-report`:

| group | worst pin, setup | setup margin (ns) | hold margin (ns) |
|---|---|---|---|
| `bc_*` | u_chain0/bc_point[11] | +0.352 | +0.043 |
| `mw_*` | u_chain0/mw_data[16] | +0.379 | +0.049 |
| `cfg_*` | u_chain0/cfg_lcs[2] | +0.320 | +0.081 |
| `rst_n` | u_chain3/rst_n (func) | +0.289 | +0.109 |
| `smp_*` | u_chain2/smp_data[9] | +0.478 | +0.075 |
| `ft_in*` | u_chain3/ft_in[66] | +0.529 | +0.032 |
| `ft_out*` | u_chain2/ft_out[49] | +0.656 | +0.091 |
| `scan_in*` | u_chain3/scan_in[0] | +1.027 | +0.247 |
| `scan_out*` | u_chain3/scan_out[2] (shift) | +0.502 (func +0.581) | +0.093 |
| `bist_start` | u_chain1/bist_start | +0.946 | +0.069 |
| `bist_done` | u_chain2/bist_done | +0.485 | +0.216 |
| `bist_fail*` | u_chain2/bist_fail[0] | +0.443 | +0.206 |

The partition's scan inputs stand at the west end of its north edge and its
scan outputs at the east end, since the top's chains run from `u_chain0`
east to `u_chain3`; each hop between instances is the channel. Left to the
pin placer, an earlier layout of 2.1 put 1,590 um between them and missed
`scan_out` in func by 0.673 ns (the record of 2.1 gives the attempts).

The feedthrough stage keeps real margin by design: each side of version 3
is 0.5 ns over what the stage took, and the partition's last repair holds
0.5 ns of it ([doc/plan.rst](doc/plan.rst), "Partition port budgets").

### Power

Sign-off's power check on the workload run, typical corner, at 6.25 ns, with
the self-test idle: 26.87 mW a partition and 125.56 mW in all
(chain-final-21, top-final-20), under the bars of 27.4 and 128.0 mW that
release 2.0 set (energy per symbol at most 5% above release 1.2.1). Release
2.0 read 26.97 and 125.32 mW. The figure moves with the layout more than
with the design: a trial partition of 2.1 that differed from the recorded
one by a few microns of scan pin place read 27.64 mW, over the bar (the
record of 2.1). The history of the power work of release 1.1
is in [doc/power.rst](doc/power.rst) and the release notes.

## Memory self-test

The block tests its 20 SRAM macros itself on `clk`: the four stream banks at
the top and, in each partition, both matrix copies and both working banks,
every port of the two-port ones. The test is March C- with a solid and a
checkerboard background, in rising and falling address order, through the
macros' own BIST pin set, and the read data are compared from the test's own
registers at the macro pins. To run it over APB, with no packet open and no
matrix set being sent:

1. write 1 to BIST_CTRL (0x030);
2. poll BIST_STATUS (0x034) until DONE (bit 1) is 1, or wait 10,252 core
   cycles (64.1 us at 160 MHz); REFUSED (bit 3) means the block was busy and
   nothing ran;
3. PASS (bit 2) is 1 if every macro passed; otherwise BIST_FAIL (0x038) has
   one bit for each failing macro, bits 3:0 the stream banks and four bits a
   chain from bit 4;
4. load a complete matrix set before the next packet that maps fields, since
   the test overwrites the memories.

The failing address is not reported: BIST_FAIL names the macro, which is
what a production screen needs ([doc/plan.rst](doc/plan.rst), "Memory
self-test", gives the reasons). The registers, timing and the outcome of a
start during a packet, a reset or an APB write during a test are in
[doc/interface.rst](doc/interface.rst), "Memory self-test"; how the chip runs
it in [doc/integration.rst](doc/integration.rst). The testbench runs it in its
`bist+corners` and `bist_faults` runs (`signoff run signoff/smap.toml --only
bench`, or `make bench-checkers` with the checkers bound), the latter with
the faults of `tests/cases/bist_faults.faults` armed in the SRAM models.

## Open items

`signoff/pending` lists what is not met, each with its figure and cause:

| item | figure | cause |
|---|---|---|
| `rst_n` in shift mode, views against flat | views read 1.440 ns more slack than flat at u_chain2/rst_n (flat slack at least 14.4 ns; chain-final-21, top-final-20) | the view's recovery arc holds the partition's clock insertion, which the top's shift-mode max delay on `rst_n` ignores |
| minimum metal area at partition edges, extra DRC rules on the top | 4 markers (M2.d 1, M4.d 3) inside partition outlines at feedthrough pins, top-final-20; 3 on top-final-19 | not resolved: the partition's own run with the same rules passes, and the markers differ between instances of one layout; the sign-off's drc item passes with the partitions as black boxes |

The `scan_out` row of the first layouts of 2.1 is closed by the partition's
scan pins (above), and the `scan_in` hold row of release 2.0 is closed: its
0.109 ns outside came from the flat session, whose netlists lacked the port
antenna diodes that the SPEF holds, so the timer cut 93 input nets' RC
trees. Flat timing now reads routed netlists with the diodes, and on the
layouts of 2.1 the views and flat agree within 1 ps on every input group
(`make abstract-compare`); at the outputs the samples and the last
instance's `scan_out` differ by up to 0.016 ns, the difference of reference
of the top's port delays that the report explains.

Weaknesses that stay listed (the record and `tests/cases/README.rst`):

* The v3 hold margins are thin at the fast corner: +0.032 ns (`ft_in`) to
  +0.049 ns (`mw_*`). After routing, the mean clock insertion of the top and
  of the four partitions spread over 0.102 ns (flat-16), although the
  partitions' clock pins met their targets within 0.02 ns at the tree: the
  flow aims at the pin, not at the partition's registers.
* The layouts proved sensitive: in the trials of 2.1 a change of 20 delay
  cells moved the top's worst path by 0.18 ns, and two partitions that
  differ by a few microns of scan pin place read 26.87 and 27.64 mW. The
  figures above are those of the recorded layouts.
* Mutant survivors of the sign-off's draw: at the partition `a_read_d1[0]`
  stuck at 1, `u_xform.busy` stuck at 0 in the launch logic, a constant in
  the transform's read enable and `held_valid`'s update inverted; at the top
  the test enable of a port-A clock gate inverted, `valid_d1`, `wr_en` and
  `inc_under` never reset, a matrix copy's `write` stuck at 0 in its read
  data, and the `u_gate_held` enable stuck at 1. Where a port can show one,
  the bench does; the rest are explained in `tests/cases/README.rst`, or
  caught by the bound checkers (`make bench-checkers`).

The partition's whole sign-off runs include the kit's extra DRC rules; only
`--release` leaves them out, as the release bars do over 10,000 cells. At the
top they are off in `signoff/smap.toml`, because they take over an hour on
this die. `make drc-extra` runs the top with them on its own, with the
partitions read as black boxes. On the top of release 2.1 (top-final-20) it passed in 76 min 48 s
([runs/release-2.1/drc_extra.txt](runs/release-2.1/drc_extra.txt)), but the
project's marker listing (`scripts/drc_markers.py`) shows four markers of the
minimum metal area rules (one M2.d, three M4.d), each on a 0.2 um wide shape
within 0.6 um of a partition's west or east edge at a feedthrough pin. The
one at `u_chain1` matches the union of that pin's own Metal4 wiring in the
partition's DEF (0.2 x 0.665 um, 0.133 um2 against 0.144 um2), yet the
partition's own sign-off, with the same rules on, reports no marker, and the
markers stand at some instances and not at others. Why the two runs differ
was not resolved in this release; the item stands in `signoff/pending`. The
same run on the second record's top (top-final-19) gave three such markers. On the top of release 2.0
(top-final-17) it passed with no marker in 85 min 30 s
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
the targets that sign-off does not measure, and the one-database check). In
the release run of 2.1 it took 22 min 10 s from an empty folder in a fresh
clone with an empty home, beside the extra DRC run on the same machine, and
gave the figures above, SIGNOFF PASS at both levels with the record check,
and the DEF, netlist and view hashes of the recorded runs
([runs/release-2.1](runs/release-2.1/README.rst)); `make handoff` then took
44 s. Release 2.0's run took 17 min 9 s, the 1.x release runs 13 min 44 s to
20 min 16 s. `make handoff`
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
