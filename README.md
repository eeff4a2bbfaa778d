# Mudminnow-SMAP

Mudminnow-SMAP is the transmit spatial mapper of a four-stream 802.11n access
point baseband, on IHP SG13G2. Its core clock runs at 137.5 MHz, and both
levels are closed at 6.25 ns for timing margin. It takes constellation points
one stream at a time, broadcasts them tone by tone to four identical chain
partitions (`smap_chain`, one hardened layout used four times), and each
chain maps them by its row of the steering matrix, runs a 64- or 128-point
IFFT and reads out cyclic prefix and samples. The top (`smap`) also generates
the legacy and HT preambles, applies the HT cyclic shifts, loads new matrices
from the beamforming unit, and carries the receive front end's 104-bit bus
through all four partitions. CTRL bits 11:8 (CHAIN_OFF) turn single transmit
chains off.

<img src="runs/img/top-final-24.png" width="480" alt="routed top level with its four partitions">

*The routed top of release 2.3: the stream-bank strip on the north, the four
partition instances of one layout below it, the sample band and ports on the
south edge (run top-final-24).*

**Status: release 2.3, both levels at SIGNOFF PASS at 6.25 ns, flat timing
met at 6.25 and 7.27 ns in both modes, and every partition port group within
budget version 3 at all four instances; one item is open: two port groups
keep less than the +0.05 ns of hold that release 2.2 set as its goal.**
Release 2.3 applies the j of IEEE Std 802.11-2012, clause 20, to the tones
above 0 of every 40 MHz field, the HT-STF, HT-GF-STF, HT-LTFs and data
included, where earlier releases applied it to the legacy and signal fields
alone; the rotator carries it as a quarter turn added to the HT cyclic
shift. The partition is unchanged (the layout of release 2.2, signed off
again with the new testbench as chain-final-23, 30 checks); the top is laid
out anew (top-final-24, 30 checks), with the registers that take the
self-test results over their partition pins. Flat timing and the margin
report now fail on a negative slack or margin. The open item, in
`signoff/pending`: `smp_*` keeps +0.035 ns and `ft_out` +0.041 ns of hold
against version 3 (flat-19), see [Open items](#open-items). The release
notes are in [doc/release-notes.rst](doc/release-notes.rst), and the record
of release 2.3, with the runs and attempts, in
[runs/2026-12-25-tone-rotation.rst](runs/2026-12-25-tone-rotation.rst).

## Releases

| release | commit | closed at | what it holds | sign-off |
|---|---|---|---|---|
| 1.0 | e265bbd | 7.27 ns | the full block, budgets version 1 and 2 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.1 | 8cc1b37 | 7.27 ns | clock gates (37 in the partition, 40 at the top) and memory enables, for workload power | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2 | 3221f7d | 7.27 ns | spare cell clusters at both levels, the function of 1.1 | SIGNOFF PASS at both levels, every port group within version 2 |
| 1.2.1 | 3771a68 | 7.27 ns | transmit chain disable and ID 0x534D0002, in metal only on the base of 1.2 | SIGNOFF PASS at both levels with the top's base layers frozen, every port group within version 2 |
| 2.0 | c756d66 | 6.25 ns | the function of 1.2.1 in the RTL; budgets version 3 | SIGNOFF PASS at both levels, every port group within version 3; flat met at 6.25 and 7.27 ns |
| 2.1 | dd8dd18 | 6.25 ns | memory self-test of all 20 SRAMs over APB, ID 0x534D0003; outlines of 2.1; version 3 with the self-test group | SIGNOFF PASS at both levels; flat met at 6.25 and 7.27 ns; every port group within version 3 |
| 2.2 | 402edb5 | 6.25 ns | the function of 2.1 in the outlines of 2.2; the self-test compares from the read registers | SIGNOFF PASS at both levels; flat met at 6.25 and 7.27 ns; every port group within version 3, hold at least +0.05 ns |
| 2.3 | 76ad90f | 6.25 ns | the j of the 40 MHz tones above 0 in every field; the partition of 2.2, the top laid out anew | SIGNOFF PASS at both levels; flat met at 6.25 and 7.27 ns; every port group within version 3, `smp_*` and `ft_out` under +0.05 ns of hold (open) |

Every release runs `clk` at 137.5 MHz, and each is timed at that clock's
period of 7.27 ns:

| closed at | releases | timed at 7.27 ns |
|---|---|---|
| 6.25 ns | 2.3, 2.2, 2.1, 2.0 | in flat timing of their layouts (runs flat-19, flat-17, flat-16 and flat-14) |
| 7.27 ns | 1.2.1, 1.2, 1.1, 1.0 | in their sign-off |

Each release stays buildable from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`; no earlier build folder is needed.
At 1.2.1 that builds release 1.2's base from that checkout's own RTL, which
is 1.2's, and then the change in metal (`make top-base`, `make top-final`).
From release 2.0 on, the RTL of record holds 1.2.1's function, and the
build makes the top straight from it.

The limits of each release are its own copy in `signoff/*.limits.toml`.
Release 2.3 keeps the goals of 2.2; its copy's clock comment gives
137.5 MHz with the layouts closed at 6.25 ns, and its lock no longer holds
the testbench, so the open-item list is `signoff/pending` again. Release 2.2
lowered the outline goals to 1,115,000 um2 for the partition and
5,870,000 um2 for the top, and its lock holds the testbench of 2.1 with its
open-item list, which the project kept in `tb/pending` (empty in 2.2).
Release 2.1 raised the outline goals to 1,150,000 um2 for the partition and
6,050,000 um2 for the top, for the self-test; release 2.0 moved the core
clock's sign-off period to 6.25 ns; releases 1.0 to 1.2.1 were signed off at
7.27 ns. Rebuilt with the limits of 2.3 in place of their own,
an earlier commit fails the sign-off's lock group alone, since its copy
gives other outline goals or 7.27 ns. An earlier release is judged against the limits of its own commit: check
it out whole and run `make signoff` there, so that the lock group compares
the copy that the release was signed off with.

## Targets and results

| target | limit | release 2.2 (6.25 ns) | release 2.3 (6.25 ns) |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks (chain-final-22, top-final-22); `--release` passes at both levels (30 and 31 checks with the record) | SIGNOFF PASS, 29 and 30 checks (chain-final-23, top-final-24), 30 and 31 with the record in `make signoff` on a clean clone of 76ad90f; `--release` passes at both levels (30 and 31 checks with the record; the open row's key is the project's own, which sign-off does not judge) |
| core clock, slow corner, 5% OCV | 6.25 ns, setup met | flat +0.014 ns; partition +0.064, top +0.052 (flat-17) | flat +0.063 ns, inside the partition; partition +0.064, top +0.161 (flat-19) |
| the same layout at 7.27 ns | setup and hold met | flat setup +1.034 ns, hold +0.048 ns (flat-17, `make flat-timing-7.27`) | flat setup +1.083 ns, hold +0.071 ns (flat-19, `make flat-timing-7.27`) |
| hold, fast corner (50 ps uncertainty) | met | flat +0.048 ns; partition +0.107, top +0.048 (flat-17) | flat +0.071 ns; partition +0.107, top +0.071 (flat-19) |
| scan shift clock | 25 MHz | flat setup +2.011 ns, hold +0.048 ns (flat-17) | flat setup +0.866 ns, hold +0.071 ns (flat-19) |
| APB clock | 50 MHz, asynchronous | the same (top-final-22) | the same (top-final-24) |
| partition port budgets, worst instance | version 3 (6.25 ns), from 2.1 with the self-test group; from 2.2 at least +0.05 ns of hold | 12 of 12 groups met in both modes at all four instances; least setup margin `bist_done` +0.046, then `bc_*` +0.101; least hold margin `smp_*` +0.056, every group at least +0.05 (flat-17, `make margin-report`) | 12 of 12 groups met in both modes at all four instances; least setup margin `bc_*` +0.071, then `mw_*` +0.108; least hold margin `smp_*` +0.035 and `ft_out` +0.041, under the +0.05 ns goal (open), every other group at least +0.085 (flat-19, `make margin-report`) |
| memory self-test | every macro, March C- or stronger, solid and checkerboard, both orders; each fault class caught in each macro type | the same, with the partitions' reads compared from their read registers; 10,252 cycles; 9 fault classes caught in each macro type on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level) | the same; 10,252 cycles; 9 fault classes caught in each macro type on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level); a `test_mode` change at a clk edge starts and ends no run in the SRAM models |
| workload power, typical corner, self-test idle | 27.4 mW a partition, 128.0 mW in all at 6.25 ns | 26.97 mW, 126.48 mW (chain-final-22, top-final-22); the 160 compare gates do not switch (`make compare-activity`) | 26.97 mW, 126.46 mW (chain-final-23, top-final-24) |
| four instances of one unchanged partition database | one database | `make check-database`: 16 of 16 (clean run of 2.2) | `make check-database`: 16 of 16 (top-final-24) |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles (bench workload, gatesim) | 495 cycles (bench workload, gatesim) |
| latency, last point in to first sample out | 1,000 cycles | the same, 980 cycles | the same, 980 cycles |
| same first-sample cycle on all enabled chains | every field | every field of 12 runs | every field of 12 runs |
| cells per partition (estimate 15,000) | planned 30,000 | 14,183 in synthesis (13,490 without buffers and ties), 483 spare cells, all unused (chain-final-22) | the layout of 2.2: 14,183 in synthesis (13,490 without buffers and ties), 483 spare cells, all unused (chain-final-23) |
| top's own cells (estimate 11,000) | planned 22,000 | 9,060 in synthesis (8,897 without buffers and ties), 460 spare cells, all unused (top-final-22) | 8,705 in synthesis (8,488 without buffers and ties), 460 spare cells, all unused (top-final-24) |
| partition utilization at start | 53% | 53.04% (`make check-targets`, 53% +- 0.2 points) | 53.04% (`make check-targets`, 53% +- 0.2 points) |
| partition outline | about 1:1.3 tall; at most 1,150,000 um2 (2.1), 1,115,000 um2 (2.2) | 923.04 x 1,202.04 um (1:1.30), 1,109,531 um2 | 923.04 x 1,202.04 um (1:1.30), 1,109,531 um2 |
| top outline, channels | about 2.5:1; at most 6,050,000 um2 (2.1), 5,870,000 um2 (2.2); channels at most 20 um | 3,882 x 1,509 um (2.57:1), 5,857,938 um2, 19.68 um | 3,882 x 1,509 um (2.57:1), 5,857,938 um2, 19.68 um |
| pins | partition edges by group, west and east feedthrough pins aligned | 377 of 377 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights | 377 of 377 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights |
| six-stage feedthrough | one stage in each partition, one at each outer edge | met, unchanged | met, unchanged |
| static IR drop | 1.5% per level, 3% per rail | partition 0.20%, top 0.32%, 0.53% together (worse rail of each) | partition 0.20%, top 0.49%, 0.70% together (worse rail of each) |
| partition registers against the top's mean arrival | own target 0.3 ns | 0.204 ns (flat-17) | 0.147 ns (flat-19) |
| scan chains | every register shifts | partition chains of 483, 484, 483 and 484 (1,934 registers), top chains of 2,487 to 2,491 and 80 on pclk; the self-test registers on them, spare registers on none | partition chains of 483, 484, 483 and 484 (1,934 registers), top chains of 2,487 to 2,491 and 80 on pclk; the self-test registers on them, spare registers on none |
| clock gates | kept; self-test registers gated when idle | 42 in the partition (the six capture gates gone), 58 at the top | 42 in the partition, 58 at the top |
| coverage | 90% lines and branches | 100% of 611 lines and 265 branches (partition), 1,319 and 581 (top) | 100% of 611 lines and 265 branches (partition), 1,307 and 574 (top) |
| mutants | 26 of 30, 14 of 20 | partition 29/30 and 17/20, top 28/30 and 15/20 | partition 29/30 and 17/20, top 28/30 and 15/20 |
| kit's extra DRC rules on the top | run (`make drc-extra`) | PASS in 45 min 41 s (top-final-22); the listing shows 10 minimum-area markers inside partition outlines (M3.d 3, M4.d 7), none in the top's own layout or at an SRAM; each measures 0.1449 um2 in the assembled GDS, over the 0.144 um2 minimum (`make drc-extra-probe`) | PASS in 61 min 12 s (top-final-24, beside other runs); the listing shows 12 minimum-area markers inside partition outlines (M2.d 1, M3.d 4, M4.d 7), none in the top's own layout or at an SRAM; each measures 0.1449 um2 in the assembled GDS, over the 0.144 um2 minimum (`make drc-extra-probe`) |
| CI | well within 180 minutes | 10 min 2 s for `.ci/run` on a clean clone of eacd7e3 with an empty home, beside the extra DRC run | 15 min 6 s for `.ci/run` on a clean clone of 2da6d89 with an empty home, beside the extra DRC run; 12 min 11 s on ccab392 |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat runs of the same layouts. The record of release 2.3 is
[runs/2026-12-25-tone-rotation.rst](runs/2026-12-25-tone-rotation.rst), that
of release 2.2
[runs/2026-12-25-area-recovery.rst](runs/2026-12-25-area-recovery.rst), that of release 2.1
[runs/2026-12-24-self-test.rst](runs/2026-12-24-self-test.rst), that of
release 2.0 [runs/2026-12-24-160mhz.rst](runs/2026-12-24-160mhz.rst); those of the 1.x
releases are listed in [runs/runs.rst](runs/runs.rst) and summarized in the
release notes.

<img src="runs/img/top-final-24-congestion.png" width="480" alt="routing congestion of the top">

*Routing congestion of the top of release 2.3 after detailed routing (red is
full): the strip under the stream banks carries the broadcast, the
self-test's operations to the banks and the branch wiring, and the 28 um
sample band under the partitions stays light; the partitions are shown as
blocks (run top-final-24).*

### Area

The table gives the partition's cell area by unit in the first synthesis of
each release, every register counted as a scan register, as the outline is
sized (`make area-table`; the full tables of both levels are in
[runs/release-2.2](runs/release-2.2/area_2.2.rst)).

| unit | release 2.1 (um2) | release 2.2 (um2) |
|---|---|---|
| transform (`u_xform` and its lane) | 137,698 | 137,965 |
| mapper | 51,415 | 51,001 |
| matrix store and its two copies | 18,304 | 12,587 |
| working-bank wrappers | 14,448 | 5,264 |
| readout | 6,394 | 6,372 |
| self-test sequencer | 3,362 | 4,171 |
| the partition's own logic | 23,475 | 24,006 |
| sized cells, layout netlist | 254,500 | 240,771 |

The self-test's share fell from 28,791 to 14,477 um2: the 224 capture
registers went, and each comparator reads the functional read registers
through gates that hold it still in function. At 53% and 1:1.3 the
partition came to 1,109,531 um2 against its goal of 1,115,000 um2, and the
top, derived from it with a 28 um sample band, to 5,857,938 um2 against
5,870,000 um2.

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

Worst of the four instances against version 3, flat-19 (setup at the slow
corner, hold at the fast one, worst of both modes), from `make
margin-report`, with the hold margins of flat-17 (release 2.2) beside them:

| group | worst pin, setup | setup margin (ns) | hold margin (ns) | hold margin in 2.2 (ns) |
|---|---|---|---|---|
| `bc_*` | u_chain0/bc_point[23] | +0.071 | +0.192 | +0.085 |
| `mw_*` | u_chain2/mw_swap | +0.108 | +0.195 | +0.108 |
| `cfg_*` | u_chain1/cfg_lcs[0] | +0.241 | +0.170 | +0.075 |
| `rst_n` | u_chain2/rst_n (func) | +0.127 | +0.227 | +0.137 |
| `smp_*` | u_chain3/smp_data[22] (shift) | +0.555 | +0.035 | +0.056 |
| `ft_in*` | u_chain2/ft_in[84] | +0.474 | +0.197 | +0.221 |
| `ft_out*` | u_chain1/ft_out[6] | +0.568 | +0.041 | +0.070 |
| `scan_in*` | u_chain0/scan_in[3] | +1.187 | +0.312 | +0.320 |
| `scan_out*` | u_chain1/scan_out[0] | +0.574 | +0.098 | +0.072 |
| `bist_start` | u_chain2/bist_start | +0.735 | +0.171 | +0.085 |
| `bist_done` | u_chain0/bist_done | +0.725 | +0.087 | +0.104 |
| `bist_fail*` | u_chain0/bist_fail[3] | +0.706 | +0.085 | +0.091 |

In release 2.3 the top's own registers came about 0.06 ns later against the
partitions at the fast corner than in 2.2, which the inputs gain and the
outputs lose; `smp_*` and `ft_out` are below the +0.05 ns goal (see [Open
items](#open-items)). The registers that take the self-test results now
stand over their partition pins, which took `bist_done` from +0.046 ns (and
-0.023 ns on the first layout of 2.3) to +0.725 ns of setup.

Release 2.1 left its least hold margins on the top's own paths into
`u_chain0` (`ft_in` from the west column, `bc_*` and `mw_*` from the branch
registers). The top now puts one `sg13g2_buf_1` in front of every `bc_*` and
`mw_*` pin and each of the westmost partition's feedthrough inputs, which
costs those inputs about 0.11 ns of setup at the slow corner, and the clock
aim also bounds each partition pin to 0.02 ns after its west neighbour's at
the fast corner (after routing the largest step is 0.019 ns in flat-19; it
was 0.011 ns in 2.2 and 0.030 in 2.1).

The partition's scan inputs stand at the west end of its north edge and its
scan outputs at the east end, since the top's chains run from `u_chain0`
east to `u_chain3`; each hop between instances is the channel. Left to the
pin placer, an earlier layout of 2.1 put 1,590 um between them and missed
`scan_out` in func by 0.673 ns (the record of 2.1 gives the attempts).

The feedthrough stage keeps real margin by design: each side of version 3
is 0.5 ns over what the stage took, and the partition's last repair holds
0.5 ns of it ([doc/plan.rst](doc/plan.rst), "Partition port budgets").

### Power

Sign-off's power check on the workload run, typical corner, with the clock at
6.25 ns and the self-test idle: 26.97 mW a partition and 126.46 mW in all
(chain-final-23, top-final-24; 2.2 read 126.48 mW), under the bars of 27.4 and 128.0 mW that
release 2.0 set (energy per symbol at most 5% above release 1.2.1). Release
2.1 read 26.87 and 125.56 mW. In the partition the logic and registers take
0.08 mW less than in 2.1 and the clock tree 0.19 mW more, from the tree
builder's choice of buffers on the new outline; none of the 160 compare
gates switches in the workload (`make compare-activity`). At the top the 592
hold buffers of the partition inputs take 0.33 mW and the tree 0.20 mW more.
The figure moves with the layout more than with the design: a trial
partition of 2.1 that differed from the recorded one by a few microns of
scan pin place read 27.64 mW, over the bar (the record of 2.1). The history
of the power work of release 1.1 is in [doc/power.rst](doc/power.rst) and
the release notes.

## Memory self-test

The block tests its 20 SRAM macros itself on `clk`: the four stream banks at
the top and, in each partition, both matrix copies and both working banks,
every port of the two-port ones. The test is March C- with a solid and a
checkerboard background, in rising and falling address order, through the
macros' own BIST pin set. The read data are compared from registers at the
macro pins: in the partitions from the functional read registers, which also
load in the cycle after a test read, and at the top from the test's own
capture registers. To run it over APB, with no packet open and no
matrix set being sent:

1. write 1 to BIST_CTRL (0x030);
2. poll BIST_STATUS (0x034) until DONE (bit 1) is 1, or wait 10,252 core
   cycles (74.6 us at 137.5 MHz); REFUSED (bit 3) means the block was busy and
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

One item is open in release 2.3, in `signoff/pending`:

| item | figure | cause and attempts |
|---|---|---|
| hold margin goal of release 2.2 (at least +0.05 ns against version 3 at every group) | `smp_*` +0.035 ns (u_chain0/smp_data[10]) and `ft_out` +0.041 ns (u_chain3/ft_out[57]); every group is within version 3 (flat-19, `make margin-report`) | the top's own registers come about 0.06 ns later against the partitions at the fast corner than in 2.2, and the partitions' outputs pay it. The partition clock aim 0.04 ns later (top-trial-25) left `smp_*` at +0.039 ns and put a top path at -0.038 ns flat; a `buf_1` more on every sample and eastmost feedthrough output (top-trial-26) met both groups but put `bc_*` 0.025 ns over its setup budget. The same buffers as an ECO on the routed top were not tried. |

No item of release 2.2 was open. Two items of release 2.1 were closed in
2.2:

| item | figure in 2.1 | in 2.2 |
|---|---|---|
| `rst_n` in shift mode, views against flat | views read 1.440 ns more slack than flat at u_chain2/rst_n | the view's reset arc holds the partition's own clock insertion (1.439 ns at the worst register), which `-ignore_clock_latency` cannot take out; `rst_n` is now bounded at 17.5 ns up to each register's capture clock, stricter than before at all 1,381 endpoints, and the views read +0.002 ns (`make abstract-compare`, 48 rows, no miss) |
| minimum metal area at partition edges, extra DRC rules on the top | 4 markers (M2.d 1, M4.d 3) inside partition outlines at feedthrough pins, top-final-20 | measured (`make drc-extra-probe`): each polygon is 0.1449 um2 in the top's GDS with the partition merged in and in the partition's own GDS, over the 0.144 um2 minimum, and 0.133 um2 only in the copy that the check judged, which keeps a partition shape inside a black box only within about 3 um of the top's own shapes and had dropped the wire's via pads |

Weaknesses that stay listed (the record and `tests/cases/README.rst`):

* Thin margins: flat timing at 6.25 ns keeps +0.063 ns of setup, inside the
  partition's transform (its own sign-off reads +0.064 ns), and `bc_*`
  keeps +0.071 ns of setup against version 3. The top's hold slack is
  +0.071 ns in shift at the fast corner.
* The layouts proved sensitive: in the trials of 2.1 a change of 20 delay
  cells moved the top's worst path by 0.18 ns, and two partitions that
  differ by a few microns of scan pin place read 26.87 and 27.64 mW. In 2.2
  the partition's clock tree alone took 0.19 mW more on the new outline. In
  2.3 each of two small changes to the top's flow moved its tree and repairs
  by a few tens of picoseconds, as much as the hold margins in question (the
  record of 2.3). The figures above are those of the recorded layouts.
* At the placement estimate `u_chain2`'s clock pin came 0.009 ns and
  `u_chain3`'s 0.018 ns over the fast-corner bound, which the flow reports
  rather than stops on; after routing every step is within it (largest
  0.019 ns).
* The SRAM models count a self-test run from its first operation, so an
  enable period without any operation, which is what test mode looks like
  at the pins, is never flagged; the testbench checks the length and result
  of every self-test that it starts.
* `make abstract-compare` lists its misses but exits 0. On top-final-24 it
  lists three gains of the views over flat above 20 ps (`smp_*` +0.033 ns in
  both modes, `scan_out` +0.034 ns in shift), all in the outside share at the
  top's ports, which holds the difference between the two references of the
  port delays; inside the partition the views read less than flat.
* Mutant survivors of the sign-off's draw: at the partition `a_read_d1[0]`
  stuck at 1, `u_xform.busy` stuck at 0 in the launch logic, a constant in
  the transform's read enable and `held_valid`'s update inverted; at the top
  the test enable of a port-A clock gate inverted, `valid_d1`, `wr_en` (two
  of them) and `inc_under` never reset, a matrix copy's `write` stuck at 0 in
  its read data, and the `u_gate_held` enable stuck at 1. Where a port can
  show one, the bench does; the rest are explained in `tests/cases/README.rst`,
  or caught by the bound checkers (`make bench-checkers`).

The partition's whole sign-off runs include the kit's extra DRC rules; only
`--release` leaves them out, as the release bars do over 10,000 cells. At the
top they are off in `signoff/smap.toml`, because they take over an hour on
this die. `make drc-extra` runs the top with them on its own, with the
partitions read as black boxes, and `make drc-extra-probe` measures any
minimum-area marker that it lists inside a partition outline. On the top of
release 2.3 (top-final-24) it passed in 61 min 12 s, beside other runs, and
listed 12 minimum-area markers inside partition outlines (one M2.d and four
M3.d at the east edge of `u_chain3`, seven M4.d at feedthrough pins), each
0.1449 um2 in the assembled GDS and in the partition's own
([runs/release-2.3/drc_extra.txt](runs/release-2.3/drc_extra.txt)). On the
top of release 2.2 (top-final-22) it passed in 45 min 41 s
([runs/release-2.2/drc_extra.txt](runs/release-2.2/drc_extra.txt)). The
listing shows 10 minimum-area markers inside partition outlines (three
M3.d, seven M4.d) and none in the top's own layout or at an SRAM. Each of
them measures 0.1449 um2 in the top's GDS with the partition merged in and
in the partition's own GDS, and only the copy that the check judged is
under the minimum: the M4.d wires lost their Via4 pads (0.133 um2), and the
M3.d shapes were cut at the partition's edge (0.061 um2).
On the top of release 2.1 (top-final-20) it passed in 76 min 48 s with the
four markers above; on the top of release 2.0 (top-final-17) it passed with
no marker in 85 min 30 s. The run notes that it did not check density.
Earlier results are in the records of 1.0 to 1.2.1.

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

The test command is `make ci` (what `.ci/run` calls). It runs the reference
model's self-test (`make model-check`), the front-end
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
the targets that sign-off does not measure, the one-database check, and
the stillness of the self-test's compare gates in the workload). Flat
timing fails on a negative worst setup or hold slack in any mode and corner,
on parasitics on fewer than 99% of a scope's drivers, and on a negative
margin of a partition port group against budget version 3 (setup at the slow
corner, hold at the fast one), and `make margin-report` fails on any such
miss. `make flat-timing-case`, `flat-timing-slack-case`, `margin-report-case`
and `margin-report-miss-case` show each of these failing on a bad input. In the
release run of 2.3 it took 23 min 45 s from an empty folder in a fresh
clone with an empty home, beside the extra DRC run on the same machine, and
gave the figures above, SIGNOFF PASS at both levels with the record check,
and the DEF, netlist, GDS and view hashes of the recorded runs
([runs/release-2.3](runs/release-2.3/README.rst)). Release 2.2's run took
18 min 37 s, and `make handoff` then 31 s. Release 2.1's run took 22 min 10 s, release 2.0's 17 min 9 s, the 1.x
release runs 13 min 44 s to 20 min 16 s. `make handoff`
then writes the hand-off package into `build/handoff` (see [doc/integration.rst](doc/integration.rst)).
Single steps are `make chain-final`, `chain-views`, `top-final`,
`flat-timing`, `check-targets`, `check-database`, `margin-report`,
`flat-excerpts`, `abstract-compare`, `handoff-sdc`, `pictures`,
`power-estimate` (the estimate from a release's sign-off runs), `power-report`,
`area-table` (cell area by unit), `chain-launch-slack` (the paths that the
partition's read registers launch), `compare-activity`, `drc-extra` (the top
against the kit's extra DRC rules) and `drc-extra-probe` (its minimum-area
markers measured).

The project needs the machine's `signoff` command (the project's sign-off,
whose SIGNOFF PASS alone counts as signed off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, `patch` and Python 3.11. The reference model needs only the Python standard
library; its self-test (`make model-check`) uses numpy.

`build/` holds every result and is not committed.
