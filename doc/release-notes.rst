Release notes
=============

Release 2.3
-----------

Release 2.3 is commit 76ad90f; the commits after it change documents and
records only. It corrects the 40 MHz HT fields and keeps the ports, the
register map, ID 0x534D0003, the cycle figures (495 a symbol, latency 980
and 996 cycles, 10,252 for the self-test), the outlines, the pins and the
port delays of release 2.2. The partition's layout is that of 2.2.

For integration
~~~~~~~~~~~~~~~

* At 40 MHz every tone above 0 of every field is now multiplied by j, as
  IEEE Std 802.11-2012, clause 20, defines it: the HT-STF, HT-GF-STF, each
  HT-LTF, greenfield HT-SIG and the data symbols, as well as the legacy and
  signal fields that already had it. Earlier releases sent the HT fields
  without it, so half of each went on air turned by 90 degrees, and a
  greenfield HT-SIG carried a j that its HT-LTF1 did not. 20 MHz packets and
  the legacy fields of 40 MHz packets are unchanged, sample for sample.
* The documents give the core clock as 137.5 MHz, at which the slot
  timeline gives the 802.11n symbol and sample timing; the layouts are
  closed at 6.25 ns for timing margin. The interface also gives the APB
  access time at that clock and states behaviour it had left unsaid (the
  point window, the packet close, the read of CNT_CLEAR and BIST_CTRL, the
  reset of an access).

What changed
~~~~~~~~~~~~

* RTL: the rotator's phase is ``(k * c_s + 32 * u_k) mod 128`` for every
  point, ``u_k`` being 1 on the tones above 0 at 40 MHz and ``c_s`` 0 on
  legacy fields; the broadcast's copy with j and the preamble generator's j
  are gone. The plan's "Arithmetic" and the reference model state the rule
  once.
* Tests: the model's self-test checks its 40 MHz fields against a
  floating-point form of the standard (``make model-check``, in CI); the
  case ``ht40`` (40 MHz mixed mode with 4 and 2 streams, greenfield with 3,
  a non-zero HT shift on every stream) runs in the bench; the SRAM models
  leave out test-mode changes of the BIST enable at any timing, and the
  bench's ``test_mode_edges`` raises and lowers ``test_mode`` at clk edges.
* Checks: flat timing fails on a negative worst slack and on a negative
  margin against version 3, and the margin report fails on a miss, each
  with a case that is seen to fail.
* Flow: the registers that take each partition's self-test results are
  placed over their pins.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 30 checks      chain-final-23 (the layout of
            with the record;             chain-final-22), recorded
            ``--release`` passes
smap        SIGNOFF PASS, 30 checks;     top-final-24, recorded
            ``--release`` passes
=========== ============================ ========================================

Flat timing (flat-19) at 6.25 ns meets setup (+0.063 ns) and hold
(+0.071 ns) in both modes at both corners; at 7.27 ns setup has +1.083 ns and
hold +0.071 ns. Every partition port group meets version 3 at all four
instances; the least margins are ``bc_*`` +0.071 ns in setup and ``smp_*``
+0.035 ns in hold. Workload power with the test idle is 26.97 mW a partition
and 126.46 mW in all, within the bars of 27.4 and 128.0 mW. IR drop is 0.20%
in the partition and 0.49% at the top. ``make signoff`` on a clean clone of
the release commit repeats the layouts' hashes (``runs/release-2.3``).

Open
~~~~

One row stands in ``signoff/pending``: ``smp_*`` (+0.035 ns) and ``ft_out``
(+0.041 ns) keep less hold against version 3 than the +0.05 ns that release
2.2 set as its goal. Two changes of the top's flow were tried and taken
back, since each moved another group out of budget (the record of 2.3).

Release 2.2
-----------

Release 2.2 is commit 402edb5; the commits after it change documents and
records only. It recovers part of the area that the memory self-test of
release 2.1 took, and keeps everything that software and the chip see: the
ports, the register map, ID 0x534D0003, the cycle figures (495 a symbol,
latency 980 cycles, 10,252 for the self-test), the BIST_FAIL map and the
port delays. The testbench of 2.1 is unchanged and passes on the RTL and the
netlists.

For integration
~~~~~~~~~~~~~~~

* The block is 3,882 x 1,509 um (3,926 x 1,536 um in 2.1), the partition
  923.04 x 1,202.04 um (934.08 x 1,217.16 um). Pin groups keep their edges
  and order; their places moved with the outline, and the bit order inside
  each sample group follows the partition's new sample pins
  (:doc:`integration`, "Edges and pins").
* The sample band under the partitions is 28 um (40 um), and the top's
  TopMetal2 straps start 4 um higher, with a pair of 2 um straps in the band.
* In shift mode ``rst_n`` is bounded by 17.5 ns up to each register's
  capture clock, in place of 20 ns with clock latency ignored; ``presetn``
  keeps its 20 ns.

What changed
~~~~~~~~~~~~

* RTL: the partition's SRAM wrappers lose their 224 capture registers and
  their six clock gates. The functional read registers (``port_a_q``,
  ``port_b_q``, ``copy0_q``, ``copy1_q``) also load in the cycle after a test
  read, and each comparator reads them through AND gates held by the compare
  strobes, one comparator for both ports of a working bank. The read and
  compare strobes and the expected bits are registered once in the
  sequencer, in step with the wrappers' stages, at both levels. The top's
  stream banks keep their capture registers.
* Sized cells of the partition: 254,500 to 240,771 um2 in the first
  synthesis, counted by unit in ``make area-table``.
* Flow: the partition sized at 53% from the first netlist of 2.2 and held;
  the top's outline written from the partition's abstract and the band sizes
  (``flow/top_outline.py``); the sample band at 28 um; the TopMetal2 straps
  from 24 um; one ``buf_1`` in front of each ``bc_*`` and ``mw_*`` partition
  pin and each of the westmost partition's feedthrough inputs; the partition
  clock aim chooses, among the sizes that meet the slow target, those that
  keep each pin at most 0.02 ns after its west neighbour at the fast corner;
  GDS copies with fixed dates, so that a rebuild repeats their hashes.
* Checks: ``make check-targets`` holds the starting utilization to 53% +- 0.2
  points; ``make compare-activity`` finds no switching compare gate in the
  workload; ``make chain-launch-slack`` times the paths that the read
  registers launch; ``make drc-extra-probe`` measures minimum-area markers
  inside partition outlines.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks;     chain-final-22, recorded
            ``--release`` passes
smap        SIGNOFF PASS, 30 checks;     top-final-22, recorded
            ``--release`` passes
=========== ============================ ========================================

Flat timing (flat-17) at 6.25 ns meets setup (+0.014 ns) and hold
(+0.048 ns) in both modes at both corners; at 7.27 ns setup has +1.034 ns and
hold +0.048 ns. Every partition port group meets version 3 at all four
instances, and every group keeps at least +0.05 ns of hold; the least
margins are ``bist_done`` +0.046 ns in setup and ``smp_*`` +0.056 ns in hold.
Workload power with the test idle is 26.97 mW a partition and 126.48 mW in
all (2.1: 26.87 and 125.56 mW), within the bars of 27.4 and 128.0 mW. IR
drop is 0.20% in the partition and 0.32% at the top.

Open
~~~~

Nothing is open. Both items of 2.1 are closed: the views now read ``rst_n``
in shift within 0.002 ns of flat, and the four extra-DRC markers of 2.1
measure 0.1449 um2 in the assembled GDS, over the 0.144 um2 minimum, and
fall under it only in the copy that the check judged, which keeps a
partition shape inside a black box only near the top's own shapes. The
thin margins (flat setup +0.014 ns, ``bist_done`` +0.046 ns) stay listed in
the README.

Release 2.1
-----------

Release 2.1 is commit dd8dd18; the commits after it change documents and
records only. It adds an at-speed memory self-test of all 20 SRAM macros to
release 2.0, closed at 6.25 ns. Everything else that software and the chip
see keeps its form: the ports of the block, the register map of 2.0 with
three registers added, the cycle figures (495 a symbol, latency 980 cycles,
996 for greenfield HT-SIG at 40 MHz with four streams) and the port delays.

For integration
~~~~~~~~~~~~~~~

* ID reads 0x534D0003. BIST_CTRL (0x030) starts the test, BIST_STATUS
  (0x034) gives BUSY, DONE, PASS and REFUSED, and BIST_FAIL (0x038) names
  each failing macro (:doc:`interface`, "Memory self-test").
* The test runs on ``clk`` in mode func, March C- with a solid and a
  checkerboard background in rising and falling order on every port of the
  4 stream banks and, in each partition, the 2 matrix copies and the 2
  working banks. It takes 10,252 core cycles from the APB start (74.6 us at
  137.5 MHz), and holds ``pt_ready`` and ``mat_ready`` low meanwhile. It
  overwrites the memories: a complete matrix set goes before the next packet
  (:doc:`integration`, "Memory self-test").
* The block is 3,926 x 1,536 um (3,800 x 1,510 um in 2.0), the partition
  934.08 x 1,217.16 um. Pin groups keep their edges and order; the
  core-clock scan outputs stand in the span west of the last stream bank.
  The partition's scan inputs stand at the west end of its north edge and
  its scan outputs at the east end.
* The partition has six new ports, ``bist_start``, ``bist_done`` and
  ``bist_fail[3:0]``, on its north edge, budgeted in version 3 as a new group
  (:doc:`plan`, "Partition port budgets").

What changed
~~~~~~~~~~~~

* RTL: ``smap_bist`` (one sequencer at each level), a self-test stage in
  each SRAM wrapper that drives the macro's own BIST pin set from registers
  beside it, capture registers on ``DOUT`` and a sticky fail flag, the
  registers above, and the start decided on registered state. Every test
  register is a scan register behind a clock gate that opens only while a
  test runs.
* Testbench: SRAM models with the BIST pin set, a rule check of the enable
  changes and nine fault classes (stuck-at 0 and 1, address, rising and
  falling transition, inversion and idempotent coupling, port A or B alone);
  the ``bist`` and ``bist_faults`` runs; the 2.0 gaps (a CTRL write in a
  start word's cycle, SHORT_CNT during a packet with chains off) closed.
* Flow: the outlines of 2.1; fences for the self-test sequencer and the
  matrix port; self-test capture and stage registers at their macros; each
  bank's clock pins behind a buffer of their own, with the advance measured
  against the read registers; the partition clock pins to their targets
  within 0.02 ns with up to three buffers; the core reset register at the
  middle of its loads; the LEF's via resistances in the top's estimates and
  routed repair; the hold of the partition outputs left to sign-off, with one
  fixed delay cell on each sample and self-test result; edges of at most
  0.6 ns from global routing on; ``buf_8`` port buffers on ``scan_out[3:0]``;
  the partition's scan pins at the ends of its north edge, so that each hop
  between instances is the channel; no ``buf_1`` in front of a partition
  clock pin; a bank's clock buffer fed through one or two further buffers
  where no net of its branch gives an advance in range; a macro port's two
  clock pins joined on one leaf of the partition's tree when the tree
  builder splits them.
* Checks that stop the flow: a partition clock pin off its target by more
  than 0.02 ns, a bank port's clock advance outside 0.2 to 0.45 ns, and the
  two clock pins of a bank port on different nets. Flat timing reads routed
  netlists with the antenna diodes and fails on a SPEF node that the
  netlists lack.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks;     chain-final-21, recorded
            ``--release`` passes
smap        SIGNOFF PASS, 30 checks;     top-final-20, recorded
            ``--release`` passes
=========== ============================ ========================================

Flat timing (flat-16) at 6.25 ns meets setup (+0.039 ns) and hold
(+0.061 ns) in both modes at both corners; at 7.27 ns setup has +1.059 ns and
hold +0.061 ns. Every partition port group meets version 3 at all four
instances, the self-test group included; the least margins are ``rst_n``
+0.289 ns in setup and ``ft_in`` +0.032 ns in hold. Workload power with the
test idle is 26.87 mW a partition and 125.56 mW in all, within the bars of
27.4 and 128.0 mW. The self-test ran on the netlists in sign-off's bench
group (gatesim, 24 of 24 at each level): a clean run passes, and each of
seven runs with faults armed reads exactly the expected BIST_FAIL bits.

``make drc-extra`` on the top (top-final-20) passed in 76 min 48 s, and the
project's marker listing shows four minimum-area markers (M2.d 1, M4.d 3)
inside partition outlines at feedthrough pins, which the partition's own
run with the same rules does not report; the cause was not resolved and the
item stands in ``signoff/pending``.

Open
~~~~

* The views read 1.440 ns more slack than flat on ``rst_n`` in shift
  (``signoff/pending``). The scan_in hold difference of 2.0 is gone: it came
  from the flat session, whose netlists lacked the antenna diodes, and views
  and flat now agree within 1 ps on every input group.
* Four minimum-area markers of the kit's extra DRC rules inside partition
  outlines at feedthrough pins, from the project's marker listing of
  ``make drc-extra`` (``signoff/pending``).
* An earlier layout of 2.1 missed ``scan_out`` in mode func against
  version 3 by 0.673 ns, since the pin placer had put the partition's scan
  pins 1,590 um apart between neighbours; three attempts at the top could
  not close it, and the partition's scan pins at the ends of its north edge
  did. A trial partition that differed from the recorded one by a few
  microns of scan pin place read 27.64 mW, over the bar: the power figure
  moves with the layout.
* Mutant survivors: at the partition ``a_read_d1[0]`` stuck at 1,
  ``u_xform.busy`` stuck at 0 in the launch logic, a constant in the
  transform's read enable and ``mw_swap || map_start`` inverted in the
  matrix store's ``held_valid``. At the top seven: the test enable
  inverted at one port A clock gate of a partition (caught by a bound
  checker), ``valid_d1`` and ``wr_en`` of the mapper, ``wr_en`` of the
  transform and ``inc_under`` of the broadcast never reset, a matrix copy's
  read enable held high during a write, and the enable of ``u_gate_held``
  stuck at 1. Each is explained in ``tests/cases/README.rst``.

Release 2.0
-----------

Release 2.0 is commit c756d66. It closes both levels at 6.25 ns, for timing
margin over the 137.5 MHz core clock, and its function is that of release
1.2.1. Flat timing of the same layouts also meets 7.27 ns, the period of that
clock. Port names, the register map, ID 0x534D0002, cycle figures,
outlines, pins and hand-off views keep their form.

For integration
~~~~~~~~~~~~~~~

* ``clk`` is constrained at 6.25 ns in mode func; the one-cycle bounds of the
  resets and of the APB crossing follow it. The port delays of the
  specification are unchanged.
* The partition's port budgets are version 3
  (``constraints/smap_chain.budgets_v3.sdc``), derived for 6.25 ns
  (:doc:`plan`, "Partition port budgets"). Version 2 stays in the hand-off
  for the 1.x releases.
* The stream banks' clock pins are fed 0.35 ns ahead of their leaf of the
  top's tree, so that their reads meet 6.25 ns.

What changed
~~~~~~~~~~~~

* The RTL and bench of release 1.2.1's change are now the RTL of record; the
  metal-only flow of 1.2.1 left ``make signoff``, and every spare cell of
  both levels is unused again.
* RTL for speed, each change answering a path at 6.25 ns: one-hot pick
  registers for the transform's operand and write-back words, one copy of the
  operand registers for each butterfly multiplier, and a registered read
  strobe in the readout. No register stage was added to a data path, and no
  cycle figure moved.
* Flow: synthesis at high effort; the partition's routed repair in up to
  three rounds; port buffers at the partition's pins; the top's tree of
  ``buf_4`` to ``buf_16``; partitions clocked 0.2 ns after the latest top
  leaf at their pins; the stream banks clocked early; a buffer kept behind
  every top input; the top's routed repair sees the scan enable's edges.
* Tests: 20 MHz packets with chains off in the nomatrix and streams20 cases,
  NOMAT_CNT counted during such a packet, and checkers bound to the clock
  gates, the chains' resets and the APB crossing (``make bench-checkers``).

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks;     chain-final-19, recorded
            ``--release`` passes
smap        SIGNOFF PASS, 30 checks;     top-final-17, recorded
            ``--release`` passes
=========== ============================ ========================================

Flat timing (flat-14) at 6.25 ns meets setup (+0.022 ns, Fmax 160.6 MHz at
the slow corner) and hold (+0.053 ns) in both modes at both corners; at
7.27 ns setup has +1.042 ns and hold +0.053 ns. Every port group meets
version 3 at all four instances, the feedthrough with +0.432 ns (``ft_in``)
and +0.576 ns (``ft_out``). Workload power is 26.97 mW a partition and
125.32 mW in all, 3.4% and 2.8% more energy a symbol than release 1.2.1.

The kit's extra DRC rules (``make drc-extra``) pass on the top of 2.0 with
no marker, the partitions read as black boxes (85 min 30 s; density is not
checked there). The partition's own whole runs include the extra rules.

Open
~~~~

* Thin margins: top setup +0.022 ns (broadcast read register to rotator),
  flat hold +0.053 ns (``rxf_out`` ports), version 3 hold +0.025 ns
  (``bc_*``).
* The views read 0.835 ns more slack than flat on ``rst_n`` in shift, and
  0.140 ns more hold slack at ``u_chain0/scan_in[3]`` (``signoff/pending``).
* The seed-3 review draw of mutants catches 24 of 30 in the sign-off's count;
  three of its survivors fail the bound checkers, three cannot be shown at a
  port.

Release 1.2.1
-------------

Release 1.2.1 is commit 3771a68. It adds transmit chain
disable and is made in metal only on the routed top of release 1.2: every
cell, the base layers, the pins and the outline are those of 1.2, and the
partition is 1.2's, hash for hash.

Register map
~~~~~~~~~~~~

=========== ============================================================
register    change
=========== ============================================================
ID          reads 0x534D0002 (0x534D0001 up to release 1.2); the low
            byte counts metal revisions
CTRL        bits 11:8 are CHAIN_OFF, reset 0, read back as written; bit
            8 + n disables chain n for the packets that start after it is
            written
=========== ============================================================

For a packet with chain n disabled, ``smpN_valid`` stays low for the whole
packet, preambles included, and ``smpN_data`` stays 0. Every other output,
every other chain and every counter behave cycle for cycle as with CHAIN_OFF
at 0 (:doc:`interface`, "Registers"). Software that wrote 1 to CTRL bits 11:8
before, which had no effect, now disables chains.

What changed
~~~~~~~~~~~~

* The RTL and bench change is the patch ``eco/chain_off.patch``, applied to
  a copy; the checkout's RTL stays that of 1.2, so that ``make`` builds the
  base as 1.2 did. The model, the case generator and a new bench run
  (``+test=chain_off``) follow the specification.
* ``flow/smap/eco_chain_off.tcl`` wires 46 spare cells of the top (eight
  registers, four multiplexers, five AOI, one NAND, seven NOR, eleven inverters and ten
  strong buffers as repeaters and fanout splits), puts the new registers on
  leaf clock nets with room and into scan chains 0 and 1 (2,169 and 2,172
  registers), and routes the 119 touched nets again.
* The top's sign-off configuration freezes the base layers, pins, pin order,
  outline and clock tree of 1.2 but for the eight new registers, and judges
  the changed RTL and its netlist.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 30 checks      chain-final-16 (the database of 1.2)
smap        SIGNOFF PASS, 31 checks,     top-final-14, recorded
            frozen 8 of 8
=========== ============================ ========================================

Flat timing (flat-11) meets setup (+0.073 ns) and hold (+0.048 ns) in both
modes at both corners, and every port group meets version 2 at all four
instances, the least being ``ft_in`` at +0.007 ns. The new paths keep at
least 2.66 ns of setup and 0.26 ns of hold. The kit's extra DRC rules (``make
drc-extra``) pass with no marker; a first run, which checked the partitions
inside, found markers only on pins of the kit's SRAM cells inside them.

What is open
~~~~~~~~~~~~

As in 1.2: the views read 0.868 ns more slack than flat on ``rst_n`` in shift
mode, and 0.074 and 0.066 ns more setup slack on ``smp_*`` and the last
instance's ``scan_out`` in shift, from the reference of the top's output
delays (``signoff/pending``).

Release 1.2
-----------

Release 1.2 is commit 3221f7d. It has the function of release 1.1 and adds spare cells to the
base layers of both levels, so that a late change of function can be made
in metal alone. The RTL and the bench are those of 1.1, and so is the
register map (ID reads 0x534D0001). The partition draws 22.43 mW on the
workload run and the top with its partitions 104.75 mW, within the targets
of 22.9 and 109.8 mW. Every partition port group meets budget version 2 at
all four instances in the flat run.

What changed
~~~~~~~~~~~~

* Spare clusters, each of two scan registers with reset, two multiplexers,
  NAND, NOR, AOI and OAI gates, an XOR, inverters, a strong buffer and a
  delay cell, inputs tied low and outputs open: 19 clusters in the
  partition and 20 at the top, denser at the registers, the sequencer, the
  branch registers and the port registers (:doc:`plan`, "Spare cells").
  Spare registers are on no scan chain; the chain lengths are unchanged.
* The partition's routed repair now times the extracted wires, with the
  kit's via resistance; before, it timed the global routes. It holds every
  edge to 1.0 ns, and sets the buffers of stage paths that it left short to
  the strongest size.
* Checks: the placed partition's check counts the spares and fails on one
  wired into the design, and the scan trace fails on a used spare register
  off the chains.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks      chain-final-16, recorded
smap        SIGNOFF PASS, 30 checks      top-final-13, recorded
=========== ============================ ========================================

Flat timing (flat-10) meets setup (+0.107 ns) and hold (+0.048 ns) in both
modes at both corners. The least port margin against version 2 is
``ft_in`` of ``u_chain2`` at +0.005 ns. The kit's extra DRC rules were not
run on this release.

What is open
~~~~~~~~~~~~

The comparison of the top on the partition views with the flat run stands in
``signoff/pending``: the views read 0.868 ns more slack on ``rst_n`` in shift
mode (flat slack 13.3 ns), and about 0.09 ns more setup slack on ``smp_*``
and the last instance's ``scan_out`` in shift, from the reference of the
top's output delays.

Release 1.1
-----------

Release 1.1 is commit 8cc1b37. It cuts workload power with clock gates
and memory enables: the partition draws 22.52 mW on the workload run at the
typical corner (28.69 mW in 1.0, 21.5% less) and the top with its four
partitions 104.94 mW (137.32 mW, 23.6% less), against the targets of 22.9 and
109.8 mW. Every partition port group meets budget version 2 at all four
instances in the flat run. The release run built both levels with ``make
signoff`` from a clean checkout with an empty ``build/`` (14 min 56 s)
and wrote the hand-off package with ``make handoff``; its reports are in
``runs/release-1.1/``.

What changed
~~~~~~~~~~~~

* Clock gates: 37 in the partition over 1,483 of its 1,718 registers, and 40
  at the top, each the kit's latch gate with its test enable on ``scan_en``
  (:doc:`plan`, "Clock gating"). Gates of registers with a reset open while
  the reset is low.
* The active matrix copy is read once for the two streams that share a word,
  which halves its reads. A stream bank is not read for an underrun or for
  the point just read.
* The partition's outline is that of 1.0; its netlist is 2% smaller, so it
  starts at 52.1% utilization in it.
* Layout: each gate sits at the register nearest the centre of its
  registers; the partition's routed wires are extracted and repaired for
  slew and setup; no wire of over 300 um hangs on one driver.
* The partition's half of each stage that runs into the next instance
  (feedthrough and scan) is closed to the complement of the neighbour's
  budget, in a last repair on the routed wires (:doc:`plan`, "Partition port
  budgets"). Each partition scan chain starts at the flop nearest its
  ``scan_in`` pin. At the top, a flop with a partition pin and a scan hop of
  over 200 um shifts on through a buffer beside it.
* ``make power-estimate`` (the estimate from a release's sign-off runs,
  :doc:`power`), ``make power-report`` and ``make drc-extra``.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks      chain-final-15, recorded in e7a9223
smap        SIGNOFF PASS, 30 checks      top-final-12, recorded in e7a9223
both        SIGNOFF PASS under the       release bars (``--release``), on the
            release bars                 same layouts
=========== ============================ ========================================

The release run gave the same layouts and figures. Flat timing meets setup
(+0.206 ns) and hold (+0.061 ns) in both modes at both corners, and the
least port margin against version 2 is ``ft_out`` of ``u_chain3`` at
+0.019 ns. The top passed the kit's extra DRC rules (``make drc-extra``)
with two minimum-area markers on via pads at the edges of two partition
instances, which the check's black-box cut trims; in the partition's own
GDS the pads meet the rule, and the partition's own run with the extra
rules passes.

What is open
~~~~~~~~~~~~

The comparison of the top on the partition views with the flat run stands in
``signoff/pending``: the views read 0.777 ns more slack on ``rst_n`` in shift
mode (flat slack 14.4 ns), and 0.054 ns more hold slack on one scan stage
between two instances (flat slack 0.639 ns).

First build of 1.1
~~~~~~~~~~~~~~~~~~

Commit 2f954e5 was first released as 1.1 with the same RTL: SIGNOFF PASS at
both levels, 22.07 mW and 103.30 mW, flat setup +0.211 ns and hold +0.010
ns. Four partition port groups missed version 2 at their worst instance:
``mw_*`` by 0.031 ns, ``ft_in`` by 0.149 ns, ``ft_out`` by 0.385 ns and
``scan_out`` by 0.377 ns. The present build replaces it.

Release 1.0
-----------

Release 1.0 is commit e265bbd. It holds the full block: the top ``smap`` and
four instances of one hardened partition ``smap_chain``, with the partition
constraint set (port budgets version 1 and version 2) to which all four
instances are closed. The release run built both levels with ``make
signoff`` from a clean checkout with an empty ``build/``, then wrote the
hand-off package with ``make handoff``. Its reports are kept in
``runs/release-1.0/``.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks      chain-final-3, recorded in 56521f5
smap        SIGNOFF PASS, 30 checks      top-final-6, recorded in 56521f5
both        SIGNOFF PASS under the       release bars (``--release``), on the
            release bars, 30 and 31      same layouts
            checks
=========== ============================ ========================================

The release run from an empty folder gave the same partition and top DEF and
netlists, hash for hash, as the recorded runs. The project's own checks pass
on it: scan shift through the partition's four chains and the top's five,
the four-state reset check on RTL and netlist, flat timing in both modes at
both corners, the targets that sign-off does not measure (11 of 11) and the
one-database check (15 of 15). The partition's whole sign-off runs include
the kit's extra DRC rules, and only its ``--release`` run leaves them out, as
the release bars do over 10,000 cells. At the top the extra rules are off in
the sign-off configuration, for their run time of over an hour on this die.
The first whole run of the top with them on (top-final-1) had shown 6,144
``metal1_pin_Offgrid`` markers on the Metal1 pins of the kit's SRAM cells
nested in the partition, which the top now checks only as a black box.

Targets
~~~~~~~

=========================================== ================================ ===================================
target (the specification's)                limit                            measured (run)
=========================================== ================================ ===================================
core clock, slow corner, 5% OCV             7.27 ns                          flat setup +0.111 ns (flat-6)
APB clock                                   50 MHz, asynchronous             met at 20 ns, crossings pass
                                                                             (top-final-6)
scan shift clock                            25 MHz                           flat setup +3.450 ns at 40 ns
                                                                             (flat-6)
setup and hold uncertainty                  220 ps, 50 ps                    applied in every mode
hold, fast corner                           met                              flat +0.062 ns (flat-6)
point port input delay                      3.3 ns                           met (top-final-6)
matrix port input delay                     3.6 ns                           met (top-final-6)
sample output delay                         2.9 ns                           met (top-final-6)
feedthrough port delays                     4.0 ns                           met (top-final-6)
APB port delays                             10 ns                            met (top-final-6)
top outline                                 about 2.5:1                      3,800 x 1,510 um, 2.52:1
                                                                             (top-final-6)
partition outline                           about 1:1.3 tall, 53% start      912.5 x 1,190.7 um, 1:1.30, 52.9%
                                                                             (chain-final-3)
channels between partitions                 at most 20 um                    19.7 um (top-final-6)
partition and top pin edges                 as specified                     371 of 371 and 505 of 505 pins
                                                                             on their sides
layers                                      partitions Metal1 to TopMetal1,  routing checks pass at both levels
                                            top adds TopMetal2 for power
static IR drop                              3% per rail                      0.22% partition, 0.23% top,
                                                                             0.45% together
sustained symbol period                     495 cycles                       495 cycles (bench workload)
latency, last point in to first sample      1,000 cycles, same cycle on all  980 cycles (996 for greenfield
                                            four chains                      HT-SIG), same cycle in 11 of 11
                                                                             runs
flat timing, both modes                     setup and hold met               met at both corners (flat-6)
partition port budgets, worst instance      version 2                        every group met, least margin
                                                                             ``scan_out`` +0.014 ns (flat-6)
four instances of one partition database    one unchanged database           15 of 15 database checks
outline goals                               1,100,000 and 5,800,000 um2      1,086,490 and 5,738,000 um2
cells (estimates)                           15,000 a partition, 11,000 top   14,250 and 8,974
coverage                                    90% lines and branches           100% and 100% at both levels
mutants                                     26 of 30, 14 of 20               28 of 30, 15 of 20 at both levels
=========================================== ================================ ===================================

What is open
~~~~~~~~~~~~

Two rows stand in ``signoff/pending``. Both come from the comparison of the
top timed on the partition's Liberty views with the flat run, and the flat
run meets both paths:

* ``rst_n`` in shift mode, where the views read 1.207 ns more slack than flat
  (flat slack 12.8 ns). The view's recovery arc holds the partition's clock
  insertion, which the top's shift-mode max delay on ``rst_n`` ignores. A
  team that times the block on the views should time ``rst_n`` in shift from
  the netlists.
* ``smp_*`` hold at the fast corner, where the views read 0.027 ns more
  (flat hold slack 0.279 ns). 0.023 ns of it is the top's output-delay
  reference, which moves when the partitions' registers are hidden.

The partition has 0.111 ns of setup margin flat. Its worst path runs from the
transform's operand select into the butterfly's subtractor, and the run
record says what we would change first if more were needed.
