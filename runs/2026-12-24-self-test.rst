Release 2.1: memory self-test at 6.25 ns
========================================

Release 2.1 adds an at-speed March C- self-test of all 20 SRAM macros to
release 2.0 and keeps its targets. The partition was sized again at 53% from
its first netlist with the test, the top followed its width, and both levels
were laid out anew. This record gives the trial layouts that decided the
flow's changes, the checks of the 2.0 review that now stop the flow, the
fault of the flat session that the trace of a pending row found, the
partition scan pins that closed the last miss against version 3, and the
figures of the recorded runs (chain-final-21, top-final-20, flat-16; before
the scan pins moved, chain-final-20, top-final-19, flat-15).

Self-test on the RTL and the netlists
-------------------------------------

The bench's ``bist`` run reads ``pt_ready`` and ``mat_ready`` low for exactly
10,252 cycles from the cycle after the APB start (64.1 us at 160 MHz), and
each chain's ``bist_done`` 10,246 cycles after its ``bist_start``; a clean
run reads PASS with BIST_FAIL 0. ``bist_faults`` runs the test seven times
with faults armed in the models, and each run reads exactly the expected
BIST_FAIL bits:

============================ ============= ============= ==============
fault class                  stream bank   matrix copy   working bank
============================ ============= ============= ==============
data bit stuck at 0          caught        caught        caught
data bit stuck at 1          caught        caught        caught
address (decoder bit stuck)  caught        caught        caught
transition, rising           caught        caught        caught
transition, falling          caught        caught        caught
coupling, inversion          caught        caught        caught
coupling, idempotent         caught        caught        caught
port A alone                 caught        n/a           caught
port B alone                 caught        n/a           caught
============================ ============= ============= ==============

Run 3 has faults in chain 2 alone and run 6 in one bank of chain 3, and each
is reported for that chain alone. Both runs pass in sign-off's bench group on
the RTL and on the synthesized and final netlists of both levels (gatesim,
24 of 24 at each level).

The first recorded partition run failed gatesim (0 of 24). The flattened
netlists put a prefix on instance names (``u_u_matrix.u_copy0``), so no fault
was armed in a chain macro, and with a random start state the reset cleared
a BIST enable at a clock edge while the functional enables held random
values, so the models' rule check fired. The models now look for the chain
and the macro parts of a key on their own, and start the check once the
enable has been low at two edges.

Trials
------

Trial layouts were built in a scratch checkout and judged with ``--only
slack,electrical`` runs of sign-off (slow corner, OCV).

========================= ================================================ =================================================
trial                     change                                           result
========================= ================================================ =================================================
chain 1                   first 2.1 netlist, 934.08 x 1,217.16 um          setup +0.014 ns, hold +0.093 ns
chain 2                   capture registers moved only when over 40 um     setup +0.028 ns, hold +0.123 ns
                          from their pin
top 1                     top 3,886 x 1,536 um, 40 um columns              global routing overflow 1,189, all in the
                                                                           columns at the feedthrough band
top 2                     on the routed partition views                    overflow 2,113; the placer left the
                                                                           sequencer 1,565 um east of the banks
top 3                     60 um columns (3,926 x 1,536 um)                 overflow 6; -0.042 ns, ``mat_data[58]`` through
                                                                           the set check (the matrix port's counter
                                                                           3,000 um from its pins)
top 4                     fence for the matrix port by its pins            -0.110 ns: two banks' clocks on one ``buf_4``
                                                                           leaf, 0.31 ns of slew, into ``capture_a_q``
top 5                     a clock buffer of each bank's own                -0.304 ns, ``bank_q`` to the rotator: the
                                                                           sequencer's fence under the banks' middle
top 6                     sequencer fence low in the strip                 -0.062 ns, ``s1_shift`` to ``s2_phase``: weak
                                                                           cells on 0.1 pF wires
top 7                     the routed repair priced at 30 and 0.4 ns        the repair reached +0.12 ns against +0.17;
                          of margin                                        not taken
top 8                     top placed at a density of 0.65                  setup +0.076 ns, hold +0.074 ns, overflow 32
                          (top-final-18)
========================= ================================================ =================================================

Top 8 was recorded as top-final-18, and its flat run then read four port
groups past version 3: the samples (-0.120 ns, delay cells that the
global-route hold repair put on them), ``scan_out`` in mode func (-0.411 ns,
see below), ``scan_out`` in shift (-0.103 ns, the top's wire from the
middle channel to u_chain3). The trials after it were judged with ``--only slack,electrical,corners``
and the flat run, each on the partition views of chain-final-20.

========================= ================================================ =================================================
trial                     change                                           result
========================= ================================================ =================================================
top 9                     scan outputs in the channel between the third    -0.031 ns: the core reset register, placed
                          and fourth banks                                 780 um from the west edge, to the east bank's
                                                                           stage gate through 4.5 ns of buffered wire
top 10                    the core reset register at the middle of its     -0.139 ns: ``mat_size`` in the register block
                          loads                                            to ``mat_ready`` in the matrix port, 3,000 um
                                                                           behind an ``inv_2`` and a ``buf_2``
top 11                    the LEF's via resistances in the top's           +0.177 ns; flat: samples -0.259 ns (two delay
                          estimates and routed repair                      cells), ``scan_out`` func -0.486 ns, results'
                                                                           hold -0.043 ns
top 12                    as top 11, signal wires estimated at             +0.037 ns; not taken
                          0.20 fF/um
top 13                    top 8 with the LEF's vias                        +0.095 ns; samples -0.082, ``scan_out`` func
                                                                           -0.421, results' hold -0.066 ns
top 14                    top 9 with the LEF's vias                        -0.327 ns; not taken
top 15                    top 11, ``buf_8`` rows on the 16 scan hops,      +0.005 ns; ``scan_out`` func -0.347 ns (0.9 ns
                          0.40 ns hold uncertainty at the results'         of wire left on the hop), results' setup
                          registers, the samples' hold left to sign-off    -0.59 ns (the repair's delay cells)
top 16                    top 11, hop rows, one fixed delay cell on each   -0.017 ns; the partitions' registers up to
                          sample and result                                0.11 ns apart after routing (``buf_1`` pin
                                                                           buffers), ``bc_``/``mw_``/``ft_in`` hold to
                                                                           -0.20 ns
top 17                    top 11, fixed delay cells, no hop rows           stopped by the bank clock check: ``u_bank2``
                                                                           port A 0.184 ns ahead, and no tree net gave
                                                                           0.2 to 0.45 ns (also with strong partition
                                                                           clock buffers, with ``buf_1``/``buf_2`` at the
                                                                           bank, and with tree nets within 300 um)
top 18                    top 11, delay cells on the samples only          +0.177 ns; ``ft_out`` -0.206, results -0.228 and
                                                                           -0.442 ns of setup (two ``dlygate4sd3`` each
                                                                           from the hold repair), ``scan_out`` func -0.575
top 19                    top 18, the hold repair leaves the partition     +0.083 ns; hold against version 3: ``ft_out``
                          outputs to sign-off                              -0.027, ``bist_done`` -0.025, ``bist_fail``
                                                                           -0.040 ns, all at u_chain0
top 20                    top 19, a delay cell on each result              -0.101 ns: the APB request synchronizer to
                                                                           ``mat_ready``, an ``inv_2`` on 394 fF; every
                                                                           group met but ``scan_out`` func
top 21                    top 20, edges held to 0.6 ns from global         +0.154 ns; ``scan_out`` in shift -0.021 ns
                          routing on                                       (a ``buf_1`` port buffer, 0.88 ns edge)
top 22                    top 21, ``buf_8`` port buffers on                +0.141 ns; every group met but ``scan_out``
                          ``scan_out[0-3]``                                func (-0.673 ns); recorded as top-final-19
========================= ================================================ =================================================

What each kept change answers:

* The core reset register (top 10) drives every register of the top and
  every stream bank's stage gate, whose enable holds the reset. From the
  middle of its loads no wire is longer than half the die.
* The LEF's via resistances (top 11). The platform's values set every cut
  ten times below the technology LEF, and the top's routed repair extracts
  with them; the partition's routed repair had taken the LEF's values since
  release 2.0. The repair then saw the via-rich strip paths as sign-off
  does, and the top's setup slack rose from +0.076 to +0.177 ns with the
  rest of the flow unchanged. Signal wires estimated at the slow corner's
  capacitance (top 12) added buffers and lost 0.14 ns of it.
* The partition outputs' hold (tops 18 to 20). The global-route repair,
  which times slow and fast corners in one session, saw hold misses on the
  partitions' feedthrough, self-test and sample outputs that sign-off does
  not read, and put up to two ``dlygate4sd3`` on them (1.3 to 1.5 ns at the
  slow corner). Sign-off read 0.26 ns of hold on the samples with no delay
  cell, and 0.20 to 0.33 ns on the others before the repair. The repair now
  leaves those paths' hold to sign-off, and the samples and the results each
  get one ``dlygate4sd1`` beside their load for their hold budget: their
  captures (the register that the sample ports' delays refer to, and the
  result registers behind their own clock gate) take their clock up to
  0.12 ns after the partition's port registers.
* Edges of at most 0.6 ns from global routing on (top 21). Two trials lost
  0.10 to 0.14 ns on 3,000 um paths from the west end to the matrix port,
  each behind an ``inv_2`` driving about 0.4 pF with a 1.0 ns edge.
* ``buf_8`` port buffers on the core-clock scan outputs (top 22): the port
  buffers stand beside u_chain3's pins, and the repair had left them at
  ``buf_1``, since the top's own shift timing has 30 ns to spare there.

The bank clock check stopped top 17 on a real layout, as it is meant to. The
trials' noise is worth stating: a change of 20 delay cells moved the top's
worst path by 0.18 ns (tops 19 and 20), and after routing the partitions'
port registers stood 0.03 to 0.11 ns off the steps that their pins met at
the tree. The margins of version 3 below are those of the recorded layout,
not a bound for the next one.

The columns hold the 104 outer feedthrough registers each. At 40 um their
fence grew to 330 um, three times the feedthrough band, and the flow's input
buffers on ``rxf_in``, which the fence keeps out, stood 130 to 350 um below
their pins (median -191 um), so the wires ran up and down the column on
every layer.

Partition scan pins
-------------------

The second record (chain-final-20, top-final-19) left ``scan_out`` in mode
func 0.673 ns past version 3, and three attempts at the top could not close
it: the repair as it stood over 14 layouts (-0.35 to -0.68 ns), rows of
``buf_8`` along each hop (tops 15 and 16, best -0.347 ns) and the LEF's via
resistances in the routed repair (top 11, -0.486 ns). The cause was the partition's pins: the pin placer saw
the scan ports unloaded, since the RTL ties them off, and put ``scan_out[0]``
at x = 298 um and ``scan_in[0]`` at the east end, so the hop from one
instance to the next was 1,590 um. The top's core-clock chains run from
``u_chain0`` east to ``u_chain3``; ``flow/smap_chain/pins.tcl`` now puts the
four ``scan_in`` pins at the west end of the north edge and the four
``scan_out`` pins at the east end, and each hop is the channel. The chain
heads, which the stitch takes nearest each ``scan_in`` pin, are 165 to
187 um from their pins in both layouts below.

The new partition layout met two weaknesses of the flow, each of which
stopped it on a real layout before it was fixed:

* The partition's tree builder put bank 1's ``A_CLK`` and ``A_BIST_CLK``,
  and the pins of both matrix copies, on two leaves of one level, and the
  case 17 check stopped the flow. The pin on the fuller leaf now joins the
  other leaf within the fanout limit of 8 (three pins in each of the two
  layouts below), and the check stays behind it.
* On the top's tree of the new views, no net up bank 1's branch gave an
  advance inside 0.2 to 0.45 ns: the leaf gave 0.18 ns, the next level
  0.55 ns, and the check stopped the flow at 0.176 ns. Nets of neighbouring
  branches within 300 um gave nothing in range either. The bank's buffer may
  now hang from the upper net through one or two ``buf_4`` in series beside
  it, tried only when no single net is in range; two gave 0.324 and
  0.298 ns. A first try named the new nets as their buffers, and sign-off's
  extraction then left both nets without parasitics; they now take a
  ``_net`` suffix.

* On the second layout below, the check of the targets that sign-off does
  not measure failed: ``u_chain1``'s registers sat 0.345 ns after the mean
  of the top's at the slow corner, against the own target of 0.3 ns,
  although its clock pin had met its target within 0.02 ns at the tree. Its
  pin had the one ``buf_1`` of the four, placed at the leaf driver and
  driving the routed wire to the pin, which came out 0.16 ns slower than the
  placement estimate. The partition clock buffers are now ``buf_2`` and up
  (two ``buf_4`` for ``u_chain1``), and the spread is 0.241 ns.

On the first of the two layouts ``u_chain1/bist_fail[1]`` read -0.002 ns of
hold against version 3, and the self-test results now take
``dlygate4sd2`` in place of ``dlygate4sd1`` (about 0.5 ns of setup stays on
those paths).

========================= ========================== ========================== ==========================
figure                    scan_in[0] west-most       scan_in[3] west-most,      the same, no ``buf_1`` at
                                                     ``buf_1`` at u_chain1's    the partition clock pins
                                                     clock pin                  (chain-final-21,
                                                                                top-final-20, flat-16)
========================= ========================== ========================== ==========================
partition setup / hold    +0.011 / +0.111 ns         +0.040 / +0.114 ns         +0.040 / +0.114 ns
partition power           27.64 mW                   26.87 mW                   26.87 mW
top setup / hold          +0.024 / +0.063 ns         +0.263 / +0.061 ns         +0.210 / +0.059 ns
power in all              129.11 mW                  125.73 mW                  125.56 mW
bank clock advance        0.30 to 0.37 ns, bank 1    0.22 to 0.37 ns            0.22 to 0.37 ns
                          through two further
                          buffers
partition registers after n/a                        0.345 ns (u_chain1)        0.241 ns (u_chain2)
the top's mean, at most
flat setup / hold, func   +0.010 / +0.064 ns         +0.039 / +0.104 ns         +0.039 / +0.110 ns
``scan_out`` func, v3     +0.488 ns                  +0.497 ns                  +0.581 ns
least v3 hold margin      ``bc_*`` +0.021 ns         ``ft_in`` +0.003 ns        ``ft_in`` +0.032 ns
========================= ========================== ========================== ==========================

The first two layouts differ only in the order of the four ``scan_in`` pins, a
few microns, and have the same chain heads. In the first, the partition's
routed repair added 377 more buffers than in the second, 63 of them on the
feedthrough registers' outputs, and workload power rose 0.55 mW a partition
past the bar of 27.4 mW; the second is under the bar of the first record
(27.08 mW). This is the layouts' noise, not a cause in the order: the
second partition was kept because its figures meet every target, and the
next layout may differ as much. The third column is the second partition
again, with the top rebuilt on it.

Checks of the 2.0 review
------------------------

Each check stopped a trial on a real layout before the flow was right:

* partition clock targets (case 14): ``partition clock: u_chain0 arrives at
  2.255 ns, 0.021 ns off its target 2.234, over the tolerance of 0.020 ns``,
  and ``u_chain2`` at 0.105 ns off with one buffer; up to three buffers in a
  row and targets that move up where the fastest buffer is late now place
  every pin within tolerance;
* bank clock advance against the read registers (case 16): 0.453 ns
  (``u_bank1`` port A), 0.714 ns (``u_bank3`` port B) and 0.199 ns
  (``u_bank0`` port A, under the range of 0.2 to 0.45 ns);
* the two clock pins of a port on one net (case 16 and review case 17):
  ``macro clock: u_bank0.u_macro port A has its clock pins on 2 nets``,
  where the tree builder had given ``A_BIST_CLK`` a leaf of its own; the BIST
  pin now joins the functional one before the move;
* the flat session on a netlist without the antenna diodes: ``FAIL ...
  session.log: SPEF nodes missing from the netlists`` on the netlists of
  release 2.0.

The ``scan_out`` stage bound (case 15) is gone. The partition's check that
its own banks' clock pins share a net fired on the first layout with the
scan pins at the ends (``cts_repair: g_bank\[1\].u_sram.u_macro port A has
its clock pins on different nets``), and the bank clock advance check on
the top built on it (0.176 ns, ``u_bank1`` port A); both are answered
above ("Partition scan pins").

The outside share of ``abstract_scan_in_hold``
----------------------------------------------

The trace found the whole 0.140 ns in the flat session. Its netlists left
out every physical-only cell, the port antenna diodes included, while the
SPEF holds them; on 93 partition input nets the diode sits between the pin
and its load, so the timer dropped the node, cut the RC tree, and gave the
load no top wire and the driver's own slew (0.111 ns less on
``u_chain0/scan_in[3]``). The flat run now reads routed netlists with the
diodes, and takes each partition pin's times at its port cells, since with
the diodes the timer had given 612 input pins a diode's times. On the
layouts of release 2.0:

============================= =============== ==================
figure                        before the fix  after the fix
============================= =============== ==================
func setup / hold             +0.022 / +0.053 +0.022 / +0.067
``ft_in`` margin, version 3   +0.432          +0.426
``scan_in`` hold, views-flat  +0.140          +0.000
largest inside share, inputs  0.056 ns        0.002 ns
============================= =============== ==================

On the layouts of 2.1 (``make abstract-compare`` on chain-final-20 and
top-final-19) the views and flat agree within 5 ps on every group and mode
but ``rst_n`` in shift, which stays pending; ``scan_in`` hold differs by
0.000 ns. On chain-final-21 and top-final-20 they agree within 1 ps on every
input group; the samples and the last instance's ``scan_out`` differ by up
to 0.016 ns, the difference of reference of the top's port delays that the
report explains, and ``rst_n`` in shift by 1.440 ns. The row
``abstract_scan_in_hold`` is closed.

Recorded runs
-------------

The second record was made on commit 820950d, the partition's layout being
that of chain-final-20 hash for hash (DEF ``efc4b083``), the top's that of
trial top 22 (DEF ``6e8ecbc8``). The release record is chain-final-21 on
commit 6680d58 (DEF ``941bec12``) and top-final-20 on commit e9f62a3
(DEF ``87eae1f6``), with flat-16 on the same layouts.

============================== =============== =============== =============== ===============
figure                         release 2.0     2.1, first      2.1, second     2.1, release
                                               record          record          record
                                               (top-final-18)  chain-final-20, chain-final-21,
                                                               top-final-19    top-final-20
============================== =============== =============== =============== ===============
partition sign-off             PASS, 29 checks PASS, 29 checks PASS, 29 checks PASS, 29 checks
partition setup / hold (ns)    +0.133 / +0.111 +0.028 / +0.123 +0.028 / +0.123 +0.040 / +0.114
partition power (mW)           26.97           27.08           27.08           26.87
partition outline (um)         912.5 x 1,190.7 934.08 x        934.08 x        934.08 x
                                               1,217.16        1,217.16        1,217.16
partition cells (synthesis)    13,484          14,211          14,211          14,211
top sign-off                   PASS, 30 checks PASS, 30 checks PASS, 30 checks PASS, 30 checks
top setup / hold (ns)          +0.022 / +0.073 +0.076 / +0.074 +0.141 / +0.079 +0.210 / +0.059
power in all (mW)              125.32          126.91          126.88          125.56
top outline (um)               3,800 x 1,510   3,926 x 1,536   3,926 x 1,536   3,926 x 1,536
top cells (synthesis)          7,783           9,046           9,046           8,891
IR drop, top and partition     0.33%, 0.15%    0.31%, 0.16%    0.30%, 0.16%    0.53%, 0.19%
flat setup / hold (ns)         +0.022 / +0.053 +0.027 / +0.063 +0.027 / +0.079 +0.039 / +0.061
flat at 7.27 ns setup (ns)     +1.042          n/a             +1.047          +1.059
version 3 groups met           9 of 9          10 of 12 in     11 of 12 in     12 of 12 in
                                               each mode       func, 12 of 12  each mode
                                                               in shift
worst miss against version 3   none            ``scan_out``    ``scan_out``    none
                                               func -0.411 ns  func -0.673 ns
coverage, partition            491 / 224, 100% 611 / 263, 100% 611 / 263, 100% 611 / 263, 100%
(lines / branches)
coverage, top                  1,150 / 520     1,319 / 579     1,319 / 579     1,319 / 579
mutants, partition             28/30, 16/20    29/30, 17/20    29/30, 17/20    29/30, 17/20
mutants, top                   27/30, 16/20    28/30, 15/20    28/30, 15/20    28/30, 15/20
self-test cycles (bench)       n/a             10,252          10,252          10,252
============================== =============== =============== =============== ===============

The first record's flat figures are those of its rebuild in a scratch
checkout (top 8), which gave its DEF again. The flat hold figure is the
worst of both modes (func alone: +0.110 ns in flat-16). The flat
setup figure of every 2.1 layout is the partition's own worst path, in the
transform. Workload power with the self-test idle is 0.10 mW under release
2.0 a partition and 0.24 mW over it in all in the release record; the test's
registers are gated off and its comparators do not switch while it is idle.
The top's synthesized cell count follows the partition's timing views,
which its synthesis reads.

The self-test's run time and results on the netlists come from sign-off's
bench group, whose ``gatesim`` check ran every bench run on the synthesized
and final netlists of each level (24 of 24 at each level): the ``bist+corners``
run reads ``pt_ready`` and ``mat_ready`` low for 10,252 cycles and PASS with
BIST_FAIL 0, and ``bist_faults`` reads the expected BIST_FAIL bits in each of
its seven runs.

What stays open
---------------

* ``rst_n`` in shift, views against flat: +1.440 ns inside the partition
  (``signoff/pending``), the recovery arc of the view, as in 2.0.
* ``make drc-extra`` on top-final-20 passed in 76 min 48 s, but the marker
  listing shows four minimum-area markers (M2.d 1, M4.d 3) inside partition
  outlines at feedthrough pins (``runs/release-2.1/drc_extra.txt``); the
  one at ``u_chain1`` equals the union of ``ft_in[71]``'s own Metal4 wiring
  (0.133 um2 against 0.144 um2), which the partition's own run with the same
  rules does not flag. Not resolved (``signoff/pending``).
* Mutant survivors, listed in ``tests/cases/README.rst`` with the reason
  that no port shows them, or the bound checker that catches them.
* Thin hold margins against version 3 (``ft_in`` +0.032 ns in flat-16) and
  the layouts' noise stated above: the partition's workload power moved
  0.77 mW between two layouts that differ by a few microns of pin place.
