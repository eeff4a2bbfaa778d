Integration notes
=================

``smap`` is a hard block of 3,882 x 1,509 um. Four instances of one
partition layout, ``smap_chain``, stand in a row along the south edge
(``u_chain0`` to ``u_chain3``, west to east), and a strip of about 280 um
above them holds the four stream banks and the top's own logic. These notes
are for placing the block in the baseband. The ports, registers and
timeline are in :doc:`interface`, and the floorplan and its reasons in
:doc:`plan`.

Release 2.3
-----------

Release 2.3 changes what the block sends in 40 MHz packets: every tone above
0 of every field is multiplied by j, as IEEE Std 802.11-2012, clause 20,
defines, where release 2.2 and earlier did so in the legacy and signal
fields alone and sent the HT-STF, HT-GF-STF, HT-LTFs and data without it. A
receiver of earlier releases' 40 MHz packets saw half of each HT field
turned by 90 degrees. 20 MHz packets and the legacy fields are unchanged.
Ports, registers, ID 0x534D0003, cycle figures, outlines, pins and port
delays are those of release 2.2, and so is the partition's layout. The top
is laid out anew from its new RTL; inside it the registers that take the
self-test results stand over their partition pins. Both levels end at
SIGNOFF PASS on chain-final-23 and top-final-24. Flat timing meets setup and
hold at 6.25 ns (+0.063 and +0.071 ns) and at 7.27 ns (+1.083 and
+0.071 ns), and every partition port group meets version 3 at all four
instances (flat-19); two groups keep less than +0.05 ns of hold (below).

Release 2.2
-----------

Release 2.2 recovers area and keeps the function, ports, APB registers and
cycle figures of release 2.1. ID still reads 0x534D0003. Each partition now
compares the self-test's reads from its functional read registers at the
macro pins instead of from capture registers of the test's own, so the test
is started, timed and read back as before ("Memory self-test" below). The
partition shrinks from 934.08 x 1,217.16 um to 923.04 x 1,202.04 um, and the
block from 3,926 x 1,536 um to 3,882 x 1,509 um. The sample band under the
partitions goes from 40 to 28 um, and the channels (20 um) and the west and
east columns (65 um) keep their widths.

The pins moved with the smaller outline, so their places must be taken
anew from "Edges and pins". Every group keeps its edge and layer, and the
groups keep their order along each edge. The north, west and east pins also
keep their order bit by bit, and each receive feedthrough bit still leaves
at the height where it enters. The sample pins stand under the partition's
own sample pins, which the pin placer sets with each layout, so the order of
the bits inside each ``smp*`` group is not that of release 2.1 (it is the
same in all four groups). The supply straps moved as well, and a pair of
2 um straps in the sample band takes the place of the single 8 um ``VDD``
strap along the south edge ("Power").

The port delays are unchanged. In shift mode ``rst_n`` is now bounded by a
maximum delay of 17.5 ns up to each register's capture clock, so that flat
timing and the partition's timing views count the partition's clock
insertion alike, and ``presetn`` keeps its 20 ns with clock latency
ignored ("Port timing"). The tester holds both resets still in shift, as
before. Inside the block, the top puts an ``sg13g2_buf_1`` in front of every
``bc_*`` and ``mw_*`` partition pin and of every feedthrough input of
``u_chain0``, 592 in all, for hold margin against version 3 of the budgets.
The buffers that delay each partition's clock pin are also chosen so that
at the fast corner no pin arrives more than 0.02 ns after that of its west
neighbour. Both levels end at SIGNOFF PASS on chain-final-22 and
top-final-22. Flat timing of the layouts meets setup and hold at 6.25 ns
(+0.014 and +0.048 ns) and at 7.27 ns (+1.034 and +0.048 ns), and every
partition port group meets version 3 at all four instances with at least
+0.05 ns of hold (flat-17).

Release 2.1
-----------

Release 2.1 adds a memory self-test of all 20 SRAM macros at the core clock,
started and read back over APB ("Memory self-test" below), and keeps the
function, the cycle figures and the port delays of release 2.0. ID reads
0x534D0003. The partition grew to 934.08 x 1,217.16 um to hold the test at
53% starting utilization, and the block to 3,926 x 1,536 um; every pin group
keeps its edge and order, and the core-clock scan outputs moved to the
channel west of the last stream bank. Inside, each partition takes its scan
inputs at the west end of its north edge and gives its scan outputs at the
east end. Flat timing of the layout meets setup and hold at 6.25 ns and at
7.27 ns, and every partition port group meets version 3 of the budgets at
all four instances (flat-16). Every spare cell of both levels is unused.

Release 2.0
-----------

Release 2.0 closes both levels at 6.25 ns with the function of release 1.2.1
(CTRL bits 11:8, CHAIN_OFF, disable transmit chains packet by packet; ID
reads 0x534D0002). Timed flat at 7.27 ns, the period of the 137.5 MHz core
clock, the layout meets setup with +1.042 ns and hold with +0.053 ns
(flat-14, ``make flat-timing-7.27``). The block's outline, pins and their
places and its port delays are those of release 1.2.1; the partition is laid
out anew and its port budgets are version 3. Every spare cell of both levels
(437 in the partition, 460 at the top) is unused.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff``. It first runs
``scripts/check_database.py``, which holds the whole package to one
partition database, and copies the files only if every item of that check
passes:

* The top GDS holds exactly one ``smap_chain`` cell, placed four times where
  the top's DEF places ``u_chain0`` to ``u_chain3``. That cell, memories
  included, has the geometry of the partition GDS that was signed off.
* The partition's LEF has the size and the pins (names, directions, layers
  and shapes) of the partition's final DEF, and its three Liberty views have
  the pins of its final netlist.
* The top's flow configuration and its sign-off configuration name exactly
  these views and this GDS.
* The flat timing run read that one netlist for all four instances and, at
  each corner, the partition's sign-off SPEF for all four. For the top it
  read either the top's sign-off SPEF of the corner, extracted after the
  top's final DEF, or the flow's SPEF at another scale. Nothing that it read
  has changed since.

The check then writes ``MANIFEST.sha256``, the SHA-256 hash of every file
that it held together, with the file's path and role. ``make
check-database`` runs the same check alone, with the project's SDC files in
place of the resolved ones. The release run of 2.1 (chain-final-21,
top-final-20 and flat-16, rebuilt from a clean checkout) wrote the package
below with it. The package of release 2.2 is written from chain-final-22,
top-final-22 and flat-17, and its database check passed 16 of 16 items.

=============================================== ==========================================================
file                                            use
=============================================== ==========================================================
``smap/smap.gds``                               the block's layout, partitions and stream banks merged in
``smap/smap.v``                                 top netlist, with the partitions as ``smap_chain`` instances
``smap/smap.spef``                              top parasitics from the flow's extraction, nominal
                                                (``*C_UNIT 1 PF``)
``smap/smap_slow.spef``, ``smap_fast.spef``     top parasitics from its sign-off, one file a corner,
                                                as the flat run read them
``smap/smap.func.sdc``, ``smap.shift.sdc``      the top's constraints of each mode, resolved so that they
                                                need no other file
``smap_chain/smap_chain.gds``                   the partition's layout, the same cell as in ``smap.gds``
``smap_chain/smap_chain.lef``                   the partition's abstract
``smap_chain/smap_chain_slow.lib``, ``_typ``,   the partition's timing views at 1.08 V 125 C, 1.20 V 25 C
``_fast``                                       and 1.32 V -40 C, each written in a session of its own
                                                from the partition's sign-off SPEF of that corner
``smap_chain/smap_chain.v``                     the partition's netlist, read once for all four instances
``smap_chain/smap_chain_slow.spef``, ``_typ``,  the partition's parasitics from its sign-off, one file a
``_fast``                                       corner, capacitance scaled by 1.12, 1 and 0.88
``smap_chain/smap_chain.func.sdc``,             the partition's constraints of each mode, resolved
``smap_chain.shift.sdc``
``smap_chain/smap_chain.budgets_v1.sdc``,       the partition's port budgets: version 1 from the plan,
``_v2.sdc``, ``_v3.sdc``                        version 2 of the 7.27 ns releases, and version 3, to which
                                                release 2.0 is signed off
``flat/flat_timing.rpt``, ``flat/excerpts/``    flat timing of the whole block, both modes at the slow and
                                                fast corners
``flat/margin_report.rst``                      margins of the partition ports against versions 2 and 3
``MANIFEST.sha256``, ``check_database.log``     the hashes and the check that wrote them
=============================================== ==========================================================

To time the block flat, link ``smap.v`` with ``smap_chain.v`` and read the
partition's SPEF of the corner once for each instance path, ``read_spef
-path u_chain0`` and so on, with ``smap_slow.spef`` or ``smap_fast.spef`` for
the top. These are the files of flat-16 in release 2.1 and of flat-17 in
release 2.2. The package has no abstract or timing view of ``smap`` itself.

Edges and pins
--------------

Every signal pin of the top sits on the die edge, on Metal2 along the north
and south edges and on Metal3 along the west and east edges. The positions
below are pin centres in the top-final-22 layout (release 2.2). The sample
pins follow the partition's own sample pins, and the other groups stand in
the spans between the stream banks, as in release 2.1. The core-clock scan
outputs stand in the span west of the last bank, nearest the last partition,
where the chains end.

========================================================================== ====== ====================
ports                                                                      edge   x (um)
========================================================================== ====== ====================
``pclk``, ``presetn``, ``apb_*``, ``scan_in[4]``, ``scan_out[4]``          north  69.3 to 440.6
``pt_valid``, ``pt_data``, ``pt_ready``                                    north  1,149.5 to 1,205.8
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``           north  1,917.3 to 1,963.5
``scan_out[3:0]``                                                          north  2,688.0 to 2,718.2
``mat_valid``, ``mat_data``, ``mat_ready``                                 north  3,441.5 to 3,810.2
``smp0_*``                                                                 south  300.3 to 622.0
``smp1_*``                                                                 south  1,243.2 to 1,564.9
``smp2_*``                                                                 south  2,186.1 to 2,507.4
``smp3_*``                                                                 south  3,128.6 to 3,450.3
``rxf_in``                                                                 west   0
``rxf_out``                                                                east   3,882
========================================================================== ====== ====================

The north pins stand in the gaps that the stream banks leave, and each
chain's sample outputs leave the south edge directly under that chain's own
sample pins. The order of the sample bits therefore follows the partition's
pin placement and can change with each layout. In top-final-22 every group
runs, west to east, ``data[1]``, ``data[0]``, ``data[2]``, ``data[6]``,
``data[7]``, ``data[9]``, ``data[3]``, ``data[5]``, ``data[4]``, ``data[8]``,
``data[10]``, ``data[11]``, ``valid``, ``data[23]``, ``data[12]``,
``data[13]``, ``data[14]``, ``data[19]``, ``data[15]``, ``data[22]``,
``data[18]``, ``data[17]``, ``data[16]``, ``data[21]`` and ``data[20]``.

The receive feedthrough crosses the block at one height per bit, so the bus
from the receive ADC interface runs straight through on its way to the
receive FFT. Bit ``n`` enters at ``rxf_in[n]`` and leaves at ``rxf_out[n]``
at the same height, with six register stages in between (:doc:`interface`,
"Receive feedthrough"). The heights come from the pin scripts of both
levels:

=================================== ======= =============================== ==============
level and layout                    layer   height of bit ``n`` (um)        bits 0 and 103
=================================== ======= =============================== ==============
``smap_chain``, chain-final-22      Metal5  608.64 + 0.96 n in the          608.64, 707.52
                                            partition's own coordinates
``smap_chain`` placed in the top    Metal5  635.10 + 0.96 n                 635.10, 733.98
``smap``, top-final-22              Metal3  the partition pin's height      635.04, 734.40
                                            -0.06 to +0.42, on a Metal3
                                            track
=================================== ======= =============================== ==============

``flow/smap_chain/pins.tcl`` puts ``ft_in[n]`` and ``ft_out[n]`` at the same
height on the west and east edges of the partition, and
``flow/smap/floorplan.tcl`` puts ``rxf_in[n]`` and ``rxf_out[n]`` on the
nearest Metal3 track to the outer partitions' pins. The partitions sit at
y = 26.46 um in the top. In top-final-22, ``rxf_in[n]`` and ``rxf_out[n]``
have equal heights for every bit, and so do ``ft_in[n]`` and ``ft_out[n]``
in chain-final-22.

Power
-----

The block's supply pins are horizontal TopMetal2 straps, 20 of ``VDD`` and
21 of ``VSS``. Thirty-nine of them are 8 um wide and alternate across the
whole width, each net at a pitch of 75.6 um. A pair of 2 um straps, ``VDD``
below ``VSS``, runs through the sample band under the partitions and stops
short of both edges. The centres in top-final-22 are:

======= ====== ========== ======================= ====================
net     straps width (um) y (um)                  x (um)
======= ====== ========== ======================= ====================
``VSS`` 20     8          31.56 + 75.6 k          4.32 to 3,877.92
``VDD`` 19     8          69.36 + 75.6 k          4.32 to 3,877.92
``VDD`` 1      2          14.00                   16.82 to 3,874.62
``VSS`` 1      2          18.00                   16.82 to 3,874.62
======= ====== ========== ======================= ====================

TopMetal2 is the kit's top metal and the block uses it for power alone, so
the chip's supply joins these straps on TopMetal2 itself. Below them the
top's grid runs on TopMetal1 and Metal1, and each partition takes its supply
through its own TopMetal1 straps.

The specification allows a static IR drop of 3% on each rail, 1.5% to each
level of the block. The sign-off runs measured these static drops, with
ideal supplies at each level's own pins (each figure is the worse rail):

================ ========== ============= ==============
level            limit      drop          run
================ ========== ============= ==============
``smap_chain``   1.5%       0.20% (VDD)   chain-final-22
``smap``         1.5%       0.32% (VSS)   top-final-22
both             3%         0.53%
================ ========== ============= ==============

By budget the block takes the whole 3% below its TopMetal2 pins, so the
drop of the chip's grid up to those pins must be budgeted outside it. As
measured, the block uses 0.53%, which leaves 2.47% of the rail's 3% unused.
The chip can count on that room only if its grid and the block are held to
the 3% together, and a later layout of either level may use up to its
1.5%.

Clocks and resets
-----------------

``clk`` runs at 137.5 MHz and ``pclk`` at 50 MHz, with no phase relation, and
both levels are closed at 6.25 ns for timing margin. ``pclk`` may stop while
no APB access is under way. In scan shift both run at 25 MHz. Both resets
are asserted asynchronously and released inside the block through
two-register synchronizers, so they may come from any source.

============= ================================= =========================================
signal        requirement                       note
============= ================================= =========================================
``rst_n``     low for at least 4 ``clk``        the core leaves reset on the third or
              cycles, with ``clk`` running      fourth ``clk`` edge after it rises
``presetn``   low for at least 4 ``pclk``
              cycles, with ``pclk`` running
``test_mode`` high for a whole scan test, low   in test mode every reset tree follows its
              otherwise                         pin, past the synchronizers
``scan_en``   low outside shift
============= ================================= =========================================

Inside the block, ``clk`` drives one tree for the top's registers and the
four partition clock pins. The tree is built of ``sg13g2_buf_4`` to
``sg13g2_buf_16``. After it is built, each partition pin gets a buffer of its
own at its leaf driver, one to three of ``sg13g2_buf_2`` to
``sg13g2_buf_16`` in a row, so that the pin's arrival lands within 0.02 ns of
0.20 ns after that of the latest pin, plus 0.02 ns for each partition to its
west, and each stream bank's clock pins get a buffer of their own on the net
up the tree that leaves their reads 0.2 to 0.45 ns ahead of the registers
that take them, so that the reads, which take about 5.3 ns at the slow
corner, meet 6.25 ns. The feedthrough and scan paths run from each partition
to its east neighbour, so they gain the partition step instead of losing the
tree's spread. From release 2.2 the buffer sizes are chosen, among those
that meet the slow target, so that at the fast corner each partition pin
arrives at most 0.02 ns after that of its west neighbour, because a later
pin there costs the feedthrough hold. The partition buffers in top-final-22
and the mean insertion delays of ``clk`` at the registers in flat-17 are:

============ ====================================== ========== ==========
registers    partition buffers                      slow (ns)  fast (ns)
============ ====================================== ========== ==========
top          none                                   2.506      1.084
``u_chain0`` ``sg13g2_buf_2``                       2.555      1.030
``u_chain1`` ``sg13g2_buf_2`` and ``sg13g2_buf_8``  2.536      1.035
``u_chain2`` ``sg13g2_buf_16`` and ``sg13g2_buf_2`` 2.577      1.044
``u_chain3`` ``sg13g2_buf_8`` and ``sg13g2_buf_4``  2.550      1.056
============ ====================================== ========== ==========

No partition's registers sit more than 0.204 ns from the mean of the
top's (at the slow corner, against a target of 0.3 ns). In release 2.1
(flat-16) that figure was 0.241 ns. Behind the clock gates
each gated group has a tree of its own, which the tree builder balances
against the free branches.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port
registers, so the block's clock insertion delay does not enter them. Every
minimum delay is 0 ns. The constraints assume a ``sg13g2_buf_4`` driving
each input and 10 fF on each output, with 5% early and late derates, a
setup uncertainty of 0.22 ns and a hold uncertainty of 0.05 ns.

=================================== ========= ============ ==================================
ports                               direction budget (ns)  clock and modes
=================================== ========= ============ ==================================
``pt_valid``, ``pt_data``           input     3.3          ``clk``, func and shift
``pt_ready``                        output    3.3          ``clk``, func and shift
``mat_valid``, ``mat_data``         input     3.6          ``clk``, func and shift
``mat_ready``                       output    3.6          ``clk``, func and shift
``smp0_*`` to ``smp3_*``            output    2.9          ``clk``, func and shift
``rxf_in``                          input     4.0          ``clk``, func and shift
``rxf_out``                         output    4.0          ``clk``, func and shift
``apb_*``                           both      10.0         ``pclk``, func and shift
``scan_in[3:0]``, ``scan_out[3:0]`` both      10.0         ``clk``, shift only
``scan_in[4]``, ``scan_out[4]``     both      10.0         ``pclk``, shift only
=================================== ========= ============ ==================================

The functional ports keep their functional budgets in shift, so that one set
of board and tester timings serves both modes. Each reset pin has a maximum
delay instead of a budget, and its hold is not timed:

======================== ===== ==================================================
pins                     mode  maximum delay
======================== ===== ==================================================
``rst_n``, ``presetn``   func  6.25 ns to their synchronizers, clock latency
                               ignored
``rst_n``                shift 17.5 ns through the reset trees, up to each
                               register's capture clock
``presetn``              shift 20 ns through the reset trees, clock latency
                               ignored
======================== ===== ==================================================

``rst_n`` also reaches the partitions, and their timing views fold each
partition's own clock insertion into the reset check, which ignoring clock
latency cannot undo. Its shift bound therefore ends at the capture clock,
which flat timing and the views count alike. With the latest early
insertion of release 2.1 (2.29 ns at the slow corner) and the 0.22 ns setup
uncertainty, it holds the path from the pin to 19.57 ns or less, as strict
as the 20 ns of release 2.1.

The flat run of the whole block and the margin of each partition port
against versions 2 and 3 of the budgets are in the package. In flat-17 the
worst slacks are:

========================== ============= ============= ============= =============
clock                      func setup    func hold     shift setup   shift hold
========================== ============= ============= ============= =============
6.25 ns, as signed off     +0.014        +0.058        +2.011        +0.048
7.27 ns, 137.5 MHz         +1.034        +0.058        +3.031        +0.048
========================== ============= ============= ============= =============

Setup is taken at the slow corner and hold at the fast one. In flat-16
(release 2.1) every partition port group met version 3 at all four
instances, the closest being ``rst_n`` of ``u_chain3`` by 0.289 ns in setup
and ``ft_in`` of ``u_chain0`` by 0.032 ns in hold. In flat-17 the closest
are ``bist_done`` of ``u_chain0`` by 0.046 ns in setup and ``smp_*`` of
``u_chain0`` by 0.056 ns in hold; every group keeps at least 0.05 ns of
hold.

Scan test
---------

Every register is a scan register, on one of five chains. None of them
inverts, so a bit shifted in comes out unchanged after as many cycles as the
chain has registers. The lengths below were traced by
``scripts/scan_chains.py`` in the netlists of top-final-22 and
chain-final-22 (release 2.2). Release 2.1 had partition chains of 542 and
543 registers and top chains of 2,728 and 2,732.

===== ================= ======== ========= ============================================
chain ports             clock    registers order from ``scan_in`` to ``scan_out``
===== ================= ======== ========= ============================================
0     ``scan_in[0]``,   ``clk``  2,487     555 of the top's registers, then chain 0 of
      ``scan_out[0]``                      ``u_chain0``, ``u_chain1``, ``u_chain2`` and
                                           ``u_chain3`` (483 each)
1     ``scan_in[1]``,   ``clk``  2,491     555 of the top's, then chain 1 of the four
      ``scan_out[1]``                      partitions in the same order (484 each)
2     ``scan_in[2]``,   ``clk``  2,487     555 of the top's, then chain 2 of the four
      ``scan_out[2]``                      partitions (483 each)
3     ``scan_in[3]``,   ``clk``  2,491     555 of the top's, then chain 3 of the four
      ``scan_out[3]``                      partitions (484 each)
4     ``scan_in[4]``,   ``pclk`` 80        the top's APB-side registers
      ``scan_out[4]``
===== ================= ======== ========= ============================================

The chains are stitched by location after placement, so the order of the
registers changes with every layout. The top's ``clk`` registers are split
by x into four quarters, chain 0 taking the westmost, and each quarter runs
in a serpentine of 20 um bands from north to south. Each partition chain starts at
the scan register nearest its ``scan_in`` pin and then runs in 20 um bands
from south to north, chain 0 taking the southmost registers. In the top, the second stage of every synchronizer follows its
first stage directly, so that no chain ends on a first stage. For the exact order of a delivered netlist, run::

    python3 scripts/scan_chains.py trace --netlist smap_chain.v --liberty SLOW.lib \
        --top smap_chain --chains 4 --out smap_chain.json
    python3 scripts/scan_chains.py trace --netlist smap.v --liberty SLOW.lib \
        --top smap --chains 5 --block smap_chain.json --out smap.json

with the kit's slow standard-cell Liberty as ``SLOW.lib``.

To shift, hold ``test_mode`` high, hold ``rst_n`` and ``presetn`` high
(in test mode they reach every reset tree directly), raise ``scan_en`` and
clock ``clk`` and ``pclk`` at up to 25 MHz. As budgeted above, the tester
may change ``scan_in`` up to 10 ns after a clock edge and samples
``scan_out`` 10 ns before the next one.
A whole load of the longest chains (1 and 3) takes 2,491 cycles, 99.6 us
at 40 ns. Capture runs with ``scan_en`` low at the functional clocks, which
the functional mode times. ``make top-scan`` shifted a walking one through
all five chains of the top-final-22 netlist with the final chain-final-22
partition netlist, and every chain passed at the lengths above. ``make
chain-scan`` passed the partition's four chains alone in the placed
chain-final-22 netlist.

From release 1.2 on, both levels carry spare cells (:doc:`plan`, "Spare
cells"). Unused spare registers are on no chain, with their clock, reset and
inputs tied low, so they neither shift nor capture; the chain lengths above
count only the registers in use. A spare register that a later metal-only
change puts to use is stitched into the chain of its neighbours, and that
chain grows by one.

Memory self-test
----------------

From release 2.1 the block tests its 20 SRAM macros itself, at the core
clock. Software or the tester runs it over APB with no packet on air:

1. Wait until STATUS (0x014) reads 0 in bits 0 and 2 (no packet open, no
   swap pending) and no matrix set is being sent.
2. Write 1 to BIST_CTRL (0x030).
3. Poll BIST_STATUS (0x034) until DONE (bit 1) is 1, or wait at least
   10,252 core cycles (74.6 us at 137.5 MHz). If REFUSED (bit 3) is 1 instead,
   the block was not idle; nothing was tested and nothing changed.
4. Read PASS (bit 2). If it is 0, BIST_FAIL (0x038) names each failing
   macro: bits 3:0 the stream banks of streams 0 to 3, and from bit 4 four
   bits a chain (matrix copy 0, matrix copy 1, working bank 0, working
   bank 1).
5. Load a complete matrix set before the next packet that maps fields: the
   test overwrites both matrix copies and leaves the matrix invalid.

During the test the point and matrix ports hold ``pt_ready`` and
``mat_ready`` low, so a source that keeps offering words simply waits. The
test draws about 23 mW more in each partition while it runs, since every
macro is accessed in every cycle (an estimate from the kit's Liberty
energies, not a measured figure). A core reset stops it and leaves every
memory undefined, which the next matrix set and packet overwrite.

The test reaches the memories through their BIST pin set. It does not test
the functional address, data and enable pins of the macros, nor two ports of
a bank working in the same cycle, and scan sees the macros as black boxes.
A production flow should therefore also run one short packet with its
samples compared against the reference model, for example a packet of the
``workload`` case of the testbench (four streams on four chains), which
drives the macros through their functional pins.

Open items and limitations
--------------------------

Both levels are signed off on release 2.3: ``smap_chain`` on chain-final-23
(SIGNOFF PASS, 30 checks passed with the record) and ``smap`` on
top-final-24 (SIGNOFF PASS, 30 checks passed). One row stands in
``signoff/pending``: every partition port group meets version 3, but
``smp_*`` keeps +0.035 ns of hold (``u_chain0/smp_data[10]``) and ``ft_out``
+0.041 ns (``u_chain3/ft_out[57]``) at the fast corner, under the +0.05 ns
that release 2.2 set as its goal. Both are partition outputs into the top,
whose own sign-off and the flat run meet hold on those paths; the figures
are margins against the partition's budget.

Release 2.1 left two items open, and both were closed in 2.2:

=========================== ============================== ======================================
row                         release 2.1                    release 2.2
=========================== ============================== ======================================
abstract_rst_n_shift        In shift mode the top on the   Closed by the new ``rst_n`` bound in
                            partition views read ``rst_n`` shift ("Port timing"). On the
                            1.440 ns more setup slack than layouts of 2.1 the views then read
                            flat (``u_chain2/rst_n``), all 0.001 ns more than flat, and on
                            of it inside the partition.    those of 2.2 0.002 ns more (flat
                            The flat slack there was       12.728 ns); no group gains more
                            14.4 ns or more.               than 20 ps.
drc_extra_min_area          The project's listing of the   Closed. ``make drc-extra-probe``
                            kit's extra DRC rules found 4  measured the four markers of 2.1 at
                            minimum-area markers inside    0.1449 um2 in the assembled GDS, over
                            partition outlines (M2.d at    the minimum of 0.144 um2. They read
                            the east edge of ``u_chain3``, 0.133 um2 only in the copy that the
                            M4.d at the west edges of      check judged, whose handling of the
                            ``u_chain1``, ``u_chain2`` and partitions as black boxes keeps a
                            ``u_chain3``), each a 0.2 um   partition shape only within about
                            wide shape 0.38 to 0.58 um     3 um of the top's own shapes.
                            inside the edge at a
                            feedthrough pin.
=========================== ============================== ======================================

The first item concerns how closely the top timed on the partition views
follows flat timing, not the flat timing itself. Neither sign-off's run of
the top nor the partition's own run reported the markers of the second item.

Other limitations of the package:

* There is no abstract or timing view of ``smap`` itself. The block is
  timed flat from its netlists and parasitics.
* The top's sign-off SPEF is given at the slow and fast corners only, the
  two that the flat run reads. The typical corner has the flow's nominal file.
* The GDS merge of the top reads the partition's GDS into cells of the same
  name that the kit's GDS or the top's own vias had already filled, so in
  top-final-6 (release 1.0) 227 cells (standard cells, memory subcells and vias) hold some
  shapes twice in ``smap.gds``. The geometry is the same, and the database
  check compares geometry, not shape counts.
* Scan order and chain lengths hold for the delivered netlist only (see
  above).
