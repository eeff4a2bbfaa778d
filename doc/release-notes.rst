Release notes
=============

Release 1.0
-----------

Release 1.0 is commit e265bbd. It holds the full block: the top ``smap`` and
four instances of one hardened partition ``smap_chain``, with the partition
constraint set (port budgets version 1 and version 2) to which all four
instances are closed. The release run built both levels with ``make
signoff`` from a clean checkout with an empty ``build/``, then wrote the
hand-off package with ``make handoff``. Its reports are kept in
``runs/release-1.0/``.

What is signed off
~~~~~~~~~~~~~~~~~~

=========== ============================ ========================================
level       sign-off                     run
=========== ============================ ========================================
smap_chain  SIGNOFF PASS, 29 checks      chain-final-3, recorded in 56521f5
smap        SIGNOFF PASS, 30 checks      top-final-6, recorded in 56521f5
both        SIGNOFF PASS under the       release bars (``--release``), on the
            release bars, 30 and 31      same layouts
            checks
=========== ============================ ========================================

The release run from an empty folder gave the same partition and top DEF and
netlists, hash for hash, as the recorded runs. The project's own checks pass
on it: scan shift through the partition's four chains and the top's five,
the four-state reset check on RTL and netlist, flat timing in both modes at
both corners, the targets that sign-off does not measure (11 of 11) and the
one-database check (15 of 15). The kit's extra DRC rules are not run at
either level, as at a release of over 10,000 cells.

Targets
~~~~~~~

=========================================== ================================ ===================================
target (the specification's)                limit                            measured (run)
=========================================== ================================ ===================================
core clock, slow corner, 5% OCV             7.27 ns                          flat setup +0.111 ns (flat-6)
APB clock                                   50 MHz, asynchronous             met at 20 ns, crossings pass
                                                                             (top-final-6)
scan shift clock                            25 MHz                           flat setup +3.450 ns at 40 ns
                                                                             (flat-6)
setup and hold uncertainty                  220 ps, 50 ps                    applied in every mode
hold, fast corner                           met                              flat +0.062 ns (flat-6)
point port input delay                      3.3 ns                           met (top-final-6)
matrix port input delay                     3.6 ns                           met (top-final-6)
sample output delay                         2.9 ns                           met (top-final-6)
feedthrough port delays                     4.0 ns                           met (top-final-6)
APB port delays                             10 ns                            met (top-final-6)
top outline                                 about 2.5:1                      3,800 x 1,510 um, 2.52:1
                                                                             (top-final-6)
partition outline                           about 1:1.3 tall, 53% start      912.5 x 1,190.7 um, 1:1.30, 52.9%
                                                                             (chain-final-3)
channels between partitions                 at most 20 um                    19.7 um (top-final-6)
partition and top pin edges                 as specified                     371 of 371 and 505 of 505 pins
                                                                             on their sides
layers                                      partitions Metal1 to TopMetal1,  routing checks pass at both levels
                                            top adds TopMetal2 for power
static IR drop                              3% per rail                      0.22% partition, 0.23% top,
                                                                             0.45% together
sustained symbol period                     495 cycles                       495 cycles (bench workload)
latency, last point in to first sample      1,000 cycles, same cycle on all  980 cycles (996 for greenfield
                                            four chains                      HT-SIG), same cycle in 11 of 11
                                                                             runs
flat timing, both modes                     setup and hold met               met at both corners (flat-6)
partition port budgets, worst instance      version 2                        every group met, least margin
                                                                             ``scan_out`` +0.014 ns (flat-6)
four instances of one partition database    one unchanged database           15 of 15 database checks
outline goals                               1,100,000 and 5,800,000 um2      1,086,490 and 5,738,000 um2
cells (estimates)                           15,000 a partition, 11,000 top   14,250 and 8,974
coverage                                    90% lines and branches           100% and 100% at both levels
mutants                                     26 of 30, 14 of 20               28 of 30, 15 of 20 at both levels
=========================================== ================================ ===================================

What is open
~~~~~~~~~~~~

Two rows stand in ``signoff/pending``. Both come from the comparison of the
top timed on the partition's Liberty views with the flat run, and the flat
run meets both paths:

* ``rst_n`` in shift mode, where the views read 1.207 ns more slack than flat
  (flat slack 12.8 ns). The view's recovery arc holds the partition's clock
  insertion, which the top's shift-mode max delay on ``rst_n`` ignores. A
  team that times the block on the views should time ``rst_n`` in shift from
  the netlists.
* ``smp_*`` hold at the fast corner, where the views read 0.027 ns more
  (flat hold slack 0.279 ns). 0.023 ns of it is the top's output-delay
  reference, which moves when the partitions' registers are hidden.

The partition has 0.111 ns of setup margin flat. Its worst path runs from the
transform's operand select into the butterfly's subtractor, and the run
record says what we would change first if more were needed.
