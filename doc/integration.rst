Integration notes
=================

``smap`` is a hard block of 3,926 x 1,536 um. Four instances of one
partition layout, ``smap_chain``, stand in a row along the south edge
(``u_chain0`` to ``u_chain3``, west to east), and a strip of about 280 um
above them holds the four stream banks and the top's own logic. These notes
are for placing the block in the baseband. The ports, registers and
timeline are in :doc:`interface`, and the floorplan and its reasons in
:doc:`plan`.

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

Release 2.0 is the 160 MHz grade: ``clk`` runs at up to 160 MHz (6.25 ns),
four times the 40 MHz sample rate, with the function of release 1.2.1
(CTRL bits 11:8, CHAIN_OFF, disable transmit chains packet by packet; ID
reads 0x534D0002). The same layout serves the 137.5 MHz grade: timed flat
at 7.27 ns it meets setup with +1.042 ns and hold with +0.053 ns (flat-14,
``make flat-timing-7.27``). The block's outline, pins and their places and
its port delays are those of release 1.2.1; the partition is laid out anew
and its port budgets are version 3. Every spare cell of both levels (437 in
the partition, 460 at the top) is unused.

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
below with it.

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
the top. These are the files of flat-16. The package has no abstract or timing
view of ``smap`` itself.

Edges and pins
--------------

Every signal pin of the top sits on the die edge, on Metal2 along the north
and south edges and on Metal3 along the west and east edges. The positions
below are pin centres in the top-final-20 layout (release 2.1). The sample
pins follow the partition's own sample pins, and the other groups keep the
spans between the stream banks that they had in release 2.0, on the wider
outline of 2.1; the core-clock scan outputs stand in the span west of the
last bank, nearest the last partition, where the chains end.

========================================================================== ====== ====================
ports                                                                      edge   x (um)
========================================================================== ====== ====================
``pclk``, ``presetn``, ``apb_*``, ``scan_in[4]``, ``scan_out[4]``          north  69.7 to 462.4
``pt_valid``, ``pt_data``, ``pt_ready``                                    north  1,171.8 to 1,227.7
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``           north  1,939.1 to 1,985.8
``scan_out[3:0]``                                                          north  2,710.3 to 2,740.5
``mat_valid``, ``mat_data``, ``mat_ready``                                 north  3,464.2 to 3,853.9
``smp0_*``                                                                 south  215.9 to 724.9
``smp1_*``                                                                 south  1,169.7 to 1,678.7
``smp2_*``                                                                 south  2,123.5 to 2,632.1
``smp3_*``                                                                 south  3,077.3 to 3,586.0
``rxf_in``                                                                 west   0
``rxf_out``                                                                east   3,926
========================================================================== ====== ====================

The north pins stand in the gaps that the stream banks leave, and each
chain's sample outputs leave the south edge directly under that chain's own
sample pins.

The receive feedthrough crosses the block at one height per bit, so the bus
from the receive ADC interface runs straight through on its way to the
receive FFT. Bit ``n`` enters at ``rxf_in[n]`` and leaves at ``rxf_out[n]``
at the same height, with six register stages in between (:doc:`interface`,
"Receive feedthrough"). The heights come from the pin scripts of both
levels:

=================================== ======= =============================== ==============
level and layout                    layer   height of bit ``n`` (um)        bits 0 and 103
=================================== ======= =============================== ==============
``smap_chain``, chain-final-21      Metal5  618.24 + 0.96 n in the          618.24, 717.12
                                            partition's own coordinates
``smap_chain`` placed in the top    Metal5  656.04 + 0.96 n                 656.04, 754.92
``smap``, top-final-20              Metal3  the partition pin's height      656.16, 754.56
                                            -0.36 to +0.12, on a Metal3
                                            track
=================================== ======= =============================== ==============

``flow/smap_chain/pins.tcl`` puts ``ft_in[n]`` and ``ft_out[n]`` at the same
height on the west and east edges of the partition, and
``flow/smap/floorplan.tcl`` puts ``rxf_in[n]`` and ``rxf_out[n]`` on the
nearest Metal3 track to the outer partitions' pins. The partitions sit at
y = 37.8 um in the top. In top-final-20, ``rxf_in[n]`` and ``rxf_out[n]``
have equal heights for every bit, and so do ``ft_in[n]`` and ``ft_out[n]``
in chain-final-21.

Power
-----

The block's supply pins are horizontal TopMetal2 straps, 8 um wide, 21 of
``VDD`` and 20 of ``VSS``. Forty of them alternate across the whole width,
each net at a pitch of 75.6 um. The 21st ``VDD`` strap runs along the
south edge and stops short of both edges. The centres in top-final-20 are:

======= ====== ======================= ====================
net     straps y (um)                  x (um)
======= ====== ======================= ====================
``VSS`` 20     27.56 + 75.6 k          4.32 to 3,921.60
``VDD`` 20     65.36 + 75.6 k          4.32 to 3,921.60
``VDD`` 1      14.00                   54.62 to 3,912.42
======= ====== ======================= ====================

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
``smap_chain``   1.5%       0.19% (VSS)   chain-final-21
``smap``         1.5%       0.53% (VSS)   top-final-20
both             3%         0.72%
================ ========== ============= ==============

By budget the block takes the whole 3% below its TopMetal2 pins, so the
drop of the chip's grid up to those pins must be budgeted outside it. As
measured, the block uses 0.72%, which leaves 2.28% of the rail's 3% unused.
The chip can count on that room only if its grid and the block are held to
the 3% together, and a later layout of either level may use up to its
1.5%.

Clocks and resets
-----------------

``clk`` runs at up to 160 MHz and ``pclk`` at 50 MHz, with no phase relation.
In scan shift both run at 25 MHz. Both resets are asserted asynchronously
and released inside the block through two-register synchronizers, so they
may come from any source.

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
tree's spread. The mean insertion delays of ``clk`` at the registers in
flat-16 are:

============ ====================================== ========== ==========
registers    partition buffers                      slow (ns)  fast (ns)
============ ====================================== ========== ==========
top          none                                   2.297      0.958
``u_chain0`` ``sg13g2_buf_16`` and ``sg13g2_buf_8`` 2.279      0.976
``u_chain1`` two ``sg13g2_buf_4``                   2.336      0.970
``u_chain2`` ``sg13g2_buf_4`` and ``sg13g2_buf_2``  2.381      0.965
``u_chain3`` ``sg13g2_buf_16`` and ``sg13g2_buf_4`` 2.357      0.996
============ ====================================== ========== ==========

No partition's registers sit more than 0.241 ns from the mean of the top's
(at the slow corner, against a target of 0.3 ns). Behind the clock gates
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
delay instead of a budget, 6.25 ns to its synchronizers in func and 20 ns
through the reset trees in shift, and its hold is not timed.

The flat run of the whole block and the margin of each partition port
against versions 2 and 3 of the budgets are in the package. In flat-16 the
worst slacks are:

========================== ============= ============= ============= =============
clock                      func setup    func hold     shift setup   shift hold
========================== ============= ============= ============= =============
6.25 ns, the 160 MHz grade +0.039 ns     +0.110 ns     +1.064 ns     +0.061 ns
7.27 ns, 137.5 MHz         +1.059 ns     +0.110 ns     +2.084 ns     +0.061 ns
========================== ============= ============= ============= =============

Setup is taken at the slow corner and hold at the fast one. Every partition
port group meets version 3 at all four instances; the closest are ``rst_n``
of ``u_chain3`` by 0.289 ns in setup and ``ft_in`` of ``u_chain0`` by
0.032 ns in hold.

Scan test
---------

Every register is a scan register, on one of five chains. None of them
inverts, so a bit shifted in comes out unchanged after as many cycles as the
chain has registers. The lengths below were traced by
``scripts/scan_chains.py`` in the final netlists of top-final-20 and
chain-final-21 (release 2.1).

===== ================= ======== ========= ============================================
chain ports             clock    registers order from ``scan_in`` to ``scan_out``
===== ================= ======== ========= ============================================
0     ``scan_in[0]``,   ``clk``  2,728     560 of the top's registers, then chain 0 of
      ``scan_out[0]``                      ``u_chain0``, ``u_chain1``, ``u_chain2`` and
                                           ``u_chain3`` (542 each)
1     ``scan_in[1]``,   ``clk``  2,732     560 of the top's, then chain 1 of the four
      ``scan_out[1]``                      partitions in the same order (543 each)
2     ``scan_in[2]``,   ``clk``  2,728     560 of the top's, then chain 2 of the four
      ``scan_out[2]``                      partitions (542 each)
3     ``scan_in[3]``,   ``clk``  2,732     560 of the top's, then chain 3 of the four
      ``scan_out[3]``                      partitions (543 each)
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
A whole load of chain 1 takes 2,172 cycles, 86.9 us at 40 ns. Capture
runs with ``scan_en`` low at the functional clocks, which the functional
mode times. ``make top-scan`` shifted a walking one through all five chains
of the final top-final-14 netlist with the final chain-final-16 partition
netlist, and every chain passed at the lengths above. ``make chain-scan``
passed the partition's four chains alone in the placed chain-final-16
netlist.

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
   10,252 core cycles (64.1 us at 160 MHz). If REFUSED (bit 3) is 1 instead,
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

Both levels are signed off on release 2.1: ``smap_chain`` on chain-final-21
(SIGNOFF PASS, 29 checks passed) and ``smap`` on top-final-20 (SIGNOFF PASS,
30 checks passed). Two items stay open in ``signoff/pending``, quoted here.
The first concerns how closely the top timed on the partition views follows
flat timing, not the flat timing itself; the second, markers of the kit's
extra DRC rules that the project's listing finds inside partition outlines
and that neither sign-off's run of the top nor the partition's own run
reports.

=========================== ====================================================================
row                         figure
=========================== ====================================================================
abstract_rst_n_shift        "in shift mode the top on the partition views reads rst_n 1.440 ns
                            more setup slack than flat (u_chain2/rst_n), all of it inside the
                            partition", and "The flat slack there is 14.4 ns or more."
drc_extra_min_area          "scripts/drc_markers.py lists 4 markers of the kit's extra deck
                            inside partition outlines (M2.d at u_chain3 east edge, M4.d at the
                            west edges of u_chain1, u_chain2 and u_chain3), each a 0.2 um wide
                            shape 0.38 to 0.58 um inside the edge at a feedthrough pin", and
                            "Not resolved in release 2.1."
=========================== ====================================================================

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
