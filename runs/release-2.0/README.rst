Release 2.0 run
===============

The release run is ``make signoff`` on a fresh clone of commit c756d66, with
an empty ``build/``, and then ``make handoff``. ``make signoff`` took
17 min 9 s: the partition to GDS and its sign-off, its views, the top to GDS
and its sign-off, and the project's own checks. ``make handoff`` took 40 s.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain`` and 31 for ``smap``, the record check included, which held the
figures to those recorded from chain-final-19 and top-final-17), and every
own check passed (``own_checks.txt``). The ``FAIL`` lines in that file come
from the cases that each check must fail on a bad input, which the make
targets assert.

SHA-256 of what the clone built, against the project's build of the
recorded runs:

=============================== ====================== ========================
file                            hash (first digits)    equal to
=============================== ====================== ========================
top DEF                         ``bb99894e191d0559``   top-final-17
top netlist                     ``2552b9295c6d1454``   top-final-17
partition DEF                   ``58d18e1f88f6580c``   chain-final-19
partition netlist               ``472a0e1616c04acf``   chain-final-19
partition slow view             ``a1be0309c2c6c7a3``   the project's build
partition fast view             ``c422773826c66baf``   the project's build
partition LEF                   ``47b96bfe29843163``   the project's build
partition GDS, dates cleared    ``48dbd48b99f1e257``   the project's build
top GDS, dates cleared          ``56d741145d864b26``   the project's build
=============================== ====================== ========================

The GDS merge writes the time of each build into the library and cell
headers, so a rebuilt GDS never has the hash of an earlier one; with those
date fields cleared the two builds are equal. Flat timing in the clone
(``flat_timing.rpt``) gave the figures of flat-14.

Reports
-------

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``flat_timing.rpt``              flat timing at 6.25 ns (``make flat-timing``, the clone's;
                                 equal to flat-14)
``flat_timing_7.27.rpt``         the same layouts with the top's clock at 7.27 ns
                                 (``make flat-timing-7.27``, the project's build)
``margin_report.rst``            partition port margins against versions 2 and 3
                                 (``make margin-report``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare``)
``MANIFEST.sha256``,             the hand-off package's hashes and its one-database check
``check_database.log``           (``make handoff`` in the clone: 15 checks passed, 28 files)
``signoff.txt``                  the result lines of both whole sign-off runs of the clone
``own_checks.txt``               the result lines of the project's own checks in the clone
``drc_extra.txt``                ``make drc-extra`` on the top of the project's build: PASS, no
                                 marker, 85 min 30 s
================================ ==============================================================

The release bars passed at both levels on the project's build (``signoff run
--release``): ``smap_chain`` SIGNOFF PASS with 30 checks, ``smap`` SIGNOFF
PASS with 31, the record check included.
