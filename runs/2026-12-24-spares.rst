Release 1.2: spare cells at both levels
=======================================

Release 1.2 keeps the function of 1.1 and adds spare cell clusters to the
base layers of both levels (:doc:`../doc/plan`, "Spare cells"): 19 clusters,
437 cells, in the partition and 20 clusters, 460 cells, at the top. The RTL
and the bench are those of 1.1.

The spares alone changed little. What took the runs below was a fault of the
partition's routed repair that the new layout brought out: the repair had
never timed the extracted wires, and the kit's via resistance was a tenth of
its value in every extraction of the flow.

Runs
----

================== ================================================ ==================================
run                result                                           cause and what followed
================== ================================================ ==================================
chain-final-16     sign-off stopped in every netlist check          a spare's tie cell and the net it
trial 1                                                             drives had one name; the nets are
                                                                    now ``spare_NN_low_M``
chain-final-16     setup -0.549 ns at sign-off, the flow's own      an ``a22oi_1`` in the feedthrough
trial 2            last report +0.08 ns                             band drives a 778 um net round
                                                                    matrix macro ``u_copy1`` (global
                                                                    routing saw 170 um over it): 107
                                                                    fF, a 1.39 ns edge, and 0.96 ns in
                                                                    the next gate
chain-final-16     sign-off timing group: -0.066 ns on the same     the repair now times the extracted
trial 3            path                                             wires (see below), but the wire
                                                                    length it reads is the placement's
chain-final-16     whole sign-off PASS, setup +0.447 ns; flat:      edges held to 1.0 ns; the stage
trial 4            ``ft_out`` -0.440 ns and ``ft_in`` -0.035 ns     repair set apart four feedthrough
                   against version 2                                registers behind ``buf_1`` chains
chain-final-16     SIGNOFF PASS, 29 checks, 22.43 mW, setup         recorded
                   +0.446 ns, hold +0.106 ns
top-final-13       SIGNOFF PASS, 30 checks, 104.75 mW, setup        recorded
                   +0.094 ns, hold +0.076 ns
flat-10            every group of version 2 met; func setup         see below
                   +0.107 ns, hold +0.048 ns
================== ================================================ ==================================

The partition's trials were judged by its whole sign-off or by ``signoff run
--only timing`` into a folder of their own.

Causes and fixes
----------------

The flow's extractor hands its wires to the timer only through SPEF. The
routed repair called ``extract_parasitics`` and went on timing the global
routes, so its figures and its repairs had never seen a detour of the
detailed router. Every extraction now writes SPEF and reads it back, as the
top's reports already did. The platform's RC settings also put 2 ohm on a
via that the technology LEF gives 20 ohm, and ``set_layer_rc`` writes that
into the database; the 778 um net read 457 ohm in the flow and 791 ohm at
sign-off. ``flow/via_resistance.tcl`` sets the LEF's cut resistances back
before each extraction of the routed repair.

Repair reads a net's length from the placement, so ``-max_wire_length 300``
did not see the detour. The routed repair therefore also holds every edge to
1.0 ns (Liberty allows 2.5 ns), which buffered that net, and it prices area
as the stage repair did (``STAGE_REPAIR_SETTINGS``).

With the real wires the stage repair met all but four feedthrough
registers, which it set apart as lying far behind the rest; a second call
did not take them up. Their inputs ran through four ``buf_1`` each. The
buffers on stage paths that stay short of the 0.05 ns margin now go to
``sg13g2_buf_8`` (17 cells), and the flat run meets version 2 on both
feedthrough groups.

================================= ============== ============== ==============
figure                            1.1            trial 4        1.2
================================= ============== ============== ==============
partition setup at sign-off (ns)  +0.363         +0.447         +0.446
partition hold at sign-off (ns)   +0.061         +0.104         +0.106
partition power (mW)              22.52          22.40          22.43
partition cell area (um2)         254,615        264,260        264,659
``ft_in`` against version 2 (ns)  +0.079         -0.035         +0.005
``ft_out`` against version 2 (ns) +0.019         -0.440         +0.153
flat func setup, hold (ns)        +0.206, +0.061 +0.427, +0.082 +0.107, +0.048
================================= ============== ============== ==============

Of the cell area added since 1.1, the partition's spares are about 6,300
um2; the rest is the routed repair's hold and slew buffers on the extracted
wires.

Sign-off, release 1.2
---------------------

From the recorded runs (``build/signoff/NAME/report.json``)::

    SIGNOFF PASS smap_chain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... logic_cells=12562 cell_area_um2=2.6466e+05 power_mw=22.432 setup_slack_ns=0.44623 hold_slack_ns=0.10555 ir_drop_pct=0.173
    SIGNOFF PASS smap: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... logic_cells=7750 cell_area_um2=2.2948e+05 power_mw=104.75 setup_slack_ns=0.094225 hold_slack_ns=0.075783 ir_drop_pct=0.208

Both were run with ``--record``, which leaves the record check out of that
run. Flat timing, flat-10 (``build/flat/flat_timing.rpt``)::

    mode   corner           RC    setup    hold
    func   slow_1p08V_125C  max   0.107   0.261
    func   fast_1p32V_m40C  min   2.183   0.048
    shift  slow_1p08V_125C  max   3.777   0.261
    shift  fast_1p32V_m40C  min   5.931   0.048

Worst instance per port group against version 2 (``make margin-report``),
setup at the slow corner and hold at the fast one:

============ ========================= ======= =========================== =======
group        worst pin, setup          setup   worst pin, hold             hold
============ ========================= ======= =========================== =======
``bc_*``     u_chain3/bc_xf_half[0]    +0.845  u_chain3/bc_point[6]        +0.041
``mw_*``     u_chain2/mw_data[42]      +0.214  u_chain3/mw_addr[1]         +0.043
``cfg_*``    u_chain1/cfg_lcs[2]       +0.606  u_chain2/cfg_lcs[2]         +0.197
``rst_n``    u_chain1/rst_n            +0.320  u_chain0/rst_n              +0.273
``smp_*``    u_chain1/smp_data[4]      +0.728  u_chain3/smp_data[17]       +0.375
``ft_in``    u_chain2/ft_in[91]        +0.005  u_chain3/ft_in[29]          +0.158
``ft_out``   u_chain1/ft_out[92]       +0.153  u_chain3/ft_out[3]          +0.092
``scan_in``  u_chain3/scan_in[0]       +0.471  u_chain3/scan_in[3]         +0.268
``scan_out`` u_chain3/scan_out[1]      +0.272  u_chain3/scan_out[3]        +0.157
============ ========================= ======= =========================== =======

The project's own checks (scan shift at both levels, the four-state reset
check on RTL and netlist, the target checks and check-database) pass. The
partition registers lie within 0.250 ns of the top's mean clock arrival
(target 0.3 ns, 0.174 ns in 1.1).

Checks of the spares
--------------------

The placed-partition check gained an item that counts the clusters and fails
if a spare is wired into the design; ``tests/cases/floorplan_spare_wired.sed``
moves two spares onto a design net and CI sees that item fail alone. The
scan trace lists unused spare registers apart and fails on a used one off
the chains (``tests/cases/scan_spare_wired.sed``, in ``make chain-scan``).
The constraint check of the placed partition takes unused spare registers'
tied clock pins out of the unclocked list; with one spare register's output
wired to a new net in a copy of the placed database it failed, listing 37
unused spare registers and that one. That run was made by hand and is not in
CI.

Not checked
-----------

* The kit's extra DRC rules were not run on release 1.2 at either level.
* ``make abstract-compare`` on these layouts: ``rst_n`` in shift mode reads
  0.868 ns more slack on the views than flat (flat 13.3 ns), and ``smp_*``
  and the last instance's ``scan_out`` in shift read +0.092 and +0.091 ns,
  0.107 and 0.111 ns of it outside the partition, where the top's port
  delays count from another mean clock arrival on the views than flat. Both
  stand in ``signoff/pending``.
* The least margins are thinner than in 1.1: ``ft_in`` +0.005 ns against
  version 2, and flat hold +0.048 ns.

.. image:: img/chain-final-16.png
   :width: 300

.. image:: img/top-final-13.png
   :width: 600
