Power
=====

Release 1.0 draws 28.69 mW in each ``smap_chain`` partition and 137.32 mW in
``smap`` with its four partitions, on the workload run (``+test=workload`` at
7.27 ns) at the typical corner with sign-off parasitics. The figures below
come from the power check of the release 1.0 sign-off of each level (runs
chain-final-3 and top-final-6). Each level's output holds ``report.json``,
``power/instances.tsv`` with the power of every instance, ``activity.tcl``
with the activity that power was computed with, and the final netlist.
``scripts/power_estimate.py`` reads these and adds up its tables to the
figures of ``report.json`` within 1%, or stops. The partition's run measures
``u_chain0`` of the top's bench. The power check leaves glitch power out,
because its activity comes from a run without cell delays.

Release 1.1 must draw at most 22.9 mW in a partition and at most 109.8 mW
at the top, where the top counts each of its four partitions at the
partition's figure.

Power at release 1.0
--------------------

By part
~~~~~~~

All figures in mW, from ``report.json`` and ``power/instances.tsv``. The
top's own part is the top less its four partitions.

======================= ========== ============ =============== ======= =======
level                   sequential clock tree   combinational   SRAM    total
======================= ========== ============ =============== ======= =======
``smap_chain``          11.07      4.01         5.13            8.48    28.69
``smap``, own part      12.12      4.56         2.25            3.62    22.55
``smap``, 4 partitions                                                  114.77
``smap``                                                                137.32
======================= ========== ============ =============== ======= =======

By unit
~~~~~~~

The script gives each register to its unit by name. Logic goes to the units
whose registers or macros it feeds, in equal shares where it feeds several.
A leaf clock buffer is shared among the registers it drives. The buffers
above the leaves form a row of their own. The figures in mW come from
``power/instances.tsv`` and the final netlist of each level.

The units of the partition come first, then those of the top.

=========================== ========= ============ ====== ====== =====
unit                        registers clock leaves logic  SRAM   total
=========================== ========= ============ ====== ====== =====
transform                   5.22      1.39         3.10          9.72
working banks               0.71      0.26         0.25   5.64   6.85
mapper                      2.38      0.54         1.15          4.07
matrix store                0.60      0.20         0.02   2.85   3.66
feedthrough                 0.99      0.17         0.50          1.66
input registers             0.77      0.20         0.03          1.00
readout                     0.39      0.10         0.08          0.57
clock tree above the leaves                                      1.15
=========================== ========= ============ ====== ====== =====

The working banks are the two dual-port macros with their port output
registers ``port_a_q`` and ``port_b_q``. The input registers are the
partition's registers of the broadcast, command and matrix-write ports.

At the top, the own part is split by unit and the four partitions form one row.

=========================== ========= ============ ===== =================== ======
unit                        registers clock leaves logic SRAM and partitions total
=========================== ========= ============ ===== =================== ======
branch registers            3.06      0.81         0.41                      4.28
broadcast and rotator       2.66      0.70         0.79                      4.16
stream banks                          0.02         0.19  3.62                3.84
feedthrough                 2.45      0.48         0.61                      3.54
registers                   1.20      0.31         0.01                      1.52
sequencer                   1.09      0.32         0.02                      1.42
point port                  1.04      0.32         0.05                      1.40
matrix port                 0.57      0.15         0.01                      0.74
resets                      0.05      0.01                                   0.06
other logic                                        0.12                      0.12
clock tree above the leaves                                                  1.36
partitions                            0.08         0.05  114.77              114.91
=========================== ========= ============ ===== =================== ======

The registers row holds the register file and both sides of the APB
crossing. The partitions row holds the four partitions at 28.69 mW each,
with the leaf buffers and logic in front of their pins.

The estimate
------------

Every figure in this section that gives a saving rests on the model below
and is an estimate. Shares of cycles and counts are measured.

How it was made
~~~~~~~~~~~~~~~

Registers are grouped by their RTL name, with the bits merged. A group whose
flip-flops carry a load enable (``$_DFFE_`` and the like) has its enable
traced in the netlist from D back to the gate that feeds the flip-flop's own
output back. Where that gate holds the register for one value of a single
net, the net's duty in ``activity.tcl`` gives the share of cycles with the
enable low. For groups with no enable today, and for enabled groups whose
hold condition spans several nets, the share comes from a probe run.

The probe run compiles the locked bench with the release 1.0 RTL and
``scripts/power_probe.sv``, a wrapper that instantiates the bench unchanged
and counts, on each edge of ``clk``, the enables that the RTL could give
each group, the register toggles that fall in cycles with that enable low,
and the enable, reads, writes and repeated reads of every SRAM port. It
ran the workload through the simulator with the RTL of commit ``e265bbd``,
and the bench reported BENCH PASS. Its counts agree with the sign-off
activity. The run takes 14,904 cycles, as long as the power check's
workload window of 108,352 ns. Each macro enable's share of high
cycles matches its duty in ``activity.tcl``, and the toggles counted on
``u_mapper.x_i`` (35,954) are those of the activity file. Where a traced
enable and a probe count cover the same group they agree. The accumulators'
enable ``u_mapper.valid_d4`` is low 44.2% of the time in ``activity.tcl``
and in 6,582 of 14,904 cycles (44.2%) in the probe.

A gated register saves, in the cycles with its enable low, the clock energy
it spends when its data does not move. That energy is measured on the
registers whose data pins never move in the run, at 42.98 fJ a cycle for
``sg13g2_sdfrbpq_1`` (5.91 uW at 137.5 MHz). Where the probe saw toggles in
cycles with the candidate enable low, that share of the rest of the
register's power is saved too. The leaf clock buffers are charged to their
registers in proportion, and the part of a gated register's share is saved
in the same cycles. Each enable takes a gate for every 32 registers, charged
as if it clocked in every cycle. The hold multiplexers that gating makes
redundant are left in the figures.

Gate against register
~~~~~~~~~~~~~~~~~~~~~

Energies from the kit's typical Liberty (``sg13g2_stdcell_typ_1p20V_25C``)
at a clock slew of 0.0966 ns, with the scan enable low. The power check
charges an output's clock-related energy at each clock edge, so a register
whose data never moves draws its clock pin's energy and that of its output.

========================================== ============ ========================
item                                       fJ a cycle   uW at 137.5 MHz
========================================== ============ ========================
``sg13g2_sdfrbpq_1`` clock pin             20.67        2.84
``sg13g2_sdfrbpq_1`` output, clock-related 21.06        2.90
``sg13g2_sdfrbpq_1`` idle, measured        42.98        5.91
``sg13g2_slgcp_1`` clock pin               14.55        2.00
``sg13g2_slgcp_1`` gated clock, 94 fF      14.72        2.03
``sg13g2_slgcp_1`` when clocking           29.27        4.03
========================================== ============ ========================

The two Liberty lines of the register add up to 41.73 fJ, within 3% of the
measured idle energy. A clocking gate costs about two thirds of one idle
register, so a gate pays for itself once it stops two registers. The 94 fF
are the clock pins of 32 registers.

Registers worth gating, partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups with an estimated saving of at least 0.01 mW, gathered into rows by
function, from ``power/instances.tsv``, ``activity.tcl`` and the netlist
of the partition and from the probe's counts. The share low is weighted by each group's clock power. The source
is the netlist trace or the probe. The saving includes the leaf buffers and
is net of the gates.

========================= =============================================== ==== ===== ============================ ======= ========= ===== ================
row                       registers                                       bits mW    enable                       source  share low gates saving, estimate
========================= =============================================== ==== ===== ============================ ======= ========= ===== ================
transform buffer words    ``u_xform.buffer_words``                        512  2.668 a write to the word          probe   88.2%     16    2.928
matrix write inputs       ``mw_data_q``, ``mw_addr_q``                    56   0.349 ``mw_valid``                 probe   98.5%     3     0.423
bank port B registers     ``port_b_q``                                    60   0.324 port B read, a cycle earlier probe   87.8%     2     0.380
matrix copy 0 register    ``u_matrix.copy0_q``                            48   0.288 copy 0 read, a cycle earlier probe   100.0%    2     0.373
bank port A registers     ``port_a_q``                                    64   0.387 port A read, a cycle earlier probe   72.7%     2     0.338
mapper products           ``u_mapper.prod_*``                             96   0.730 ``valid_d3``                 probe   44.2%     4     0.305
butterfly products        ``u_butterfly.prod_*``                          120  0.905 ``tag1_valid``               probe   33.9%     4     0.294
mapper write data         ``u_mapper.wr_data``, ``bin_d6``                39   0.270 ``close_d5``                 probe   83.2%     2     0.265
mapper point pipeline     ``u_mapper.point_d*``, ``bin_d1`` to ``bin_d5`` 83   0.527 the valid pipeline           probe   44.2%     7     0.231
mapper accumulators       ``u_mapper.acc_i``, ``acc_q``                   54   0.379 ``valid_d4``                 netlist 44.2%     2     0.173
matrix copy 1 register    ``u_matrix.copy1_q``                            48   0.295 copy 1 read, a cycle earlier probe   48.0%     2     0.166
mapper operands           ``u_mapper.x_*``, ``w_*``                       48   0.368 ``valid_d2``                 probe   44.2%     4     0.145
butterfly operands        ``diff_i``, ``diff_q``, ``twiddle_*``           60   0.460 ``op_valid``                 probe   33.9%     4     0.137
transform write data      ``u_xform.wr_data``, ``wr_addr``                40   0.284 ``ww_on``                    probe   43.3%     2     0.125
readout command registers ``rd_count_q``, ``rd_offset_q``, ``lcs_q``      19   0.106 ``bc_rd_start``              netlist 99.8%     3     0.122
point input registers     ``point_q``, ``bin_q``                          31   0.205 ``bc_valid``                 probe   44.2%     2     0.091
sample register           ``u_readout.smp_data``                          24   0.186 ``fire_d2`` or ``smp_valid`` probe   51.0%     1     0.089
butterfly difference word ``u_butterfly.diff_word``                       32   0.287 ``tag2_valid``               probe   33.9%     1     0.078
other partition groups    7 walker and counter groups                     38   0.252 their own enables            both    61.2%     7     0.145
total                                                                     1472 9.271                                                70    6.807
========================= =============================================== ==== ===== ============================ ======= ========= ===== ================

The feedthrough register ``ft_q`` (0.99 mW) loads new data in every cycle
and has no enable to gate with.

Registers worth gating, top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same sources and columns, for the top's own registers.

============================= ============================================= ==== ===== ============================ ======= ========= ===== ================
row                           registers                                     bits mW    enable                       source  share low gates saving, estimate
============================= ============================================= ==== ===== ============================ ======= ========= ===== ================
branch matrix words           ``u_branch*.mw_data``, ``mw_addr``            224  1.366 the chain's ``mw_valid``     probe   98.5%     12    1.662
point port windows and writes ``u_point_port`` timers and write data        183  0.989 their own enables            both    86.7%     12    1.054
sequencer timers and commands ``u_sequencer`` times, slot and commands      94   0.503 tick, plan and start         both    99.8%     9     0.621
stream bank registers         ``u_broadcast.bank_q``                        96   0.538 bank read, a cycle earlier   probe   90.3%     4     0.598
event counters                ``u_regs.count``                              80   0.473 count or clear               probe   100.0%    5     0.579
rotator stages                ``u_rotator`` operands, products and outputs  174  1.249 the broadcast valid pipeline probe   44.2%     10    0.549
matrix port words             ``u_matrix_port`` data, address and counts    76   0.467 a word taken                 both    93.8%     4     0.518
branch command fields         ``u_branch*.bc_rd_*``, ``cfg_lcs`` and others 78   0.432 the command strobes          probe   99.8%     13    0.496
configuration registers       ``u_regs.ht_csd``, ``leg_csd`` and others     59   0.349 a register write             netlist 100.0%    4     0.429
packet parameters             ``u_sequencer.pkt_*``                         56   0.328 the start word               netlist 100.0%    5     0.395
branch point registers        ``u_branch*.bc_point``, ``bc_bin``            124  0.827 ``bc_valid``                 probe   44.2%     8     0.364
register read data            ``u_regs.acc_rdata``                          32   0.189 ``acc_valid``                probe   99.9%     1     0.235
broadcast stages              ``u_broadcast.s1_*``, ``s2_*``, ``side_*``    87   0.494 the broadcast valid pipeline probe   44.1%     11    0.228
APB registers                 ``u_apb.acc_*``                               40   0.086 an access start              netlist 99.7%     2     0.099
total                                                                       1403 8.289                                                101   7.825
============================= ============================================= ==== ===== ============================ ======= ========= ===== ================

The feedthrough registers ``rxf_west`` and ``rxf_out`` (2.45 mW) load new
data in every cycle. Several candidate enables leave a register holding an
old value where release 1.0 loads a value that nothing reads. In the branch
matrix words three quarters of the toggles fall in such cycles, because the
matrix words reach all four branches and each branch's ``mw_valid`` is high
for its own chain alone. Equivalence against release 1.0 will show these
registers as changed.

Clock tree
~~~~~~~~~~

=============================== ========== =============
item (mW)                       partition  top, own part
=============================== ========== =============
clock tree                      4.01       4.56
leaf buffers                    2.86 (241) 3.20 (278)
buffers above the leaves        1.15       1.36
leaf buffers at gated registers 2.46       2.25
stopped by the gates, estimate  1.66       1.82
=============================== ========== =============

The leaf figures count each leaf buffer's power, with the switching of the
net it drives, in proportion to its registers. The tree of release 1.1 will
be built behind the gates, so the stopped part is the least certain term of
the estimate. It is included in the savings above, and the last table gives
the figures without it.

SRAM ports
~~~~~~~~~~

The counts come from the probe, the read energies from the macros' Liberty
views that the power check read (``power/macro*.lib``), and the macro power
from ``power/instances.tsv``. A useless access is a read that repeats the last read's address of its port
with no write to the macro in between, or a point read that the broadcast
drops. The matrix copy that the mapper reads holds the coefficients of two
streams of one tone in one word, and the broadcast sends the streams of a
tone one after another, so every second coefficient read repeats the one
before. A useless read saves the read energy of the macro's Liberty less
that of a disabled cycle, scaled by the macro's power in the table against
the model of its ports. Dropping these reads relies on the macro holding
its output while disabled, as the bench's macro model does. The kit's macro
must be checked for it.

========================= ==== =========== ===== ====== ======= ============= =====================
port                      side enable high reads writes useless useless share saving, estimate (mW)
========================= ==== =========== ===== ====== ======= ============= =====================
working bank 0            A    35.7%       4,070 1,254  0       0.0%          0
working bank 0            B    40.6%       1,824 4,224  0       0.0%          0
working bank 1            A    35.7%       4,070 1,254  0       0.0%          0
working bank 1            B    40.6%       1,824 4,224  0       0.0%          0
matrix copy 0             A    0.0%        0     0      0       0.0%          0
matrix copy 1             A    53.5%       7,752 228    3,876   26.0%         1.305
stream bank 0             A    10.2%       0     1,524  0       0.0%          0
stream bank 0             B    11.3%       1,680 0      0       0.0%          0
stream banks 1 to 3, each A    9.2%        0     1,368  0       0.0%          0
stream banks 1 to 3, each B    9.2%        1,368 0      0       0.0%          0
========================= ==== =========== ===== ====== ======= ============= =====================

The useless share counts all cycles of the run. In the workload, matrix
copy 1 is the active copy after the run's one swap, so copy 0 stays idle.
The read energy is 37.82 pJ for the single-port macro and 26.01 pJ for the
dual-port one. The ports' Liberty energies with the probe's counts give
9.21 mW for the partition's macros against 8.48 mW in the table, and
3.53 mW against 3.62 mW for the stream banks.

Operand isolation
~~~~~~~~~~~~~~~~~

Logic counts as behind registers that would hold when every register it is
fed from has one and the same candidate enable. Such logic toggles only
when those registers change, and gating them stops the changes that fall in
cycles with the enable low.

====================== =========================================== ===== ===== ============== ================
row                    registers                                   cells mW    wasted toggles saving, estimate
====================== =========================================== ===== ===== ============== ================
butterfly multipliers  ``diff_i``, ``diff_q``, ``twiddle_*``       3,885 1.230 0.5%           0.006
mapper multipliers     ``u_mapper.x_*``, ``w_*``                   2,331 0.873 0.3%           0.002
rotator multipliers    ``u_rotator.point_*``, ``cos_q``, ``sin_q`` 2,600 0.512 0.3%           0.002
butterfly rounding     ``u_butterfly.prod_*``                      360   0.117 0.3%           0.000
mapper write data path ``u_mapper.wr_data``                        65    0.110 76.3%          0.084
other logic, partition 8 more register sets                        704   0.330                0.017
other logic, top       9 more register sets                        741   0.447                0.002
====================== =========================================== ===== ===== ============== ================

The operands of the three multipliers already change only with valid
points, so fewer than 1% of their toggles fall in cycles that a gate would
stop. Isolation saves 0.110 mW in a partition and 0.003 mW at the top.

Measures and targets
~~~~~~~~~~~~~~~~~~~~

Estimated savings in mW. At the top, each partition counts at its estimate
with the same measures.

================= ========= ========
measure           partition top, own
================= ========= ========
clock gating      6.807     7.825
SRAM enables      1.305     0
operand isolation 0.110     0.003
================= ========= ========

Estimated power in mW for each combination. The columns without the leaf
buffers leave out the clock tree that the gates would stop.

======================= ========= ======================== ======= ================== ====================== =================
measures                partition partition without leaves top     top without leaves partition at most 22.9 top at most 109.8
======================= ========= ======================== ======= ================== ====================== =================
none                    28.693    28.693                   137.324 137.324            no                     no
gating                  21.886    23.551                   102.269 110.752            only with leaves       only with leaves
SRAM enables            27.389    27.389                   132.106 132.106            no                     no
isolation               28.583    28.583                   136.881 136.881            no                     no
gating and SRAM enables 20.581    22.246                   97.051  105.534            yes                    yes
gating and isolation    21.776    23.441                   101.826 110.309            only with leaves       only with leaves
all three               20.471    22.136                   96.608  105.091            yes                    yes
======================= ========= ======================== ======= ================== ====================== =================

Clock gating alone reaches both targets only if the leaf buffers behind the
gates stop as estimated. Clock gating with the SRAM enables of the matrix
store reaches both, 22.25 mW at the partition and 105.53 mW at the top,
even without the leaf buffers. Operand isolation adds little on this
workload. The gating rows to start with are the transform buffer words, the
matrix write inputs and the bank port registers at the partition, and the
branch matrix words, the point port and sequencer timers and the stream
bank registers at the top.

Power at release 1.1
--------------------

The gates and the skipped matrix reads went in as the estimate proposed
(:doc:`plan`, "Clock gating"). Sign-off's power check of release 1.1
(chain-final-15, top-final-12), in mW, with the first build of 1.1
(chain-final-8, top-final-8) below each level:

======================= ========== ============ =============== ======= =======
level                   sequential clock tree   combinational   SRAM    total
======================= ========== ============ =============== ======= =======
``smap_chain``          7.10       2.97         5.43            7.02    22.52
  first build           7.09       2.90         5.05            7.02    22.07
``smap``, own part      5.54       3.32         2.40            3.63    14.88
  first build           5.57       3.27         2.58            3.63    15.04
``smap``                                                                104.94
  first build                                                           103.30
======================= ========== ============ =============== ======= =======

Against the estimate, the first build came out 1.5 mW above the 20.6 mW of
gating and SRAM enables and 0.2 mW below the 22.2 mW without the leaf
buffers, since each gate carries a tree of its own below it: the
partition's clock wire grew from 37,573 to 71,055 um. The skipped matrix
reads took 1.46 mW off the SRAMs against the estimate's 1.31 mW. At the top
the stream banks saved nothing, as the estimate said, because the workload
has no underrun and no greenfield HT-SIG.

The release then sized the partition's feedthrough and scan stages to the
neighbours' budgets (:doc:`plan`, "Partition port budgets"). The
feedthrough stages switch with the bus on every cycle of the workload, so
the partition's feedthrough unit rose from 1.95 to 2.28 mW and the
partition as a whole by 0.45 mW, which the 22.9 mW target still covers.
``make power-report`` gives the tables by part and by unit of the current
sign-off runs; the README compares them with release 1.0.

Running it
----------

``make power-estimate`` runs the probe and the script for both levels into
``build/power``, the partition first, because the top reads the partition's
``estimate.json``. ``POWER_CHAIN_SIGNOFF`` and ``POWER_TOP_SIGNOFF`` name the
sign-off output of each level (``build/signoff/smap_chain`` and
``build/signoff/smap`` by default). Each level's folder receives
``estimate.txt`` with all tables, ``groups.tsv`` with every register group,
and ``estimate.json``. The probe takes its RTL from the release commit named
by ``POWER_RELEASE``. ``make power-estimate-case`` breaks one line of the
partition's power table and leaves out every tenth row in another copy, and
the script must fail on each.
