Partition closed to budgets version 2, and the second flat run
==============================================================

The partition's mode files now source ``constraints/smap_chain.budgets_v2.sdc``
(written from the first flat run, see "First flat timing run") and give the
scan ports their version 2 figures, per mode for ``scan_out``. The sign-off
configuration carries the same budgets. Version 1 stays beside it.

The first rebuild on version 2 failed the partition's electrical check on one
pin::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 1 pins over; worst
           g_bank[0].u_sram.u_macro/B_ADDR[2] 0.6003 ns (at most 0.5952)

The SRAM address pins are driven by the single-size AND-OR gates of the
address multiplexers. A 10% and then a 20% slew margin in repair did not help
(RSZ-9430: "still not met at 3 drivers"), because those gates have no larger
size and repair placed no buffer at the pin; the miss grew to 0.6115 ns. The
fix was structural: after the clock tree, ``flow/smap_chain/cts_repair.tcl``
puts a ``sg13g2_buf_4`` beside every SRAM address pin, then repairs slew with
the 20% margin. The electrical check then passed 19 of 19.

Whole partition sign-off on the rebuilt layout (``signoff run
signoff/smap_chain.toml --record``, 7 minutes)::

    SIGNOFF PASS smap_chain: 28 passed; not applicable: frozen, rebuilt,
      levels, goals, faults, record
    figures: synth_cells=14250 cell_area_um2=2.5544e+05 power_mw=28.628
             setup_slack_ns=0.040773 hold_slack_ns=0.035209

The tighter output budget of the samples (5.25 ns outside, where version 1
had 3.7) takes most of the setup margin: +0.041 ns against +0.400 ns on
version 1.

The top was then laid out again on the new partition views (``make
top-final``, about a minute). Its repair behind the clock tree had removed
the buffer at ``scan_in[4]``, which failed the top's electrical check
(port_buffers); the stitch now marks its port buffers do-not-touch, and the
top was laid out once more (commit 0659884). The assembly was then timed flat
(``make flat-timing``):

=============== ========== =========
mode, corner    setup (ns) hold (ns)
=============== ========== =========
func, slow      +0.041     +0.154
func, fast      +2.393     +0.035
shift, slow     +2.985     +0.154
shift, fast     +5.629     +0.035
=============== ========== =========

The worst setup path lies inside a partition (its own +0.041 ns). Against
version 2, every port group's worst instance meets its budget except the
samples: ``smp_*`` needs 5.708 ns outside (``u_chain1/smp_data[23]``, 0.458 ns
over 5.25), and ``mw_*`` keeps only 0.066 ns. The top's sample ports sit
under the partitions' sample pins on the south edge, and the 20 um band under
the partitions has three rows. But the port's output buffer of
``smp1_data[23]`` and two repair buffers of that net were placed in the north
strip (y about 1,215 to 1,236 um), so the net crosses the die twice at about
0.2 pF a leg and a ``sg13g2_buf_1`` takes 1.16 ns. A first fix moved all 100 sample port buffers beside their ports after
global placement (a hook after the scan stitch). It made things worse: 15
buffers were still legalized in the north strip, the sample group went to
1.082 ns over budget and flat setup to -0.120 ns, since the three rows of the
band are crowded by the time detailed placement runs. It was reverted, and the
layout above rebuilt exactly. The second attempt widened the band under the partitions from 20 to 40 um
(``sample_row`` in ``flow/smap/floorplan.tcl``), which leaves six rows. All
100 sample buffers then stayed in the band, and the flat run (flat-3) gave:

=============== ========== =========
mode, corner    setup (ns) hold (ns)
=============== ========== =========
func, slow      +0.041     +0.154
func, fast      +2.230     +0.035
shift, slow     +3.021     +0.154
shift, fast     +5.665     +0.035
=============== ========== =========

The samples now keep 1.439 ns against version 2 (``u_chain3/smp_data[12]``,
3.811 ns outside). The partitions moved 20 um north with the band, and the
reset branch register of ``u_chain1`` now arrives 1.444 ns after the mean
clock at the partition's port registers, 0.094 ns over its budget of 1.35 ns:
that register is clocked 0.25 ns late by the top's tree and drives 82 fF
through the test-mode multiplexer. Every other group meets version 2. This stays open in
``signoff/pending``; the budgets are not revised again.

Sign-off of the relaid top, every group but the RTL comparison, DRC, coverage
and mutants (``--only``, 5 minutes, ``build/so_top_v3``)::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 12 (the 12th: a pending row that no longer fails)
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    OPEN  equiv        5 of 6: the four rewired u_chain0/scan_in pins
    figures: setup_slack_ns=0.281 hold_slack_ns=0.074 ir_drop_pct=0.21
             power_mw=137.5 all_levels_cells=62951

The top's DRC and RTL comparison were not run on this layout.

The project's target checks on these layouts (``scripts/check_targets.py``
with the relaid top's sign-off folder)::

    PASS  partition utilization at the floorplan: 52.9% of the core (target 53% +- 1)
    PASS  channels between partitions: widest 19.68 um between u_chain1 and u_chain2 (at most 20)
    PASS  clock skew across the hierarchy: partition registers at most 0.284 ns from the mean of the top's registers
    PASS  IR drop of both levels: 0.21% + 0.22% = 0.42% (at most 3%)
    PASS  latency on all four chains: 11 of 11 bench runs, latency 980 cycles (at most 1000)
    11 passed, 0 failed

Sign-off of this top (top-final-3), every group but the RTL comparison, DRC,
coverage and mutants (``--only``, 4 minutes, ``build/so_top_v4``)::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    OPEN  equiv        5 of 6: the four rewired u_chain0/scan_in pins
    SIGNOFF PARTIAL smap (not signed off): 23 passed; open: equiv
    figures: setup_slack_ns=0.148 hold_slack_ns=0.084 ir_drop_pct=0.20
             power_mw=137.6 placed_cells=14118

The target checks then counted the supply pins, which are straps across the
whole die, as edge pins (``VDD south (not north)``); the check now leaves out
pins whose use is power or ground, and passes 11 of 11.

.. image:: img/top-route-3.png

DRC of the same top (``--only drc``, without the kit's extra rules, 5
minutes, ``build/so_top_drc``)::

    PASS  drc          3 of 3 items passed
      note: black boxes, not checked inside: smap_chain (passed in
            build/signoff/smap_chain/report.json)

With the partition signed off at its own level, its GDS is checked as a black
box, and the markers on the nested SRAM pins of the first run are gone.

RTL comparison of the same top (``--only rtl``, 22 s, ``build/so_top_rtl``):
all 240 outputs, every register's clock, edge and reset are proved equal to
the RTL, and the counters are no longer unmatched. The four rewired scan pins
differ, as in every run (a 'tool:' row), and with them the check runs none of
its random cycles, so 88 registers that the proof leaves undecided stay
undecided::

    OPEN  rtl          4 of 6 items passed
      error registers 88 of 1875 registers' next states are undecided, with
            differences elsewhere: u_broadcast.s2_phase[4], ...
