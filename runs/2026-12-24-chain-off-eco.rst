Release 1.2.1: transmit chain disable in metal only
===================================================

Release 1.2.1 adds CHAIN_OFF (CTRL bits 11:8) and the new ID 0x534D0002
(:doc:`../doc/interface`, "Registers") to the routed top of release 1.2, with
spare cells and new wires only. The partition is that of 1.2, hash for hash.

The change
----------

The RTL change is small and lies at the top alone, since a chain that reads
no readout command sends nothing and the partition's outputs are zero while
``smp_valid`` is low:

* ``smap_regs``: four more CTRL bits, loaded on CTRL's own write enable, in
  bits 11:8 of CTRL's read-back, and the new ID;
* ``smap_sequencer``: their copy in the packet's parameters at the start
  word;
* ``smap_branch``: the readout start of chain n held low while the packet's
  bit n is set. The command fields keep loading as before, so the partition
  sees the same commands but the readout start.

The patch is ``eco/chain_off.patch``, applied by ``make eco-src`` to a copy
of RTL, bench and design file; the checkout's own RTL stays that of 1.2, so
``make`` builds the base as 1.2 did. ``make eco-synth`` synthesizes the copy
(1,883 registers against 1,875). ``flow/smap/eco_chain_off.tcl`` then makes
the change on the base's routed database, reading the nets that it joins
from ``scripts/eco_nets.py``, which finds them in the base netlist by their
function, because synthesis names nets afresh:

* eight spare registers: CTRL bits 11:8 on a free ``clk`` leaf near the
  register file, and their copies on leaves of the packet parameters' gated
  clock, each leaf chosen among those with room under the fanout limit of 8
  and with the same number of inversions from the root;
* four spare multiplexers on CTRL's write enable, one AOI and one inverter
  per read-back bit, and five gates for the ID's select and its two bits;
* an inverter and a NOR at each branch register, and up to four spare
  strong buffers on the run of each copy from the sequencer to its branch
  (about 500 um apart);
* four spare buffers where the new loads took a net over the fanout limit
  (CTRL's write enable, two reset nets, one register output);
* each new register put into the scan chain behind a chained register on
  its leaf; chains 0 and 1 of the top grow to 2,169 and 2,172 registers.

Nothing is added, removed, sized or moved. The touched nets lose their wires
and are routed again, incrementally; the router also moves some neighbours.

Results
-------

``scripts/eco_report.py`` (``make eco-report``) compares the base and final
DEF: 46 spares used, 46 new nets, 119 nets routed again. Wire of the nets
routed again, in um:

========== ======= ========
layer      base    change
========== ======= ========
Metal2     902.1   1,488.7
Metal3     1,425.8 4,965.4
Metal4     870.4   4,698.4
Metal5     3,945.5 10,853.0
TopMetal1  0.0     108.5
========== ======= ========

The whole sign-off run of the changed top (top-final-14, recorded) ends::

    PASS  frozen       8 of 8 items passed, 99 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  gatesim      24 of 24 items passed, 135 s
    PASS  bench        16 of 16 items passed, 69 s
    SIGNOFF PASS smap: 31 passed; not applicable: rebuilt, faults, record
    figures: ... logic_cells=7767 power_mw=104.79 setup_slack_ns=0.07248 hold_slack_ns=0.07574

``frozen`` compares the final DEF with the base of release 1.2 (the same
DEF hash as release-1.2's clean run): 0 changes of placement, base layers,
ports, pins, pin order and outline; the clock tree differs only by the eight
listed spare registers; 0 cells added, removed, resized or moved, and 119
nets rerouted. ``equiv`` proves the final netlist equal to the changed RTL's
netlist, ``rtl`` compares it with the changed RTL, and ``gatesim`` runs the
bench, ``+test=chain_off`` included, on both netlists.

The new paths (``eco_paths_func.rpt``, on the sign-off parasitics) keep at
least 2.66 ns of setup (the read-back into the APB crossing, against its
maximum delay) and 3.59 ns on ``clk`` (the copy into ``u_branch3``, 2.3 mm
away through four repeaters); hold at the fast corner is +0.26 ns or more.

Flat timing (flat-11) meets setup and hold in both modes at both corners:
func setup +0.073 ns, hold +0.048 ns; shift setup +2.660 ns, hold +0.048
ns. Every port group meets version 2 at all four instances, the least being
``ft_in`` +0.007 ns (``margin_report.rst``). The project's own checks pass:
scan shift through all chains of the changed netlist, the four-state reset
check on the changed RTL and netlist, the targets (12 of 12 bench runs with
the enabled chains on the same cycle), and the one-database check.

Release bars and hand-off: see ``runs/release-1.2.1/README.rst``.

The kit's extra DRC rules
-------------------------

``make drc-extra`` on top-final-14 (``release-1.2.1/drc_extra_1.txt``, 126
min) was started while the partition's own sign-off of this release was
still running, so sign-off found no passed report for the partition and
checked it inside instead of as a black box. The ``drc`` item failed on
6,144 ``metal1_pin_Offgrid`` markers (pin shapes off the 5 nm grid), every
one in the kit's 256x48 SRAM cells inside the four partitions, 1,536 in
each; there are none in the top's own layout, in the changed nets or in the
partition's own cells. These are the markers that the first whole run of
the top (top-final-1) showed before the partition was read as a black box.
The second run, with the partition's passed report in place and the
partition read as a black box (``release-1.2.1/drc_extra.txt``, 82 min,
on a rebuild of the same layouts with the same DEF hashes), passed with no
marker at all.

Trials that failed
------------------

============================== ==================================================
trial                          what followed
============================== ==================================================
every new register on its      four pins over the fanout limit of 8 (a leaf with
reference register's leaf      12 sinks, a reset net with 12): leaves are now
                               chosen with room, and loaded nets get a spare
                               buffer
leaves chosen by depth alone   a CTRL register landed on the leaf of a clock
                               gate (``leg_csd``'s), which equivalence would
                               have failed: the search now passes only
                               buffers and inverters and keeps the inversion
============================== ==================================================

The partition's spares
----------------------

``flow/smap_chain/eco_trial.tcl`` (``make chain-trial``, not released) puts
one spare ``buf_4`` behind the driver of the longest routed net whose driver
is a single-size cell with a spare buffer within 150 um (``net6314``, 847
um; ``spare_15_buf_4_0``, 148 um from the driver). Three nets were routed
again. ``signoff/smap_chain_trial.toml`` judged it (``make
chain-trial-signoff``, the frozen check and the layout and timing groups):
frozen 7 of 7 with 0 changes of placement, base layers, pins, pin order,
outline and clock tree, 10 nets rerouted; placement, grid, antenna,
routing, power and IR drop pass; setup +0.453 ns and hold +0.106 ns, against
+0.446 and +0.106 ns on the base.

Not checked, and weaknesses
---------------------------

* No mutant of the sign-off draw fell in the new logic. Two review draws
  (``--only mutants --seed 2`` and ``--seed 3``) each drew one there, the
  CTRL write decode stuck at 0 and the branch's ``!chain_off`` stuck at 0,
  and the bench caught both. The bench's own fault runs (CHAIN_OFF taken at
  once instead of at the start word, one chain never disabled, CHAIN_OFF not
  reset) each failed ``+test=chain_off`` alone.
* The review draw of seed 3 caught 24 of 30 over all modules, under the bar
  of 26 that the sign-off draw meets. Its six survivors lie in logic that
  1.1 already had: a constant bit of the HT shift select, the first stage of
  the APB reset synchronizer stuck at 1, a mapper stream register bit, a
  clock gate's clock inverted in the partition, the APB acknowledge in the
  start condition, and the test-mode reset pin of chain 0's reset branch.
  They are weaknesses of the bench, not answered in this release.
* The bench turns chains off at 40 MHz only, never sees NOMAT_CNT or
  SHORT_CNT count during such a packet, and does not write CTRL in the cycle
  of a start word (``tests/cases/README.rst``).
* The packet's own copy of CHAIN_OFF has a reset that no port can show,
  since the next start word copies CTRL again.
* ``scripts/eco_nets.py`` matches nets by random simulation of 8,192
  states; equivalence, not the script, proves the connections. It stops when
  a function has no net (seen on the first base, whose decode of the address
  came in another polarity).
* ``scripts/eco_report.py`` fails when the cells of the two DEFs differ or
  one has moved: seen on a copy of the final DEF with one spare moved, and on
  the partition's DEF against the top's.
