Release 1.1: clock gates and memory enables
===========================================

Release 1.0 drew 28.69 mW in each partition and 137.32 mW at the top on the
workload run at the typical corner (chain-final-3, top-final-6). Release 1.1
had to come in at 22.9 and 109.8 mW at most, with every other target of 1.0
kept. The estimate from the 1.0 netlists (``make power-estimate``,
:doc:`../doc/power`) put nearly all register power on clocking of registers
that held their value, and half the reads of the active matrix copy on a
word read the cycle before. Clock gating and the skipped reads together
came to 20.6 and 97.1 mW by that estimate, 22.2 and 105.5 mW without the
leaf clock buffers that gates would stop.

The RTL now has 37 gates in the partition and 40 at the top, all of the
kit's latch gate with its test enable on ``scan_en``, and skips the repeated
matrix reads and the stream-bank reads of underruns and repeats
(:doc:`../doc/plan`, "Clock gating"). Bench, coverage and mutants passed at
both levels before any layout; an independent reading of the change found
no fault that it could show.

Runs
----

============== ============================================== =================================
run            result                                         cause and what followed
============== ============================================== =================================
trial          gates up to 197 um from their registers,       the placer leaves a gate beside its
               register skew 0.099 ns (0.076 in 1.0)          enable logic; gates now move to
                                                              their registers after global
                                                              placement (skew 0.070 ns)
chain-final-4  setup -0.326 ns on three transform paths;      a 360 um detour round a working
               die 1,067,651 um2                              bank that global routing had not
                                                              foreseen; the outline came from the
                                                              smaller netlist. Routed repair on
                                                              extracted wires, outline fixed at
                                                              1.0's
chain-final-5  setup +0.216 ns; 3 pins 27 ps over their       a single-size readout gate drove a
               slew limit                                     530 um net across the matrix rows
chain-final-6  slew 0.43 ns over on the same net              repair of slew after routing does
                                                              not cut a routed net; no wire over
                                                              300 um from one driver after the
                                                              tree
chain-final-7  SIGNOFF PASS, 22.23 mW                         
top-final-7    gate-level runs 11 of 22 (run stopped)         from a random start ``smp_data``
                                                              kept its start value: the gated
                                                              register missed a reset that was
                                                              low from power-up. Gates of reset
                                                              registers now open in reset
chain-final-8  SIGNOFF PASS, 22.07 mW, setup +0.623 ns        recorded
top-final-8    SIGNOFF PASS, 103.3 mW, setup +0.223 ns        recorded
flat-7         setup +0.211, hold +0.010 ns; four port        see below
               groups over budget version 2
chain-final-9  setup -0.074 ns; no buffer at ``scan_in[0]``   stages held to the neighbours'
                                                              budgets; routed repair kept too
                                                              little margin and removed a port
                                                              buffer
chain-final-10 SIGNOFF PASS, 21.80 mW                         margin 0.35 ns, no buffer removal
top-final-9,   global routing failed in the west and east     see below
top-final-10   columns (426%, then 159% of capacity)
============== ============================================== =================================

The whole sign-off runs of chain-final-8 and top-final-8 are recorded in
``runs/signoff.csv``, and the release run rebuilt them from an empty folder.

Power
-----

Sign-off's power check, workload run, typical corner, in mW:

============ ========== ===== ============= ===== ======
level        sequential clock combinational SRAM  total
============ ========== ===== ============= ===== ======
partition    11.07      4.01  5.13          8.48  28.69
  1.1        7.09       2.90  5.05          7.02  22.07
top, own     12.12      4.56  2.25          3.62  22.55
  1.1        5.57       3.27  2.58          3.63  15.04
top in all                                        137.32
  1.1                                             103.30
============ ========== ===== ============= ===== ======

The partition fell by 23.1% and the top by 24.8%. The skipped matrix reads
took 1.46 mW off the partition's SRAMs (the estimate said 1.31). The clock
tree saved less than the estimate's 1.66 mW, because the gated branches
carry their own trees below the gates: the partition's clock wire grew from
37,573 to about 71,000 um.

Port budgets
------------

Flat timing of the recorded layouts met setup and hold in both modes at both
corners, but four port groups missed version 2 at their worst instance:

============ ========================= ======= =================================================
group        worst pin                 margin  cause
============ ========================= ======= =================================================
``mw_*``     u_chain2/mw_data[46]      -0.031  the branch register also drives a 940 um scan hop
                                               (138 fF)
``ft_in``    u_chain3/ft_in[100]       -0.149  the previous instance's stage from ``ft_q`` to
                                               ``ft_out`` takes 1.85 ns
``ft_out``   u_chain2/ft_out[80]       -0.385  the next instance's stage from ``ft_in`` to its
                                               register, its input buffer sized down
``scan_out`` u_chain0/scan_out[0]      -0.377  the next instance's stage from ``scan_in``
============ ========================= ======= =================================================

The partition's sign-off holds only the outside's share of each stage that
runs from one instance into the next, and repair had sized these stages
down. Holding them to the complements of the neighbours' budgets in the
partition's layout constraints met them inside the partition (chain-final-10
passed), and a buffer beside each branch register with a far scan hop took
the load off ``mw_data``. The top then overflowed global routing in its 40 um
feedthrough columns (159% at 37.8, 529 um, vertical, on the ``rxf_*`` nets),
against 122% at the same place in release 1.0. Between 400 and 800 um the
west column held 20 more small buffers than in 1.0, which we take to be hold
delay that the faster stages moved into the top; we did not trace it
further. The layout flow went
back to that of the recorded runs, and the four groups stand in
``signoff/pending`` with these figures.

The kit's extra DRC rules
-------------------------

``make drc-extra`` runs the top against the kit's extra rules as well, which
its sign-off configuration leaves out. On the release 1.0 top it passed in
69 min with two markers, both inside partitions, which the check reads as
black boxes: Metal3 and Metal4 minimum area (M3.d, M4.d) on a via pad just
inside the west edge of ``u_chain0`` and ``u_chain3``. The check keeps only
the partition's shapes near its edge, and the wires that join those pads in
the partition's own GDS lie further in; the partition's own run, with the
extra rules, passes there. On the release 1.1 top (top-final-8) it passed
in 86 min with no marker::

    PASS  drc          3 of 3 items passed, 5160 s
    9 marker files, 20 SRAM cells, 4 partitions, 0 markers

Not done
--------

The fix of the budget misses needs the hold delay of the faster stages kept
inside the partition, or room for it in the columns, and a fourth flat run.

That fix followed in the record "Release 1.1: every port group within budget
version 2" (:doc:`2026-12-23-stage-budgets`), and its layouts replace the
ones above as release 1.1. There the top has four scan buffers in place of
the 104 behind the west-column registers, and it routed as top-final-8 did.
