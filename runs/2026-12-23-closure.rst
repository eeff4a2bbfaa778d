Closure: both levels signed off on one partition database
=========================================================

This record takes the assembly from the first routed top (top-final-3, with
the reset budget missed and the top's equivalence open) to sign-off of both
levels on a build from an empty folder. Each class of fault is given with its
cause, its fix and the figures before and after. The final runs are
chain-final-3, top-final-6 and flat-6; the commits are in the table of runs.

Reset and branch-register budgets
---------------------------------

In flat-3 ``u_chain1/rst_n`` arrived 1.444 ns after the mean clock at its port
registers, 0.094 ns over version 2 (1.35 ns). Global placement had spread
each branch fence's registers over the whole north edge of the partition, up
to 360 um from the pins they drive: ``u_chain_reset1.released`` sat 358 um
west of its pin and drove 82 fF to the test-mode multiplexer beside it, which
took 0.705 ns. The same spread cost ``u_chain3/mw_swap`` (290 um) and every
``cfg_lcs`` bit (270 to 346 um).

After global placement, ``flow/smap/branch_place.tcl`` now moves every
register that drives a ``bc_*``, ``mw_*``, ``cfg_*`` or ``rst_n`` pin, and the
reset multiplexer, over its pin (512 cells), and the legalizer settles them
in the fence. The first run showed one more case of the same kind: the buffer
that ends each top scan segment stood at ``u_chain0``'s pins, 625 um from the
segment's last flop, which was a branch register (``u_branch0.mw_data[45]``,
108 fF, 0.825 ns). The buffer now stands at that flop.

============ ====================== ====================== ======================
group        flat-3, ns (v2 margin) flat-4, ns (v2 margin) flat-6, ns (v2 margin)
============ ====================== ====================== ======================
``rst_n``    1.444 (-0.094)         0.896 (+0.454)         0.805 (+0.545)
``mw_*``     1.043 (+0.107)         0.807 (+0.343)         0.686 (+0.464)
``cfg_*``    1.153 (+0.247)         0.682 (+0.718)         0.610 (+0.790)
``bc_*``     1.423 (+0.427)         1.212 (+0.638)         1.154 (+0.696)
============ ====================== ====================== ======================

Equivalence of the rewired scan pins
------------------------------------

Scan stitching puts the top's flops of chains 0 to 3 between the ``scan_in``
ports and ``u_chain0``, so the four ``u_chain0/scan_in`` pins are rewired.
``[[inserted]] hold`` takes instance pins, and holding those four pins at 0 in
functional mode rests on the partition's own equivalence, which proves that
it never reads ``scan_in`` while ``scan_en`` is 0. With the hold, on
top-final-3 (``--only equiv,rtl``, 60 s)::

    PASS  equiv  6 of 6 items passed
            pass macros: 2184 of 2184 macro inputs proved equal to the synthesised netlist
    PASS  rtl    7 of 7 items passed
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 77 of 8049 compare points rest on 20000 random cycles
                  (u_broadcast.s2_phase[6], u_broadcast.u_rotator.product_ic[10], ...)

The three 'tool:' rows were therefore wrong and were removed. The other
arrangement weighed was the top's segment after the partitions (``scan_in``
straight into ``u_chain0``, the top's flops before ``scan_out``). It would
leave ``u_chain0/scan_in`` on the port, but would put the tester's 10 ns shift
input delay on that pin against its version 2 budget of 4.45 ns. The final
top (top-final-6) passes both checks in its whole run, with the same 77 points
on random cycles, and the gate-level bench (``gatesim``) passes on the final
netlist from three random starts and from all ones.

Timing views from the sign-off parasitics
-----------------------------------------

``make abstract-compare`` times the top on the partition views and compares
each partition pin's slack with the flat run. On top-final-4 the views were
optimistic by more than 20 ps in 24 of 36 port-group rows. They had been
written from the flow's own SPEF, while sign-off and the flat run read the
partition's sign-off extraction (wire capacitance x1.12 at the slow corner
and x0.88 at the fast one). The views are now written, a corner a session,
from those sign-off SPEFs, and the misses fell to 10 on the same top layout.

Laid out on the new views, the top missed flat setup (-0.192 ns at
``u_sequencer.close_time[21]``) and the ``ft_out`` budget
(``u_chain3/ft_out[25]``, 0.205 ns over):

* The repair behind the tree had put delay cells in front of 96 of the east
  feedthrough registers, because on placement wires their clock read 0.5 ns
  later than the routed tree gives (hold slack 0.024 ns at the fast corner
  then, 0.266 ns routed without the cells). Hold is now repaired from global
  routing on, and the step after the tree repairs setup only.
* The routed repair kept 0.05 ns of setup in hand on the router's extraction,
  which reads 12% less wire capacitance at the slow corner than sign-off. The
  close_time path read +0.16 ns there and -0.19 ns flat. The routed repair now
  keeps 0.3 ns.

Clock across the hierarchy
--------------------------

On that layout (top-final-5) ``make check-targets`` failed one item: the
partitions' registers sat up to 0.392 ns before the mean of the top's
(target 0.3). The tree reached the partition clock pins at 0.417 ns, against
0.515 ns on top-final-3. After the tree, ``flow/smap/post_cts.tcl`` now puts a
buffer at each partition clock pin, sized among ``sg13g2_buf_1`` to
``sg13g2_buf_16`` so that the pins arrive 0.10 ns after the latest one plus
0.02 ns for each partition to the west, because the feedthrough and scan
paths run west to east. A first attempt with one ``sg13g2_buf_4`` at every
pin met the target (0.209 ns) but left ``u_chain0/scan_out[2]`` 1 ps over its
version 2 budget, since ``u_chain0`` then ran 0.076 ns after ``u_chain1``.

A build from an empty folder
----------------------------

The partition database of the earlier records (chain-final-2) came from a
build whose stages had been rerun one by one. Built from an empty folder, the
same commit gives the same netlist (``build/flow/smap_chain/synth``) but
another layout. Both levels are therefore signed off on the build from an
empty folder (chain-final-3 and top-final-6). A second build of the top from
synthesis on those views gave the same views and the same top DEF.

Final figures
-------------

Whole sign-off runs, recorded in ``runs/signoff.csv`` (commit 56521f5)::

    SIGNOFF PASS smap_chain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS smap: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ ================ ================
figure                           smap_chain       smap
================================ ================ ================
setup, slow corner               +0.111 ns        +0.375 ns
hold, fast corner                +0.062 ns        +0.087 ns
static IR drop (VDD, VSS)        0.21%, 0.22%     0.23%, 0.22%
power, workload, typical         28.7 mW          137.3 mW
die area (goal)                  1,086,490 um2    5,738,000 um2
                                 (1,100,000)      (5,800,000)
DRC, LVS                         pass             pass
================================ ================ ================

Flat timing (flat-6), with the extracted parasitics of both levels, both from
their sign-off runs:

=============== ========== =========
mode, corner    setup (ns) hold (ns)
=============== ========== =========
func, slow      +0.111     +0.230
func, fast      +2.213     +0.062
shift, slow     +3.450     +0.230
shift, fast     +5.796     +0.062
=============== ========== =========

The partition database of all four instances (chain-final-3): DEF
``d69214202bb86184...``, netlist ``1cd26ed50d11fa99...``, sign-off SPEF slow
``9ef857ede8251891...`` and fast ``89f7bce0386a858d...`` (SHA-256, first 16
digits). ``make check-database`` ties them to the top GDS, the views and the
flat run, and the release run's manifest gives every hash in full.

Port margins against version 2, worst of the four instances (flat-6; the
full table against both versions is the release run's margin report):

=========== ===== ====================== ========== ===========
group       mode  worst pin              setup (ns) hold (ns)
=========== ===== ====================== ========== ===========
``bc_*``    both  u_chain0/bc_xf_half[0] +0.696     +0.068
``mw_*``    both  u_chain3/mw_data[0]    +0.464     +0.058
``cfg_*``   both  u_chain1/cfg_lcs[1]    +0.790     +0.099
``rst_n``   func  u_chain3/rst_n         +0.545     +0.166
``smp_*``   both  u_chain1/smp_data[1]   +1.396     +0.126
``ft_in``   both  u_chain3/ft_in[42]     +0.229     +0.106
``ft_out``  both  u_chain2/ft_out[83]    +0.229     +0.077
=========== ===== ====================== ========== ===========

The scan groups meet version 2 as well (``scan_in`` +0.830 ns and
``scan_out`` +0.014 ns in func at the slow corner).

Worst paths and what limits them
--------------------------------

* Partition setup, +0.111 ns: ``u_xform.op_buffer`` to
  ``u_xform.g_lane[0].u_butterfly.diff_q[16]``. The operand-select register
  drives the butterfly's operand multiplexers through a ``sg13g2_nand2_1``
  that carries 94 fF (0.51 ns), and the difference then ripples through
  about 20 stages. It is the same path in all four instances of the flat run.
  The sample budget does not limit this layout: the sample outputs keep
  1.038 ns at the partition's sign-off and 1.396 ns against version 2 flat.
* Partition hold, +0.062 ns: ``mw_data_q[0]`` to the matrix copy's
  ``A_DIN[0]``, the SRAM's data hold at the fast corner.
* Top setup, +0.375 ns: ``u_bank0.u_macro/B_DOUT[5]`` to
  ``u_broadcast.bank_q[0][5]``, the stream bank's read access at the slow
  corner.
* Top hold, +0.087 ns (shift, fast): ``scan_in[4]`` to
  ``u_apb.apb_prdata[3]/SCD``, the tester's input with no minimum delay.

If margin were needed, the first change would be in the partition: give the
operand select its own copy for each half of the operand multiplexer (or
upsize the ``nand2_1`` by ECO). From the path's own delays we estimate about
0.4 ns gained on the worst partition path, at no cost to the budgets.

Pictures
--------

.. image:: img/chain-final-3.png
   :width: 480

.. image:: img/chain-final-3-congestion.png
   :width: 480

The partition: the two matrix copies at the top, the feedthrough band at mid
height and the two working banks below, with the global router's usage
against capacity (blue low, red full; the SRAMs read full since they block
Metal1 to Metal4).

.. image:: img/top-final-6.png
   :width: 800

.. image:: img/top-final-6-congestion.png
   :width: 800

The top: the stream-bank strip on the north, the four partitions with their
channels, the 40 um band under them and the sample ports on the south edge.
In the congestion map the partitions are grey, since they block every routing
layer, and the row just above them, where the broadcast and matrix-write nets
turn down into the partition pins, is the most crowded part of the top.

Not run or still open
---------------------

The view comparison (``make abstract-compare``) leaves two rows over 20 ps,
listed in ``signoff/pending``: ``rst_n`` in shift mode (+1.207 ns, the recovery
arc holds the partition's clock insertion, which the shift-mode max delay
ignores) and ``smp_*`` hold at the fast corner (+0.027 ns, 0.023 ns of it
from the top's output delay reference). Neither is a timing miss: the flat run
meets both with 12.8 ns and 0.279 ns.
