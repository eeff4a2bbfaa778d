Partition to GDS and its first whole sign-off
=============================================

Commit 7db9d96, ``make chain-final chain-views`` (8 threads, about 70 s from
synthesis to views), then ``signoff run signoff/smap_chain.toml`` on the final
layout (8.5 minutes).

.. image:: img/chain-final-1.png

Global route first overflowed by 1,816 tracks. The platform's 40 um macro
halo put soft blockages over a third of the cell bands between the macros and
pushed the transform engine into the side channels, and the via stacks under
each strap took 7 of the 18 Metal2 tracks of a routing cell. A 10 um halo,
a placement density of 0.75 and one cut column per stack brought the count
to 2 tracks over the adjusted capacity, with free tracks on every edge.

============== ================ =============== ============================
stage          setup slow/fast  hold slow/fast  other
============== ================ =============== ============================
placement      +0.59 / +2.60    -0.62 / -0.25   ideal clock
clock tree     +0.85 / +2.69    +0.17 / +0.09   insertion 1.247 ns, skew 72 ps
global route   +0.65 / +2.92    +0.19 / +0.09   2 tracks over adjusted capacity
final          +0.66 / +2.95    +0.12 / +0.06   0 DRC, 0 antenna
============== ================ =============== ============================

Lines from the sign-off report (``build/signoff/smap_chain``)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.399906 hold_slack_ns=0.034517
             clock_skew_ns=0.159559 ir_drop_pct=0.184 power_mw=29.08
             utilisation_pct=55.69 placed_cells=17633

Every check passed except ``record``, which needs a row in
``runs/signoff.csv`` from a ``--record`` run. These figures rest on the
partition budgets of version 1.
