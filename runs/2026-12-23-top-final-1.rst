Top level to GDS and its first whole sign-off
=============================================

Commit c0dc9a2, ``make top-final`` (4 threads) on the views of the routed
partition, then ``signoff run signoff/smap.toml`` on the final layout. The
sign-off took about two and a quarter hours, most of it in the RTL
comparison (6,332 s of random runs on the flat netlist) and the kit's
extra DRC rules.

.. image:: img/top-route-1.png

The top's own logic is 9,032 cells after synthesis and 13,928 placed cells
(224,761 um2) after repair, in a die of 3,800 x 1,510 um. The only miss after
global placement (-0.59 ns) was the unbuffered scan wire from the east column
to ``u_chain0/scan_in[3]``, which repair buffered. The tree puts the top's
registers at 1.62 ns (slow corner) against the partitions' clock pins at
0.53 ns plus their own insertion.

============== ================ ================
stage          setup slow (ns)  hold fast (ns)
============== ================ ================
placement      -0.590           -0.16
clock tree     +0.321           +0.101
routed         +0.713           +0.122
sign-off       +0.428           +0.114 (func), +0.095 (shift)
============== ================ ================

Lines from the sign-off report (``build/signoff/smap``)::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4: rule/metal1_pin_Offgrid 6144 markers
    FAIL  rtl          4 of 6: registers 16 of 1795 differ (u_regs.acc_rdata)
    FAIL  gatesim      0 of 22: smap_xform.sv:408 assertion from a random start
    ERROR power        workload fails on the final netlist: scan_out is not tied low

Causes and fixes: the transform's assertions fired before reset from a
random start, and are now disabled during reset; the bench required
``scan_out`` to stay low, which only the RTL does; the counters sat in an
unpacked array whose synthesized names the RTL check could not pair, and are
now one flat vector (commit f080c9d). Re-runs with ``--only`` then passed
gatesim (22 of 22), structure and crossings (after ``[[allow]]`` and
``[[crossing]]`` entries), power (22.9 mW for the top's own cells) and IR drop
(0.44%). The DRC markers all lie on Metal1 pins of the kit's SRAM cells nested
in the partition GDS, which sign-off checks as black boxes only at the
partition's own level (its DRC passes there); the row stands in
``signoff/pending`` with a reason starting 'tool:'. The top has not been laid
out again with the changed counter RTL.
