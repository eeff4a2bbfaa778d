First synthesis and the lane count
==================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with the
kit's LEF, registers kept as written, from commit 4d27011, once with
``LANES=1`` and once with the parameter set to 2 in a scratch copy of the RTL.

=============== ============ ========== ================ ==================
``LANES``       cells        registers  area (um2)       synthesis estimate
=============== ============ ========== ================ ==================
1               14,264       1,703      536,179          met by 0.009 ns
2               27,296       2,458      690,151          met by 0.08 ns
=============== ============ ========== ================ ==================

Cell counts include the four macros. The area includes the four macros
(334,233 um2), so the standard cells take 201,946 um2 with one lane.

The plan estimates 15,000 cells a partition. One lane comes within 5% of it;
two lanes nearly double it, because each lane brings four 17 x 13 multipliers
and the group buffers grow from 512 to 1,024 registers. One lane also meets
the transform budget (464 of 490 cycles at 128 points, from the transform's
own test), so ``LANES`` is set to 1 in ``rtl/smap_chain.sv``.

The top's own logic came to 9,026 cells (157,037 um2) in the first top
synthesis, against an estimate of 11,000. That run used a stand-in timing
view of the partition; the figure of its own cells does not depend on it.
The design is neither padded nor cut to meet either estimate.
