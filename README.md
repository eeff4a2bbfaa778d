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

<img src="runs/img/top-final-22.png" width="480" alt="routed top level with its four partitions">

*The routed top of release 2.2: the stream-bank strip on the north, the four
partition instances of one layout below it, the sample band and ports on the
south edge (run top-final-22).*

**Status: release 2.2, both levels at SIGNOFF PASS at 6.25 ns within the
outline goals of 1,115,000 um2 (partition) and 5,870,000 um2 (top), flat
timing met at 6.25 and 7.27 ns, and every partition port group within budget
version 3 at all four instances with at least +0.05 ns of hold.** Release
2.2 recovers area with the function, ports, APB registers and cycles of
release 2.1: in each partition the memory self-test compares its reads from
the functional read registers at the macro pins in place of its own capture
registers, the partition was sized again at 53% from its first netlist
(923.04 x 1,202.04 um, 1,109,531 um2), and the top's outline follows from the
partition's abstract and a 28 um sample band (3,882 x 1,509 um,
5,857,938 um2). Both levels end at SIGNOFF PASS from whole runs (29 checks
for `smap_chain`, 30 for `smap`) on one partition database, and the release
bars pass at both levels. No item is open. The release notes are in
[doc/release-notes.rst](doc/release-notes.rst), and the record of release
2.2, with the area table by unit, the trials and the figures before and
after, in [runs/2026-12-25-area-recovery.rst](runs/2026-12-25-area-recovery.rst).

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

Every release runs `clk` at 137.5 MHz, and each is timed at that clock's
period of 7.27 ns:

| closed at | releases | timed at 7.27 ns |
|---|---|---|
| 6.25 ns | 2.2, 2.1, 2.0 | in flat timing of their layouts (runs flat-17, flat-16 and flat-14) |
| 7.27 ns | 1.2.1, 1.2, 1.1, 1.0 | in their sign-off |

Each release stays buildable from its commit: `git checkout COMMIT`, then
`make signoff` with an empty `build/`; no earlier build folder is needed.
At 1.2.1 that builds release 1.2's base from that checkout's own RTL, which
is 1.2's, and then the change in metal (`make top-base`, `make top-final`).
From release 2.0 on, the RTL of record holds 1.2.1's function, and the
build makes the top straight from it.

The limits of each release are its own copy in `signoff/*.limits.toml`.
Release 2.2 lowered the outline goals to 1,115,000 um2 for the partition and
5,870,000 um2 for the top, and its lock holds the testbench of 2.1 with its
open-item list, which the project keeps in `tb/pending` (empty in 2.2).
Release 2.1 raised the outline goals to 1,150,000 um2 for the partition and
6,050,000 um2 for the top, for the self-test; release 2.0 moved the core
clock's sign-off period to 6.25 ns; releases 1.0 to 1.2.1 were signed off at
7.27 ns. Rebuilt with the limits of 2.2 in place of their own,
an earlier commit fails the sign-off's lock group alone, since its copy
gives other outline goals or 7.27 ns. An earlier release is judged against the limits of its own commit: check
it out whole and run `make signoff` there, so that the lock group compares
the copy that the release was signed off with.

## Targets and results

| target | limit | release 2.1 (6.25 ns) | release 2.2 (6.25 ns) |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks (chain-final-21, top-final-20); `--release` passes at both levels (30 and 31 checks with the record) | SIGNOFF PASS, 29 and 30 checks (chain-final-22, top-final-22); `--release` passes at both levels (30 and 31 checks with the record) |
| core clock, slow corner, 5% OCV | 6.25 ns, setup met | flat +0.039 ns; partition +0.040, top +0.210 (flat-16) | flat +0.014 ns; partition +0.064, top +0.052 (flat-17) |
| the same layout at 7.27 ns | setup and hold met | flat setup +1.059 ns, hold +0.061 ns (flat-16, `make flat-timing-7.27`) | flat setup +1.034 ns, hold +0.048 ns (flat-17, `make flat-timing-7.27`) |
| hold, fast corner (50 ps uncertainty) | met | flat +0.061 ns; partition +0.114, top +0.059 (flat-16) | flat +0.048 ns; partition +0.107, top +0.048 (flat-17) |
| scan shift clock | 25 MHz | flat setup +1.064 ns, hold +0.061 ns (flat-16) | flat setup +2.011 ns, hold +0.048 ns (flat-17) |
| APB clock | 50 MHz, asynchronous | the same (top-final-20) | the same (top-final-22) |
| partition port budgets, worst instance | version 3 (6.25 ns), from 2.1 with the self-test group; from 2.2 at least +0.05 ns of hold | 12 of 12 groups met in both modes at all four instances; least setup margin `rst_n` +0.289, then `cfg_*` +0.320; least hold margin `ft_in` +0.032 (flat-16, `make margin-report`) | 12 of 12 groups met in both modes at all four instances; least setup margin `bist_done` +0.046, then `bc_*` +0.101; least hold margin `smp_*` +0.056, every group at least +0.05 (flat-17, `make margin-report`) |
| memory self-test | every macro, March C- or stronger, solid and checkerboard, both orders; each fault class caught in each macro type | 20 of 20 macros, every port; 10,252 cycles from the APB start; 9 fault classes caught in each macro type, each reported against the right macro and chain, a clean run passes, on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level) | the same, with the partitions' reads compared from their read registers; 10,252 cycles; 9 fault classes caught in each macro type on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level) |
| workload power, typical corner, self-test idle | 27.4 mW a partition, 128.0 mW in all at 6.25 ns | 26.87 mW, 125.56 mW (chain-final-21, top-final-20) | 26.97 mW, 126.48 mW (chain-final-22, top-final-22); the 160 compare gates do not switch (`make compare-activity`) |
| four instances of one unchanged partition database | one database | `make check-database`: 16 of 16, the netlists with antenna diodes that the flat run reads included (clean run of 2.1) | `make check-database`: 16 of 16 (clean run of 2.2) |
| sustained symbol period, 40 MHz, short GI, 4 streams | 495 cycles | 495 cycles (bench workload, gatesim) | 495 cycles (bench workload, gatesim) |
| latency, last point in to first sample out | 1,000 cycles | the same: no register stage added to the data path | the same, 980 cycles |
| same first-sample cycle on all enabled chains | every field | every field of 12 runs | every field of 12 runs |
| cells per partition (estimate 15,000) | planned 30,000 | 14,211 in synthesis (13,491 without buffers and ties), 483 spare cells, all unused (chain-final-21) | 14,183 in synthesis (13,490 without buffers and ties), 483 spare cells, all unused (chain-final-22) |
| top's own cells (estimate 11,000) | planned 22,000 | 8,891 in synthesis (8,726 without buffers and ties), 506 spare cells, all unused (top-final-20) | 9,060 in synthesis (8,897 without buffers and ties), 460 spare cells, all unused (top-final-22) |
| partition utilization at start | 53% | 53.0% (`make check-targets`) | 53.04% (`make check-targets`, 53% +- 0.2 points) |
| partition outline | about 1:1.3 tall; at most 1,150,000 um2 (2.1), 1,115,000 um2 (2.2) | 934.08 x 1,217.16 um (1:1.30), 1,136,925 um2 | 923.04 x 1,202.04 um (1:1.30), 1,109,531 um2 |
| top outline, channels | about 2.5:1; at most 6,050,000 um2 (2.1), 5,870,000 um2 (2.2); channels at most 20 um | 3,926 x 1,536 um (2.56:1), 6,030,336 um2, 19.68 um | 3,882 x 1,509 um (2.57:1), 5,857,938 um2, 19.68 um |
| pins | partition edges by group, west and east feedthrough pins aligned | 377 of 377 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights | 377 of 377 partition pins and 505 of 505 top pins on their side; 104 of 104 feedthrough bits at equal heights |
| six-stage feedthrough | one stage in each partition, one at each outer edge | met, unchanged | met, unchanged |
| static IR drop | 1.5% per level, 3% per rail | partition 0.19%, top 0.53%, 0.72% together (worse rail of each) | partition 0.20%, top 0.32%, 0.53% together (worse rail of each) |
| partition registers against the top's mean arrival | own target 0.3 ns | 0.241 ns (flat-16) | 0.204 ns (flat-17) |
| scan chains | every register shifts | partition chains of 542, 543, 542 and 543 (2,170 registers), top chains of 2,728 to 2,732 (560 of the top's registers and one chain of each instance) and 80 on pclk; the self-test registers on them, spare registers on none | partition chains of 483, 484, 483 and 484 (1,934 registers), top chains of 2,487 to 2,491 and 80 on pclk; the self-test registers on them, spare registers on none |
| clock gates | kept; self-test registers gated when idle | 48 in the partition, 58 at the top; every self-test register behind a gate that opens only while a test runs | 42 in the partition (the six capture gates gone), 58 at the top |
| coverage | 90% lines and branches | 100% of 611 lines and 263 branches (partition), 1,319 and 579 (top) | 100% of 611 lines and 265 branches (partition), 1,319 and 581 (top) |
| mutants | 26 of 30, 14 of 20 | partition 29/30 and 17/20, top 28/30 and 15/20 | partition 29/30 and 17/20, top 28/30 and 15/20 |
| kit's extra DRC rules on the top | run (`make drc-extra`) | PASS in 76 min 48 s (top-final-20); the marker listing shows 4 minimum-area markers inside partition outlines at feedthrough pins, which in 2.2 measured over the minimum in the assembled GDS (see [Open items](#open-items)) | PASS in 45 min 41 s (top-final-22); the listing shows 10 minimum-area markers inside partition outlines (M3.d 3, M4.d 7), none in the top's own layout or at an SRAM; each measures 0.1449 um2 in the assembled GDS, over the 0.144 um2 minimum (`make drc-extra-probe`) |
| CI | well within 180 minutes | 14 min 36 s for `.ci/run` on a clean clone of 1310f9a with an empty home; 17 min 2 s on 1bf910f beside the release runs of both levels and the extra DRC run | 10 min 2 s for `.ci/run` on a clean clone of eacd7e3 with an empty home, beside the extra DRC run |

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`
and from the flat runs of the same layouts. The record of release 2.2 is
[runs/2026-12-25-area-recovery.rst](runs/2026-12-25-area-recovery.rst), that of release 2.1
[runs/2026-12-24-self-test.rst](runs/2026-12-24-self-test.rst), that of
release 2.0 [runs/2026-12-24-160mhz.rst](runs/2026-12-24-160mhz.rst); those of the 1.x
releases are listed in [runs/runs.rst](runs/runs.rst) and summarized in the
release notes.

<img src="runs/img/top-final-22-congestion.png" width="480" alt="routing congestion of the top">

*Routing congestion of the top of release 2.2 after detailed routing (red is
full): the strip under the stream banks carries the broadcast, the
self-test's operations to the banks and the branch wiring, and the 28 um
sample band under the partitions stays light; the partitions are shown as
blocks (run top-final-22).*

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

Worst of the four instances against version 3, flat-17 (setup at the slow
corner, hold at the fast one, worst of both modes), from `make
margin-report`, with the hold margins of flat-16 (release 2.1) beside them:

| group | worst pin, setup | setup margin (ns) | hold margin (ns) | hold margin in 2.1 (ns) |
|---|---|---|---|---|
| `bc_*` | u_chain2/bc_map_start | +0.101 | +0.085 | +0.043 |
| `mw_*` | u_chain2/mw_swap | +0.175 | +0.108 | +0.049 |
| `cfg_*` | u_chain1/cfg_lcs[1] | +0.280 | +0.075 | +0.081 |
| `rst_n` | u_chain2/rst_n (func) | +0.139 | +0.137 | +0.109 |
| `smp_*` | u_chain2/smp_data[2] | +0.523 | +0.056 | +0.075 |
| `ft_in*` | u_chain3/ft_in[84] | +0.471 | +0.221 | +0.032 |
| `ft_out*` | u_chain2/ft_out[6] | +0.584 | +0.070 | +0.091 |
| `scan_in*` | u_chain3/scan_in[0] | +1.314 | +0.320 | +0.247 |
| `scan_out*` | u_chain3/scan_out[2] (shift) | +0.568 (func +0.592) | +0.072 | +0.093 |
| `bist_start` | u_chain2/bist_start | +0.740 | +0.085 | +0.069 |
| `bist_done` | u_chain0/bist_done | +0.046 | +0.104 | +0.216 |
| `bist_fail*` | u_chain0/bist_fail[2] | +0.534 | +0.091 | +0.206 |

Release 2.1 left its least hold margins on the top's own paths into
`u_chain0` (`ft_in` from the west column, `bc_*` and `mw_*` from the branch
registers). The top now puts one `sg13g2_buf_1` in front of every `bc_*` and
`mw_*` pin and each of the westmost partition's feedthrough inputs, which
costs those inputs about 0.11 ns of setup at the slow corner, and the clock
aim also bounds each partition pin to 0.02 ns after its west neighbour's at
the fast corner (after routing the largest step is 0.011 ns; it was 0.030
in 2.1).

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
6.25 ns and the self-test idle: 26.97 mW a partition and 126.48 mW in all
(chain-final-22, top-final-22), under the bars of 27.4 and 128.0 mW that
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

No item is open in release 2.2, and `tb/pending`, which the lock of the
testbench now holds, is empty. Release 2.1 left two items open, and both
are closed:

| item | figure in 2.1 | in 2.2 |
|---|---|---|
| `rst_n` in shift mode, views against flat | views read 1.440 ns more slack than flat at u_chain2/rst_n | the view's reset arc holds the partition's own clock insertion (1.439 ns at the worst register), which `-ignore_clock_latency` cannot take out; `rst_n` is now bounded at 17.5 ns up to each register's capture clock, stricter than before at all 1,381 endpoints, and the views read +0.002 ns (`make abstract-compare`, 48 rows, no miss) |
| minimum metal area at partition edges, extra DRC rules on the top | 4 markers (M2.d 1, M4.d 3) inside partition outlines at feedthrough pins, top-final-20 | measured (`make drc-extra-probe`): each polygon is 0.1449 um2 in the top's GDS with the partition merged in and in the partition's own GDS, over the 0.144 um2 minimum, and 0.133 um2 only in the copy that the check judged, which keeps a partition shape inside a black box only within about 3 um of the top's own shapes and had dropped the wire's via pads |

Weaknesses that stay listed (the record and `tests/cases/README.rst`):

* Thin setup margins: flat timing at 6.25 ns keeps +0.014 ns, on `pt_data[11]`
  into the point port through three hold delay cells that the top's repair
  put on that input (sign-off of the top alone reads +0.052 ns), and
  `bist_done` keeps +0.046 ns against version 3. The top's hold slack is
  +0.048 ns in shift at the fast corner.
* The layouts proved sensitive: in the trials of 2.1 a change of 20 delay
  cells moved the top's worst path by 0.18 ns, and two partitions that
  differ by a few microns of scan pin place read 26.87 and 27.64 mW. In 2.2
  the partition's clock tree alone took 0.19 mW more on the new outline. The
  figures above are those of the recorded layouts.
* At the placement estimate `u_chain3`'s clock pin came 0.012 ns over the
  fast-corner bound, which the flow reports rather than stops on; after
  routing every step is within it.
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
release 2.2 (top-final-22) it passed in 45 min 41 s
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
release run of 2.2 it took 18 min 37 s from an empty folder in a fresh
clone with an empty home, beside the extra DRC run on the same machine, and
gave the figures above, SIGNOFF PASS at both levels with the record check,
and the DEF, netlist, GDS and view hashes of the recorded runs
([runs/release-2.2](runs/release-2.2/README.rst)); `make handoff` then took
31 s. Release 2.1's run took 22 min 10 s, release 2.0's 17 min 9 s, the 1.x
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
