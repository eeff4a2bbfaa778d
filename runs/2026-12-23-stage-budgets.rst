Release 1.1: every port group within budget version 2
=====================================================

The first layouts of release 1.1 (chain-final-8, top-final-8) signed off at
both levels, but the flat run flat-7 found four partition port groups over
budget version 2 at their worst instance. Three of them are stages that run
from one instance into the next, and the fourth is a load that the top's
scan stitching put on a branch register:

============ ========================= ======= =================================================
group        worst pin                 margin  path in flat-7
============ ========================= ======= =================================================
``scan_out`` u_chain0/scan_out[0]      -0.377  530 um of top wire, then 1,190 um inside
                                               ``u_chain1`` to its first scan register, which
                                               sat at the south edge
``ft_out``   u_chain2/ft_out[80]       -0.385  ``u_chain3``'s ``ft_in`` to ``ft_q``, two
                                               ``buf_1`` and a ``buf_1`` input buffer
``ft_in``    u_chain3/ft_in[100]       -0.149  ``u_chain2``'s ``ft_q`` to ``ft_out``, three
                                               ``buf_1`` (1.70 ns after the clock)
``mw_*``     u_chain2/mw_data[46]      -0.031  the branch register also drives a 940 um scan hop,
                                               138 fF, 0.95 ns clock-to-output
============ ========================= ======= =================================================

The partition's sign-off holds only the outside's share of such a stage (the
``ft_out`` budget leaves 5.75 ns inside), so repair had sized the stages
down to the smallest buffers. The neighbour's budget is what binds them.

Fixes
-----

* Each partition chain now starts at the scan flop nearest its ``scan_in``
  pin (201 to 216 um away), then runs the serpentine as before. The lengths
  stay 429, 430, 429 and 430.
* ``flow/smap_chain/stages.sdc`` states the complements of the neighbours'
  budgets: ``ft_in`` to its register within 1.15 ns, ``ft_q`` to ``ft_out``
  within 1.55 ns, ``scan_in`` to the first scan register within 1.0 ns (the
  top's 530 um wire took 0.3 ns more than a port driver), and that wire,
  0.15 pF, as the load of ``scan_out``. The routed repair reads it last and
  sizes no cell down.
* At the top, a flop that drives a partition pin and hops over 200 um to its
  next scan flop shifts on through a buffer beside it (four flops).

Runs
----

The trial runs were built in a scratch folder and judged with ``--only``
runs of sign-off; the last of them was then rebuilt and recorded.

=============== ================================================ ==================================
run             result                                           cause and what followed
=============== ================================================ ==================================
chain-final-11  stage constraints from placement on, 0.3 ns      the placer and every repair size
                kept: setup -0.174 ns (u_xform.wr_data[22])      all paths to the worst slack, which
                                                                 the stages now set; the transform
                                                                 path ended with ``inv_1`` on 137 fF
chain-final-12  the same from the tree on: setup -0.164 ns       repair after the tree left the
                                                                 mapper at +0.20 ns where 1.1 had
                                                                 +0.82 ns, for the same reason
chain-final-13  stage constraints in the routed repair only,     first the delays lacked their
                ``-few_cells``: nothing changed                  reference pin (the tree's flag was
                                                                 unset there); then that repair
                                                                 made no move at all
chain-final-14  routed repair with no cell sized down: whole     the stages' 472 larger buffers
                run, all but record passed, 23.08 mW (target     toggle with the feedthrough bus;
                22.9), setup +0.455 ns                           0.3 ns kept was more than the
                                                                 flat run showed to be needed
chain-final-15  0.15 ns kept on the feedthrough: setup +0.363    recorded; 259 cells sized up
                ns, 22.52 mW, SIGNOFF PASS, 29 checks
top-final-11    sign-off stopped in 8 checks                     a tap buffer and its net had one
                                                                 name; they are now named apart
top-final-12    SIGNOFF PASS, 30 checks, 104.94 mW               recorded
flat-9          every group of version 2 met; func setup         see below
                +0.206 ns, hold +0.061 ns
=============== ================================================ ==================================

The earlier attempt of this release (chain-final-10 with top-final-9 and
top-final-10) had the stage constraints in the layout from placement on and
a buffer behind every top flop with a partition pin. That rule put one
behind each of the 104 west-column registers, which drive ``u_chain0``'s
``ft_in``, and that top failed global routing in the west column. With the
200 um rule only four flops get a buffer, and top-final-12 routed as
top-final-8 did (first routes 16,085 tracks over, against 17,688, and none
short of tracks after the extra iterations). Since the stage constraints
also moved to the routed repair, which of the two changes cured the column
was not isolated.

Routed repair of the stages
---------------------------

The repair on the extracted routed wires first repairs the functional mode
as in chain-final-8, then reads the stage constraints and repairs setup with
no cell sized down and no buffer removed, then hold::

    read flow/smap_chain/stages.sdc
    worst slack max -0.39
    [INFO RSZ-0094] Found 61 endpoints with setup violations.
        final |  0 |  259 |  8 | ... |  +0.5% |  0.035 |  0.0 |  0 | rd_start_q$_DFF_PN0_/SCD
    [INFO RSZ-0051] Resized 259 instances: 259 up, 0 up match, 0 down, 0 VT

Before and after
----------------

Worst instance of each group that missed, against version 2 (ns):

============ ====== ====== ============================================
group        flat-7 flat-9 worst pin in flat-9
============ ====== ====== ============================================
``mw_*``     -0.031 +0.398 u_chain1/mw_data[0]
``ft_in``    -0.149 +0.079 u_chain3/ft_in[95]
``ft_out``   -0.385 +0.019 u_chain3/ft_out[78]
``scan_out`` -0.377 +0.295 u_chain2/scan_out[1] (func; +0.143 in shift)
============ ====== ====== ============================================

=================================== ============= ==============
figure                              chain-final-8 chain-final-15
=================================== ============= ==============
setup slack, sign-off (ns)          +0.623        +0.363
hold slack, sign-off (ns)           +0.067        +0.061
workload power (mW)                 22.07         22.52
combinational power (mW)            5.05          5.43
feedthrough unit (mW)               1.95          2.28
cell area (um2)                     250,507       254,615
=================================== ============= ==============

The feedthrough's larger buffers cost 0.45 mW in the partition, most of it
in the wire-length buffers and input buffers of the ``ft_*`` stages (0.34
mW), which switch with the bus every cycle of the workload.

Not checked
-----------

The scratch runs chain-final-11 to chain-final-14 were judged by ``--only``
runs and, for chain-final-14, one whole run; no top was built on them.
