Release 2.2 run
===============

The release run is ``make signoff`` on a fresh clone of commit eacd7e3 (the
release commit 402edb5 and two commits of documents and records), with an
empty ``build/`` and an empty home, and then ``make handoff``. ``make
signoff`` took 18 min 37 s, beside the extra DRC run on the same machine:
the partition to GDS and its sign-off, its views, the top to GDS and its
sign-off, and the project's own checks. ``make handoff`` then took 31 s.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain`` and 31 for ``smap``, the record check included, which held the
figures to those recorded from chain-final-22 and top-final-22), and every
own check passed (``own_checks.txt``). The ``FAIL`` lines in that file come
from the cases that each check must fail on a bad input, which the make
targets assert.

SHA-256 of what the clone built, against the project's build of the
recorded runs:

=============================== ====================== ========================
file                            hash (first digits)    equal to
=============================== ====================== ========================
top DEF                         ``1cea147dce466792``   top-final-22
top netlist                     ``f2776a524e220f00``   top-final-22
top GDS                         ``42bf9d764935ca24``   top-final-22
partition DEF                   ``2a8d39404693774e``   chain-final-22
partition netlist               ``e2209f92393f2fb6``   chain-final-22
partition GDS                   ``ea0fc557fc57c04b``   chain-final-22
partition slow view             ``72605e9d126f26e4``   the project's build
partition fast view             ``03d600cdb9c631b6``   the project's build
partition LEF                   ``6de77ef182052363``   the project's build
=============================== ====================== ========================

The GDS files now repeat too, since their copies get fixed dates. The two
hand-off manifests differ only in the five sign-off SPEF files, which the
manifest marks as holding for one build only, since sign-off writes the time
into them; their content repeats. Flat timing in the clone
(``flat_timing.rpt``) gave the figures of flat-17, line for line.

Reports
-------

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``flat_timing.rpt``              flat timing at 6.25 ns (``make flat-timing``, the clone's;
                                 equal to flat-17)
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
                                 on the project's build of the release commit
``area_2.1.rst``,                cell area by unit of both levels in releases 2.1 and 2.2
``area_2.2.rst``                 (``make area-table``)
``min_area_2.1.txt``             the extra DRC markers of release 2.1 measured
                                 (``make drc-extra-probe`` on that release's build)
``drc_extra.txt``                ``make drc-extra`` and ``make drc-extra-probe`` on the top of
                                 the project's build
================================ ==============================================================
