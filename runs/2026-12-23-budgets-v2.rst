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
top-final``, about a minute) and the assembly timed flat (``make
flat-timing``):

=============== ========== =========
mode, corner    setup (ns) hold (ns)
=============== ========== =========
func, slow      +0.041     +0.154
func, fast      +2.375     +0.035
shift, slow     +2.951     +0.154
=============== ========== =========

Against version 2, two port groups of the worst instance miss their budget
although every flat path meets: ``smp_*`` needs 5.785 ns outside
(``u_chain1/smp_data[23]``, 0.535 ns over 5.25) and ``mw_*`` keeps only
0.053 ns. The samples' share grew because the top's new layout routes the
sample outputs farther; the top's sample ports and buffer row must come
closer to the partitions' south pins. This stays open in
``signoff/pending``; the budgets are not revised again.
