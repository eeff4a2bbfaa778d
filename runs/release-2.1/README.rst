Release 2.1 run
===============

The release run is ``make signoff`` on a fresh clone of commit 1bf910f (the
release commit dd8dd18 and a change of the pending list's figures), with an
empty ``build/`` and an empty home, and then ``make handoff``. ``make
signoff`` took 22 min 10 s, beside the extra DRC run on the same machine:
the partition to GDS and its sign-off, its views, the top to GDS and its
sign-off, and the project's own checks. ``make handoff`` then took 44 s.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain`` and 31 for ``smap``, the record check included, which held the
figures to those recorded from chain-final-21 and top-final-20), and every
own check passed (``own_checks.txt``). The ``FAIL`` lines in that file come
from the cases that each check must fail on a bad input, which the make
targets assert.

SHA-256 of what the clone built, against the project's build of the
recorded runs:

=============================== ====================== ========================
file                            hash (first digits)    equal to
=============================== ====================== ========================
top DEF                         ``87eae1f6f867efcb``   top-final-20
top netlist                     ``27de0336a40aaea0``   top-final-20
partition DEF                   ``941bec12cb6f84b1``   chain-final-21
partition netlist               ``def918e32201d3a8``   chain-final-21
partition slow view             ``fd0e72378af793b6``   the project's build
partition fast view             ``4e1ddff9783b28a2``   the project's build
partition LEF                   ``63d97610a02eeec9``   the project's build
=============================== ====================== ========================

Flat timing in the clone (``flat_timing.rpt``) and its margin report gave
the figures of flat-16, line for line.

The first layouts of 2.1 (chain-final-20, top-final-19, flat-15) had their
own clean run, on commit b9d2fec, which took 61 min 32 s beside the
continuous-integration check and an extra DRC run; its figures are in the
record of 2.1 and superseded here.

Reports
-------

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``flat_timing.rpt``              flat timing at 6.25 ns (``make flat-timing``, the clone's;
                                 equal to flat-16)
``flat_timing_7.27.rpt``         the same layouts with the top's clock at 7.27 ns
                                 (``make flat-timing-7.27``, the project's build)
``margin_report.rst``            partition port margins against versions 2 and 3
                                 (``make margin-report`` in the clone's ``make handoff``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare`` in the clone's ``make handoff``)
``MANIFEST.sha256``,             the hand-off package's hashes and its one-database check
``check_database.log``           (``make handoff`` in the clone: 16 checks passed)
``signoff.txt``                  the result lines of both whole sign-off runs of the clone
``own_checks.txt``               the result lines of the project's own checks in the clone
``release.txt``                  the result lines of ``signoff run --release`` at both levels
                                 on the project's build of the same commit
``drc_extra.txt``                ``make drc-extra`` on the top of the project's build
================================ ==============================================================
