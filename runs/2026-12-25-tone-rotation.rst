Release 2.3: 40 MHz tone rotation
=================================

Release 2.3 mends the 40 MHz HT fields and lays the top out again. IEEE Std
802.11-2012, clause 20, multiplies every tone above 0 of a 40 MHz
transmission by j. The block did so in the legacy fields and in the signal
fields alone, so half of each 40 MHz HT-STF, HT-GF-STF, HT-LTF and data
symbol went on air turned by 90 degrees, and in greenfield HT-SIG carried a
j that HT-LTF1 did not. The partition is unchanged (its layout is that of
chain-final-22); only the top's RTL changed. The same round makes the flat
timing and margin reports fail on negative figures, takes test-mode changes
out of the SRAM models' self-test count, and corrects the documents on the
clock. Runs: chain-final-23 (the partition signed off again with the new
testbench), top-final-23, flat-18, top-final-24, top-trial-25,
top-trial-26, flat-19.

Cause and fix
-------------

At stage 2 of the broadcast, ``s2_times_j`` gave the upper copy of a signal
field its j, the preamble generator gave the upper copy of the legacy
training fields theirs, and the rotator's phase was the HT cyclic shift
alone. The reference model made the same choice, so the testbench agreed
with the RTL.

Now every point leaves the rotator with phase ``(k * c_s + 32 * u_k) mod
128``, with ``u_k`` 1 on the tones above 0 at 40 MHz and ``c_s`` 0 on legacy
fields. The copy with j and the generator's j are gone. Since ``C(32) = 0``
and ``S(32) = 2048``, the rotation by 32 alone is exactly ``(neg(q), i)``, so
the legacy and signal fields and every 20 MHz field keep their values; the
three 20 MHz case files came out byte for byte the same, and the 40 MHz
mixed-mode cases differ from HT-STF on. The plan's "Arithmetic" states the
rule once.

The model's self-test gained a check against a floating-point form of the
standard's field definitions (``make model-check``, now in CI). On the old
model it printed::

    FAIL  40 MHz mixed mode, 4 streams, tone values against the standard  max part error 1940.09 LSB, off in HT-STF HT-LTF1 HT-LTF2 HT-LTF3 HT-LTF4 data1
    FAIL  40 MHz greenfield, 3 streams, short GI, samples against the standard  max error 342.32 LSB, peak 424, 1584 samples x 4 chains, off in HT-GF-STF HT-LTF1 HT-LTF2 HT-LTF3 HT-LTF4 data1

and on the mended one 0.91 and 0.87 LSB per tone and 1.41 and 1.42 LSB per
sample. The new case ``ht40`` (mixed mode with 4 and 2 streams, greenfield
with 3, short GI on one, a non-zero HT shift on every stream, a matrix of
its own each) runs in ``+test=mixed40+fullscale+ht40``. Before the RTL
change six of the twelve bench runs failed against the new cases (workload,
mixed40+fullscale+ht40, swap, jit, rst_min, chain_off), each from the first
mapped 40 MHz field, for example::

    ERROR [cycle 5962] case ht40 packet 0 offset 4950 chain 0: expected 07ff77 (smp) got 163ffc

After it the bench passes 16 of 16 items at the top and 15 of 15 in the
partition, on the RTL and on both netlists of each level (gatesim 24 of 24).

The top's first synthesis went from 9,060 to 8,705 cells. The bank read to
rotator path lost its j multiplexer, and the rotator's phase adds 32 in its
two upper bits.

Layout of the top
-----------------

top-final-23 was the top laid out from the new RTL with the flow of 2.2. Its
whole sign-off passed every check but the record (synthesis cells 8,705
against 9,060 recorded): setup +0.090 ns, hold +0.071 ns, 126.33 mW. The flat
run on it (flat-18), with the report that now compares its figures with
zero, failed::

    FAIL  func/slow: bist_done setup margin -0.023 ns against smap_chain.budgets_v3.sdc and smap_chain.func.sdc at u_chain0/bist_done
    FAIL  shift/slow: bist_done setup margin -0.023 ns against smap_chain.budgets_v3.sdc and smap_chain.shift.sdc at u_chain0/bist_done

The path showed the cause. The placer had left ``u_branch0.bist_done`` by
its loads, 590 um east of the partition pin, and the partition's own buf_1
output then drove the wire through a repair buf_1 (0.646 ns into 0.100 pF)
and the hold delay cell, 1.19 ns from pin to register. ``branch_place.tcl``
now moves each partition's five self-test result registers over their pins,
in rows 3 to 5 of the branch fence, and stops unless it finds five.

top-final-24 is that layout: SIGNOFF PASS with 30 checks, recorded, setup
+0.161 ns (``u_sequencer.pkt_bw40`` to ``u_bank3`` ``B_MEN``), hold +0.071 ns
(``scan_in[4]`` in shift), 126.46 mW. Flat timing (flat-19) meets setup and
hold in both modes at 6.25 and 7.27 ns, and every port group is within
version 3 at all four instances; ``bist_done`` keeps +0.725 ns of setup.

Two groups keep less hold than the +0.05 ns that release 2.2 set as its
goal: ``smp_*`` +0.035 ns (``u_chain0/smp_data[10]``, 2.2: +0.056) and
``ft_out`` +0.041 ns (``u_chain3/ft_out[57]``, 2.2: +0.070). Both are
partition outputs, and both lose what the top's own registers gained against
the partitions: at the fast corner the top's mean clock arrival is 1.142 ns
(2.2: 1.084) against the partitions' port registers at 1.022 to 1.066 ns
(1.020 to 1.045). Two attempts, judged on sign-off parasitics and the flat
run, each moved another group instead:

============= ================================ ============ ========== ===================================
run           change                           smp_* hold   ft_out     what else moved
============= ================================ ============ ========== ===================================
top-final-24  none                             +0.035       +0.041     nothing; flat setup +0.063 (inside
                                                                       the partition)
top-trial-25  partition clock aim 0.04 ns      +0.039       +0.057     flat setup -0.038 ns on the top's
              later (PARTITION_CLOCK_DELAY                             self-test compare
              0.24)                                                    (``u_bist.bist_expected_odd`` to
                                                                       ``u_bank0.bist_fail``)
top-trial-26  one buf_1 more on every sample   at least     at least   ``bc_*`` setup -0.025 ns against
              and eastmost feedthrough output  +0.051       +0.051     version 3 (``u_chain1/bc_rd_start``),
                                                                       ``bist_fail`` hold +0.045 ns
============= ================================ ============ ========== ===================================

Each change moved the tree and the repairs of the whole top by a few tens
of picoseconds, which is the size of the margins in question. Both were
taken back; the goal stays open in ``signoff/pending`` with top-final-24's
figures. The buffers of top-trial-26 as an ECO on the routed top, which
would leave the rest of the layout in place, were not tried.

Before and after
----------------

=========================== ============================= =============================
figure                      release 2.2                   release 2.3
=========================== ============================= =============================
partition                   chain-final-22                the same layout, chain-final-23:
                                                          SIGNOFF PASS with 30 checks
top, first synthesis        9,060 cells                   8,705 cells
top, after routing          292,053 um2                   292,110 um2
top setup / hold            +0.052 / +0.048 ns            +0.161 / +0.071 ns
power in all                126.48 mW                     126.46 mW (bar 128.0)
IR drop, top (worse rail)   0.32%                         0.49%
flat setup / hold, 6.25 ns  +0.014 / +0.048 ns            +0.063 / +0.071 ns
flat setup / hold, 7.27 ns  +1.034 / +0.048 ns            +1.083 / +0.071 ns
shift setup, flat           +2.011 ns                     +0.866 ns
least v3 setup margin       ``bist_done`` +0.046 ns       ``bc_*`` +0.071 ns
least v3 hold margin        ``smp_*`` +0.056 ns           ``smp_*`` +0.035 ns
views against flat          48 rows, no miss              48 rows, 3 listed gains over
                                                          20 ps, all outside the views
=========================== ============================= =============================

Sign-off's figures (``runs/signoff.csv``), flat timing from ``make
flat-timing`` and ``make flat-timing-7.27``, margins from ``make
margin-report``, views from ``make abstract-compare``. The least shift setup
is now the crossing from the APB side's address register to the core's read
data (``u_apb.acc_addr[6]`` to ``u_regs.acc_rdata[1]``), held to 6.25 ns in
both modes by the bound on paths from ``pclk`` to ``clk``. The three gains of the views over flat are on
``smp_*`` in both modes (+0.033 ns at ``u_chain3/smp_data[5]``) and
``scan_out`` in shift (+0.034 ns), all in the outside share at the top's
ports, which holds the difference between the two references of the port
delays; inside the partition the views read 0.003 and 0.007 ns less than
flat.

Checks that now fail
--------------------

``scripts/flat_timing.py report`` fails on a negative worst slack in any
mode and corner and on a negative margin against version 3 (setup at the
slow corner, hold at the fast one); ``scripts/margin_report.py`` exits 1 on a
miss. ``make flat-timing-slack-case`` and ``make margin-report-miss-case``
put every session's worst slacks at -1.500 and -0.400 ns and ``bc_valid`` at
9 ns at every instance into a copy of the flat data, and each check fails on
exactly those items (10 lines and 2 misses). The annotation case
(``make flat-timing-case``) now also fails on the slacks that an instance
without parasitics moves, and still on its two annotation lines. Those
checks found the ``bist_done`` miss of flat-18 above.

``scripts/abstract_compare.py`` lists its misses but exits 0, as the two
reports did before; it is left as it was and its three listed gains are
explained above.

SRAM models and test mode
-------------------------

The models took a BIST enable change at the time of a clk rise for one
that the wrapper's register launched, so ``test_mode`` raised and lowered in
an edge's time step ended as a self-test run of 0 operations in all 20
macros. A run now counts from the first edge with a BIST memory enable high,
and an enable period that ends before any operation is test mode, left out;
the fault runs of ``+sram_fault`` count the same way. A run that performs no
operation at all is thereby not flagged by the models; the testbench still
checks the length and result of every self-test that it starts. The new
test ``test_mode_edges`` runs in ``+test=rst_min+test_mode_edges`` and failed
before the change with the models' message.

Release runs
------------

``make drc-extra`` on top-final-24 passed in 61 min 12 s and listed 12
minimum-area markers inside partition outlines (M2.d 1, M3.d 4, M4.d 7),
none in the top's own layout; ``make drc-extra-probe`` measured each at
0.1449 um2 in the assembled GDS and in the partition's own, over the
0.144 um2 minimum (``release-2.3/drc_extra.txt``).

``signoff run --release`` passed at both levels on a clean clone of 76ad90f
(30 checks for ``smap_chain``, 31 for ``smap``, ``release-2.3/release.txt``);
the open row's key is the project's own, which sign-off does not judge.
``make signoff`` on that clone took 23 min 45 s and repeated the DEF,
netlist, GDS and view hashes (``release-2.3/README.rst``).
