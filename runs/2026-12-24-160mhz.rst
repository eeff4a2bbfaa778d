Release 2.0: closing the block at 6.25 ns
=========================================

Release 2.0 runs the core clock at 6.25 ns (160 MHz) with the function of
release 1.2.1. We first laid both levels out at 6.25 ns from the RTL of
release 1.2.1, with budgets version 2 and the flow of that release, and
sorted the worst paths by class. Each class was then fixed at its cause,
judged with ``--only timing`` runs of sign-off on trial layouts, and the last
trial was rebuilt in the project's build and recorded.

Paths at 6.25 ns before any change
-----------------------------------

Runs chain-final-17 (partition), top-final-15 (top on the partition's views)
and flat-12, at the slow corner with OCV. The slack is that of the worst path
in each class, and the count is the number of failing endpoints.

=========================================== ========= ======== ===================================================
class                                       level     slack    worst path and its cause
=========================================== ========= ======== ===================================================
transform write-back select                 partition -0.956   ``ww_order`` to ``wr_data``: 19 ends. The reroute
                                                               after the routed repair took a select net 0.18 pF
                                                               round a macro on a ``nor2_1`` (1.84 ns)
butterfly products                          partition -0.026   ``diff_i`` to ``prod_is``: 3 ends. 1.3 ns of fanout
                                                               and wire from the shared operand register before
                                                               the first partial product
butterfly operand select                    partition +0.025   ``op_low`` to ``diff_q``: the slot number was OR-ed
                                                               and decoded inside the cycle
mapper products and accumulator             partition +0.041   ``w_i`` to ``prod_ii``; accumulator ``tone_open`` to
                                                               ``acc_q`` +0.070
sample ports                                partition +0.154   ``smp_data`` registers to the pins
working-bank reads and inputs               partition +0.762   read registers at the pins; inputs +0.793
broadcast after the stream-bank read        top       -0.051   ``bank_q`` to the rotator: a ``sdfrbpq_1`` on
                                                               0.21 pF, 1.09 ns
stream-bank reads                           top       +0.082   ``B_DOUT`` to ``bank_q``, no buffer between; the bank
                                                               clocked 0.12 ns after its read register
ports and branch stages                     top       +0.162   ``mat_data`` to the matrix port; ``pt_valid`` +0.251
stream-bank inputs                          top       +0.456   ``pkt_bw40`` to ``B_MEN``
clock tree                                  top       n/a      11 stages from the root to a bank read register,
                                                               two of them ``buf_1``; top registers at 1.89 to
                                                               2.16 ns, mean 2.01 ns (flat)
flat, func                                  both      -0.957   the partition's write-back select; hold +0.086
flat, shift                                 both      +1.640   hold +0.076
=========================================== ========= ======== ===================================================

The macros' clock-to-output at the slow corner is 5.26 to 5.57 ns (the
Liberty table) and 5.56 ns with OCV on the worst path.

What was changed, by class
--------------------------

============================= ===============================================================================
class                         change
============================= ===============================================================================
routing detours               The partition's routed repair repeats, up to two more rounds, on the new wires
                              (``flow/smap_chain/route_repair.tcl``). The write-back select went from -0.956
                              to -0.031 ns in the trial, where the butterfly products were then the worst.
arithmetic                    Synthesis at high effort (``tools/``), and in the RTL each multiplier of the
                              butterfly gets its own copy of its operand registers (``smap_butterfly``).
operand selects               One-hot pick registers, set a cycle ahead, choose the butterfly's operand words
                              and the write-back word (``smap_xform``).
bank enables                  The readout's strobe is a register, set from the next count and gap
                              (``smap_readout``). The first trial with the other RTL changes had it at
                              -0.048 ns into the working bank's ``B_MEN``.
stream-bank reads             Each bank's clock pins move up the top's tree to a net 0.35 ns earlier than
                              their leaf (``flow/smap/post_cts.tcl``, ``MACRO_CLOCK_EARLY``).
port stages                   The partition's port buffers go to their pins (one sat 280 um away and put
                              0.14 pF on the top's branch register); the top keeps a buffer or inverter
                              behind every input port.
clock tree                    The top's tree is built of ``buf_4`` to ``buf_16``, and the partitions are
                              clocked 0.2 ns after the latest top leaf at their pins (was 0.1 ns).
scan enable slew              The top's routed repair frees ``scan_en`` and ``test_mode`` from case analysis
                              and holds edges to 1.5 ns (a 2,600 um branch read 2.64 ns at sign-off).
============================= ===============================================================================

Paths after the changes
-----------------------

Runs chain-final-19 and top-final-17 (the recorded release layouts), slow
corner with OCV, the same classes as above:

=========================================== ========= ======== ========= =====================================
class                                       level     before   after     worst path after
=========================================== ========= ======== ========= =====================================
transform write-back select                 partition -0.956   +1.807    ``ww_pick`` to ``wr_data``
butterfly products                          partition -0.026   +0.280    ``diff_q_sin`` to ``prod_qs``
butterfly operand select                    partition +0.025   +0.273    ``op_a_pick`` to ``diff_q_cos``
transform sum write-back                    partition n/a      +0.183    ``op_a_pick`` to ``buffer_word``
mapper products                             partition +0.041   +0.133    ``w_q`` to ``prod_qq``
mapper accumulator                          partition +0.070   +0.322    ``tone_open`` to ``acc_i``
readout strobe into the working banks       partition +0.793   +1.631    ``fire`` to ``B_MEN``
working-bank reads                          partition +0.762   +0.825    ``B_DOUT`` to ``port_b_q``
sample ports (against the partition SDC)    partition +0.154   +1.342    version 3 leaves 2.13 ns inside
broadcast after the stream-bank read        top       -0.051   +0.022    ``bank_q`` to the rotator
stream-bank reads                           top       +0.082   +0.309    ``B_DOUT`` to ``bank_q``
stream-bank inputs                          top       +0.456   +0.307    ``field_kind`` to ``B_MEN``
ports and clock gate enables                top       +0.162   +0.084    ``next_tick`` to a sequencer gate
flat, func, 6.25 ns                         both      -0.957   +0.022    hold +0.053
flat, shift                                 both      +1.640   +2.470    hold +0.053
flat, func, 7.27 ns                         both      n/a      +1.042    hold +0.053
=========================================== ========= ======== ========= =====================================

The flat Fmax at the slow corner is 160.6 MHz (6.25 ns less 0.022 ns of
slack). The top's worst path is the broadcast's read register to the
rotator, which is wire: the read registers sit at the bank pins, as they
must for the read, and the rotator in the strip's middle.

The least hold by class, at the fast corner: inputs of the partition's
working banks +0.118 ns (``wr_data`` to ``B_DIN``), inputs of the stream
banks +0.145 ns (``bank_addr`` to ``A_ADDR``), partition ports +0.111 ns
(``scan_in``), top logic +0.123 ns (func) and +0.073 ns (shift), and flat
+0.053 ns at the top's ``rxf_out`` ports, whose output delays count from the
mean clock arrival over all registers flat. The early bank clocks leave the
bank inputs more hold, not less.

Clock tree of the top: mean insertion 2.31 to 2.42 ns over the top and each
partition at the slow corner, partition registers within 0.23 ns of the top's
mean (``make check-targets``), against 2.01 ns before with two ``buf_1``
levels on the way to some registers.

No register stage was added to the data path. The strobe register and the
pick registers replace decoding of existing registers one cycle earlier, so
every cycle figure stays: the bench reads 495 cycles a symbol and a latency
of 980 cycles, and greenfield HT-SIG at 40 MHz with four streams, whose
admission lead fixes its latency, stays at 996 cycles before and after.

Trials
------

Trial layouts were built in a scratch checkout and judged with ``--only
timing`` runs of sign-off and a flat run on them.

=================== ============================================ ===============================================
trial               change                                       result
=================== ============================================ ===============================================
chain, route rounds routed repair in up to three rounds          -0.031 ns (butterfly products)
chain, effort       the same and synthesis at high effort        +0.035 ns (operand select)
chain, RTL 1        operand copies, ``op_high`` register         -0.048 ns (readout strobe to ``B_MEN``)
chain, RTL 2        registered readout strobe                    -0.038 ns (``op_high`` decode to the sum path)
chain, RTL 3        one-hot operand picks                        -0.035 ns (write-back select)
chain, RTL 4        one-hot write-back pick                      +0.189 ns, hold +0.105 ns
top 1               early bank clocks, router price of period    +0.056 ns; slew 2.64 ns on ``scan_en`` branch
top 2               ``repair_design -max_wire_length 500`` after -0.295 ns (matrix port to branch), scan_in
                    the tree                                     ports lost their buffers; taken back
top 3               ``scan_en`` freed in the routed repair       +0.056 ns, all timing checks pass; flat bc_*
                                                                 -0.344 ns against version 3
chain, port buffers port buffers at the pins                     +0.133 ns, hold +0.111 ns
top 4               on that partition                            +0.103 ns; flat bc_* -0.027 ns
chain, tree         partition tree of buf_4 to buf_16            +0.129 ns, hold +0.094 ns: no gain, not taken
top 5               top tree of buf_4 to buf_16                  +0.138 ns; flat rst_n -0.000 ns; ``mat_valid``
                                                                 left without a port buffer
top 6               partitions 0.2 ns later                      every group met; ``mat_valid`` as before
top 7               buffers put back behind bare ports           nets of a buffer named with brackets left
                                                                 unrouted; taken back
top 8               the same, names cleaned                      -0.034 ns: a new buffer behind
                                                                 ``mat_data[58]``
top 9               an inverter behind a port counts, both kept  +0.022 ns, flat +0.022 ns, hold +0.053 ns,
                                                                 every group of version 3 met
=================== ============================================ ===============================================

A whole run of the state before the port-buffer change (chain-final-18,
top-final-16) gave SIGNOFF PASS at both levels (29 and 30 checks) with
26.63 mW a partition, but its flat run (flat-13) read ``bc_*`` 0.344 ns over
version 3; it is not the release.

Release figures
---------------

=============================== ============================================= ====================
item                            figure                                        run
=============================== ============================================= ====================
partition sign-off              SIGNOFF PASS, 29 checks, setup +0.133 ns,     chain-final-19
                                hold +0.111 ns, 26.97 mW
top sign-off                    SIGNOFF PASS, 30 checks, setup +0.022 ns,     top-final-17
                                hold +0.073 ns, 125.32 mW
flat at 6.25 ns                 func +0.022 / +0.053 ns, shift +2.470 /       flat-14
                                +0.053 ns
flat at 7.27 ns                 func +1.042 / +0.053 ns, shift +3.490 /       flat-14
                                +0.053 ns
budgets version 3               every group met at all four instances; least  flat-14
                                setup margin ``rst_n`` +0.159 ns, ``ft_in``
                                +0.432 ns, ``ft_out`` +0.576 ns; least hold
                                margin ``bc_*`` +0.025 ns
energy per symbol               partition 26.97 mW x 6.25 ns = 168.6 pJ a     chain-final-19,
                                cycle, +3.4% on 1.2.1 (163.1); top 783.3 pJ,  top-final-17
                                +2.8% on 1.2.1 (761.8)
cycles                          495 a symbol, latency 980, greenfield HT-SIG  bench
                                996 before and after
scan chains                     partition 4 chains of 456 registers; top      make chain-scan,
                                2,274 to 2,275 and 80                         top-scan
=============================== ============================================= ====================

Sign-off excerpts::

    SIGNOFF PASS smap_chain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=26.969 period_ns=6.25 setup_slack_ns=0.13349 hold_slack_ns=0.11091 ...
    SIGNOFF PASS smap: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=125.32 period_ns=6.25 setup_slack_ns=0.021656 hold_slack_ns=0.073324 ...

Flat excerpt (``make flat-timing``, then ``make flat-timing-7.27``)::

    mode   corner           RC    setup    hold
    func   slow_1p08V_125C  max   0.022   0.196
    func   fast_1p32V_m40C  min   1.355   0.053
    shift  slow_1p08V_125C  max   2.470   0.196
    shift  fast_1p32V_m40C  min   4.810   0.053
    at 7.27 ns:
    func   slow_1p08V_125C  max   1.042   0.196
    shift  slow_1p08V_125C  max   3.490   0.196

Not checked, and weaknesses
---------------------------

* The top's setup margin is thin: +0.022 ns at sign-off and flat, on the
  broadcast's read register to the rotator. The flow's own extraction read
  0.31 ns there; the sign-off's slow corner reads 12% more wire capacitance.
* The flat hold margin is +0.053 ns at the top's ``rxf_out`` ports, and the
  least hold margin against version 3 is +0.025 ns (``bc_*`` of ``u_chain2``).
* The partition's tree of strong buffers was tried and not taken: no gain in
  the partition's slack.
* The checkers of ``tests/checkers`` catch three survivors of the seed-3
  review draw in ``make bench-checkers``, but the sign-off's mutant count
  does not run them; that draw stays at 24 of 30.

