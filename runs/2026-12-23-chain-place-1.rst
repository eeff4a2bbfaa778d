First placement of the partition
================================

Commit 4d27011, ``make ci-flow chain-equiv chain-picture``, 8 threads,
about 40 s from a clean build.

.. image:: img/chain-place-1.png

The outline comes from the synthesized area at 53% and an aspect of 1:1.3:
core 902.40 x 1,171.80 um, die 912.00 x 1,186.92 um. The two matrix copies
stack under the north register band (R0 above MX), the two working banks
further south, and the feedthrough pins sit at mid-height on both edges, each
bit at one height.

======================================= ==========================
item                                    result
======================================= ==========================
utilization after placement             55%
setup WNS / TNS, slow corner, ideal      +0.36 ns / 0
hold WNS, fast corner, ideal             -0.53 ns at SRAM data inputs
scan chains                             425, 426, 426, 426 flops
check_setup, unconstrained, unmatched   clean in func and shift
equivalence, placed netlist against RTL equivalent
======================================= ==========================

The worst setup paths end in the transform's butterfly (``diff_word``, +0.36
to +0.38 ns) and the mapper's accumulator (+0.37 ns). The hold misses are at
the SRAM data inputs, as the plan expects; hold repair after the clock tree
must add the delay cells.

The early sign-off on the placed DEF failed the sdc check on 4 of 20 items:
the limits give port budgets for ``func`` only, ``rst_n`` and the scan ports
have none. The implementation configuration now gives them (see the
configuration's comments).
