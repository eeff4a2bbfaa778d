Release 2.3 run
===============

The release run is ``make signoff`` on a fresh clone of commit 76ad90f,
with an empty ``build/`` and an empty home. It took 23 min 45 s, beside the
extra DRC run on the same machine: the partition to GDS and its sign-off,
its views, the top to GDS and its sign-off, and the project's own checks.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain`` and 31 for ``smap``, the record check included, which held
the figures to those recorded from chain-final-23 and top-final-24), and
every own check passed (``own_checks.txt``; its ``FAIL`` lines come from the
cases that each check must fail on a bad input, which the make targets
assert). Flat timing in the clone gave the figures of flat-19, line for line.

SHA-256 of what the clone built, against the project's build of the
recorded runs:

=============================== ====================== ==========================
file                            hash (first digits)    equal to
=============================== ====================== ==========================
top DEF                         ``a74f79573f80652f``   top-final-24
top netlist                     ``2b0b268b54587bab``   top-final-24
top GDS                         ``fec24f51e8915f6c``   top-final-24
partition DEF                   ``2a8d39404693774e``   chain-final-22 and -23
partition netlist               ``e2209f92393f2fb6``   chain-final-22 and -23
partition GDS                   ``ea0fc557fc57c04b``   chain-final-22 and -23
partition slow view             ``72605e9d126f26e4``   release 2.2
partition fast view             ``03d600cdb9c631b6``   release 2.2
partition LEF                   ``6de77ef182052363``   release 2.2
=============================== ====================== ==========================

Reports
-------

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``flat_timing.rpt``              flat timing at 6.25 ns (``make flat-timing``, flat-19)
``flat_timing_7.27.rpt``         the same layouts with the top's clock at 7.27 ns
                                 (``make flat-timing-7.27``)
``margin_report.rst``            partition port margins against versions 2 and 3
                                 (``make margin-report``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare``)
``signoff.txt``                  the result lines of both whole sign-off runs of the clone
``own_checks.txt``               the result lines of the project's own checks in the clone
``drc_extra.txt``                ``make drc-extra`` and ``make drc-extra-probe`` on top-final-24
``release.txt``                  the result lines of ``signoff run --release`` at both levels
                                 on the clone
================================ ==============================================================
