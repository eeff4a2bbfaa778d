Release 2.2: area recovery
==========================

Release 2.2 holds the function, ports, APB registers and cycles of release
2.1 in a smaller partition and a smaller top. In each partition the memory
self-test now compares its reads from the functional read registers at the
macro pins instead of its own 224 capture registers, and the partition was
sized again at 53% from its first netlist. The top's outline is derived from
the partition's abstract and the band sizes, with a 28 um sample band in
place of 40 um. This record gives the area table, the trials that changed
the flow, and the figures before and after (2.1: chain-final-21,
top-final-20, flat-16; 2.2: chain-final-22, top-final-22, flat-17).

Area by unit
------------

``make area-table`` synthesizes each level once more with every module's
cells kept together (logic is still optimized across module borders) and
counts the cells as the outline sizing does, every register at the size of
its scan twin. The grouped runs come out 0.2% (partition) and 0.4% (top)
over the netlists that the layouts start from. The partition's units, from
the full tables in ``release-2.2/area_2.1.rst`` and ``release-2.2/area_2.2.rst``:

===================== ============ ============ ==========
unit                  2.1 (um2)    2.2 (um2)    change
===================== ============ ============ ==========
``u_xform`` and lane  137,698      137,965      +267
``u_mapper``          51,415       51,001       -414
``u_matrix`` own      7,323        7,544        +221
``u_matrix.u_copy*``  10,981       5,042        -5,939
``g_bank[*]``         14,448       5,264        -9,184
``u_readout``         6,394        6,372        -22
``u_bist``            3,362        4,171        +809
own logic             23,475       24,006       +531
total, grouped        255,096      241,366      -13,730
total, layout netlist 254,500      240,771      -13,729
===================== ============ ============ ==========

The self-test's share fell from 28,791 to 14,477 um2. The wrappers lost
their capture registers (4,126 um2 in each two-port wrapper, 3,079 in each
single-port one) and their compare pipelines, the sequencer gained the one
shared pipeline (12 registers), and the partition's own logic and
``u_matrix`` carry the read registers' extra clock-gate inputs and a few
buffers. The plan ("Area recovery") counted a saving of 15,206 um2 before
the layout; the netlist gave 13,729 um2, about 1,500 short, mostly buffers on
the two compare strobes, which drive 160 and 64 gates. At the top the stream
banks keep their capture registers and lose their compare pipelines to the
sequencer (2,320 registers in synthesis in 2.1, 2,300 in 2.2); the top's
synthesized cells went from 210,305 to 210,155 um2 counted the same way.

Before and after
----------------

=========================== ============================= =============================
figure                      release 2.1                   release 2.2
=========================== ============================= =============================
partition, first synthesis  14,211 cells, 254,500 um2     14,183 cells, 240,771 um2
                            sized (2,170 registers)       sized (1,934 registers)
partition, after routing    19,495 placed cells,          19,349 placed cells,
                            300,619 um2                   286,448 um2
partition outline           934.08 x 1,217.16 um,         923.04 x 1,202.04 um,
                            1,136,925 um2                 1,109,531 um2 (goal 1,115,000)
partition setup / hold      +0.040 / +0.114 ns            +0.064 / +0.107 ns
partition power             26.87 mW                      26.97 mW (bar 27.4)
top, first synthesis        8,891 cells, 210,305 um2      9,060 cells, 210,155 um2
top, after routing          16,664 placed cells,          17,647 placed cells,
                            286,604 um2                   292,053 um2
top outline                 3,926 x 1,536 um,             3,882 x 1,509 um,
                            6,030,336 um2                 5,857,938 um2 (goal 5,870,000)
top setup / hold            +0.210 / +0.059 ns            +0.052 / +0.048 ns
power in all                125.56 mW                     126.48 mW (bar 128.0)
flat setup / hold, 6.25 ns  +0.039 / +0.061 ns            +0.014 / +0.048 ns
flat setup / hold, 7.27 ns  +1.059 / +0.061 ns            +1.034 / +0.048 ns
IR drop, both levels        0.72%                         0.53%
=========================== ============================= =============================

Sign-off's figures (``runs/signoff.csv``), flat timing from ``make
flat-timing`` and ``make flat-timing-7.27``, outlines from the DEF files.
Starting utilization is 53.04% (``make check-targets``, 53% +- 0.2 points).

The partition's power rose by 0.10 mW. By sign-off's instance table, the
logic and registers fell by 0.08 mW and the clock tree rose by 0.19 mW: the
tree builder put 35 buf_8 where release 2.1 had 18 on the new outline. The
160 compare gates do not switch in the workload (``make compare-activity``),
so the comparators stay still. At the top the 592 buf_1 of the hold margins
(see below) take 0.33 mW and the top's tree 0.20 mW more.

Paths that the read registers launch
------------------------------------

Each read register bit now also drives one compare gate. ``make
chain-launch-slack`` times the paths from each group on sign-off's wires
(setup at the slow corner, hold at the fast one); the functional columns
leave out the compare, the scan ports and the next register's scan input.

==================== ========= ========= ============ ============ =========== ===========
group                registers setup 2.1 setup 2.2    functional   functional  hold 2.1 /
                                                      setup 2.1    setup 2.2   2.2
==================== ========= ========= ============ ============ =========== ===========
``port_a_q``         64 / 64   +1.865    +2.029       +2.703       +2.652      +0.157 / +0.157
``port_b_q``         60 / 64   +1.408    +1.172       +1.408       +1.172      +0.147 / +0.154
``u_matrix.copy*_q`` 96 / 96   +2.760    +2.963       +3.969       +4.061      +0.148 / +0.172
whole partition                +0.039    +0.063                                +0.114 / +0.107
==================== ========= ========= ============ ============ =========== ===========

The worst, ``port_b_q`` into the readout's ``smp_data``, lost 0.236 ns: the
register's load grew from 0.044 to 0.066 pF, its clock-to-output from 0.531
to 0.630 ns and the next gate's delay by 0.12 ns. Synthesis had dropped bits
0 and 16 of each bank's ``port_b_q`` in 2.1, which no functional reader
uses; the compare reads them now, so they stay (64 registers).

Trials
------

=============== ====================================================== =====================================================
run             change                                                 result
=============== ====================================================== =====================================================
top-cts-1       clock aim from both corners, fast bound 0 ns           stopped after the tree: with the slow step of
                                                                       0.02 ns, ``u_chain2`` came 0.025 ns after
                                                                       ``u_chain1`` at the fast corner
top-cts-2       fast bound 0.02 ns, a third buffer where the bound     stopped: the third buffer left ``u_chain3``
                was missed                                             0.047 ns off its slow target
top-final-21    the fast bound chooses only among sizes that meet      GDS; sign-off FAIL on drc alone: TM2.bR at
                the slow target                                        (1945.72, 21.28)
top-final-22    TopMetal2 straps from 24 um in place of 20 um          SIGNOFF PASS, 30 checks (recorded)
=============== ====================================================== =====================================================

The grid fills the 28 um sample band with a pair of 2 um TopMetal2 straps.
With the straps from 20 um, the upper one of the pair lay 4.56 um from the
first 8 um strap, under the 5.0 um that the kit asks beside a line wider
than 2.5 um with a parallel run over 50 um. pdngen was run alone on the
floorplan at offsets from 6 to 34 um: at 24 um the pair stays at 13 to 15
and 17 to 19 um and the first wide strap moves to 27.56 um, 8.56 um away;
at 26 um and above the pair becomes two 4 um straps 4 um apart, and below
20 um the band's TopMetal1 straps are left without TopMetal2.

The reviewer's first case moved the band from the planned 20 um to 28 um:
at 20 um, as up to release 1.0, the placer pushed sample port buffers up the
channels into the strip. In top-final-22 all 100 sample port drivers and all
100 sample delay cells lie in the band (under y = 26.46 um), and the samples
keep +0.523 ns of setup and +0.056 ns of hold against version 3.

Clock aim
---------

The partition pins are aimed at the slow corner as before (a target 0.2 ns
after the latest pin, 0.02 ns later from each partition to its east
neighbour), and among the sizes that meet it the flow now takes those that
keep each pin at most 0.02 ns after its west neighbour at the fast corner.
Mean clock arrival at each partition's port registers and the top's mean, in
the flat runs (ns):

======== ========= ========= ========= ========= ========= ========= =========
release  corner    top       u_chain0  u_chain1  u_chain2  u_chain3  largest
                                                                     step east
======== ========= ========= ========= ========= ========= ========= =========
2.1      slow      2.297     2.253     2.310     2.355     2.331     +0.057
2.1      fast      0.958     0.963     0.958     0.953     0.983     +0.030
2.2      slow      2.506     2.513     2.494     2.535     2.507     +0.041
2.2      fast      1.084     1.020     1.025     1.034     1.045     +0.011
======== ========= ========= ========= ========= ========= ========= =========

The placement estimate left ``u_chain3`` 0.012 ns over the fast bound (the
flow reports it); after routing every step is within it. The spread of the
means of the top and the partitions at the slow corner went from 0.102 to
0.071 ns.

In flat-16 the least hold margin against version 3 was not between
partitions: ``u_chain0/ft_in[67]`` (+0.032 ns), launched by the top's west
column, and ``bc_*`` (+0.043) and ``mw_*`` (+0.049) at ``u_chain0``, while
the feedthrough between partitions kept 0.181 ns or more. The top now puts
one buf_1 in front of every ``bc_*`` and ``mw_*`` pin and each of the
westmost partition's feedthrough inputs (592 cells, about 0.04 ns at the
fast corner and 0.11 ns at the slow one). Least hold margin of each group at
the fast corner, worst instance and mode (``make margin-report``):

============== ========= =========
group          2.1       2.2
============== ========= =========
``bc_*``       +0.043    +0.085
``mw_*``       +0.049    +0.108
``cfg_*``      +0.081    +0.075
``rst_n``      +0.109    +0.137
``smp_*``      +0.075    +0.056
``ft_in``      +0.032    +0.221
``ft_out``     +0.091    +0.070
``scan_in``    +0.247    +0.320
``scan_out``   +0.093    +0.072
``bist_start`` +0.069    +0.085
``bist_done``  +0.216    +0.104
``bist_fail``  +0.206    +0.091
============== ========= =========

Every group keeps at least +0.05 ns. The least setup margins are
``bist_done`` +0.046 ns (``u_chain0``, 2.1: +0.485) and ``bc_*`` +0.101 ns
(2.1: +0.352), which paid for the buf_1.

Reset in shift against the views
--------------------------------

On release 2.1's layouts the views read ``rst_n`` in shift 1.440 ns more
slack than flat at ``u_chain2`` (flat 15.231, views 16.671 ns). The worst
flat endpoint, ``u_readout.smp_data[20]`` of that instance, takes 3.332 ns
from the partition pin to its reset pin including recovery, and the view's
arc is 1.890 ns, less by the 1.439 ns of early clock insertion inside the
partition to that register. ``-ignore_clock_latency`` in the top removes the
top's part of the clock only. Three attempts:

========================================= ============= =======================================
attempt                                   gain in shift result
========================================= ============= =======================================
``rst_n`` as an input on the shift clock  +0.001 ns     rejected: the margin report then reads
with 22.5 ns of input delay                             ``rst_n`` 21.4 ns over its budget
the view's reset arc with the insertion   +0.001 ns     rejected: one view serves both modes,
added back                                              and func would read 1.438 ns too little
``set_max_delay 17.5`` up to each         +0.001 ns     kept; ``presetn`` keeps its 20 ns
register's capture clock                                line
========================================= ============= =======================================

With the kept bound every one of the 1,381 ``rst_n`` endpoints in shift has
0.43 to 2.50 ns less slack than before, so it is stricter. On the 2.2
layouts ``make abstract-compare`` reads 48 rows and no miss, ``rst_n`` in
shift +0.002 ns (flat 12.728 ns).

Extra DRC markers of release 2.1
--------------------------------

``make drc-extra-probe`` measured the four minimum-area markers of the
extra DRC run on top-final-20 in the top's GDS with the partition merged in,
in the GDS that the run judged, and in the partition's own GDS:

========= ======== ======= ========= ========= ========= ===========================
marker    instance rule    assembled judged    partition what the judged copy lost
========= ======== ======= ========= ========= ========= ===========================
east edge u_chain3 M2.d    0.1449    0.1330    0.1449    Via2 pad of ``ft_out[54]``
west edge u_chain1 M4.d    0.1449    0.1330    0.1449    Via3 and Via4 pads of
                                                         ``ft_in[71]``
west edge u_chain3 M4.d    0.1449    0.1330    0.1449    Via4 pad of ``ft_in[2]``
west edge u_chain2 M4.d    0.1449    0.1330    0.1449    Via4 pad of ``ft_in[2]``
========= ======== ======= ========= ========= ========= ===========================

Areas in um2 against the kit's minimum of 0.144 um2 (Metal2 and Metal4,
``ext_with_area``). Inside a black-box outline the judged GDS keeps a
partition polygon only where it comes within about 3.0 um of the top's own
shapes on that layer (a model of that rule rebuilt the judged copy exactly on
Metal2 to Metal4 at all four instances), and keeps or drops each via pad
whole. At each marker the wire reached into that zone and its via pads did
not, so the run judged the 0.2 x 0.665 um wire alone. At ``u_chain0`` the
top's Metal4 runs 1.28 um outside the edge and brings the pads in, which is
why the instances differed. The assembled polygons meet the rule, and the
open item is closed.

Repeatable hashes
-----------------

Two clean builds of 2.1 differed in both GDS files only in their date
records (352 and 368 of them) and in sign-off's six SPEF files only in the
``*DATE`` line; shapes and parasitics were equal, and the flow's SPEF files
repeated. The GDS copies now get fixed dates (``scripts/gds_stamp.py``), the
manifest marks the sign-off SPEF files as holding for one build only, and the
flat sessions name build paths as given, so that the environment files do
not carry the build folder's real path.

Not run or left open
--------------------

* The spare clusters follow the plan's rule at both levels. The partition
  keeps its 21 clusters (483 cells); the top has 20 (460 cells) against 22
  in 2.1, since on the narrower outline two sites of its 380 by 140 um grid
  fall on the stream banks or too near a cluster at a register group.

* The flat setup slack at 6.25 ns is +0.014 ns, on ``pt_data[11]`` into
  ``u_point_port.bank_wdata[11]`` through three hold delay cells that the
  top's repair put on that input; sign-off of the top alone reads +0.052 ns.
  The top's hold slack is +0.048 ns in shift at the fast corner.
* ``bist_done`` keeps +0.046 ns of setup against version 3.
* The partition's power rose 0.10 mW with its clock tree, not with the
  self-test; the top's rose 0.92 mW in all with the hold cells and its tree.
  Both stay under their bars.
* ``make drc-extra`` on top-final-22 passed in 45 min 41 s. Its listing
  shows 10 minimum-area markers inside partition outlines (M3.d 3, M4.d 7)
  and none in the top's own layout; ``make drc-extra-probe`` measures each at
  0.1449 um2 in the assembled GDS, over the minimum, and under it only in the
  judged copy (``release-2.2/drc_extra.txt``).
