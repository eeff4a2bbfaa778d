Release 1.0 run
===============

The release run is ``make signoff`` and then ``make handoff`` on a fresh
clone of commit e265bbd, with an empty ``build/``. It took 13 min 44 s for
``make signoff`` (both levels to GDS, both whole sign-off runs and the
project's own checks) and 29 s for ``make handoff``.

Both levels ended at SIGNOFF PASS (``signoff.txt``), and every own check
passed (``own_checks.txt``): scan shift through the partition's four chains
(425 to 426 registers) and the top's five (2,149 to 2,153 registers, and 80 on
``pclk``), the four-state reset check on RTL and netlist, the 11 targets
that sign-off does not measure, and the one-database check (15 of 15). The
make log also shows the seen-to-fail cases of the scan and reset checks, whose
FAIL lines are expected and are left out of ``own_checks.txt``.

Against the recorded runs
-------------------------

The figures are those of the README and of ``runs/signoff.csv``, because the
layouts are the same: the partition and top DEF, both netlists, and the
partition's LEF and Liberty views have the same SHA-256 hashes as in the build
that was recorded (chain-final-3, top-final-6). Two kinds of file differ in
their hash only. The GDS files carry the time they were written, and the SPEF
files carry it in their ``*DATE`` line, which is the only line that differs.
The manifest therefore ties the hand-off to this run's files.

The lock check is not applicable in the clone, which has no locked limits
beside it, and passes in the project's own checkout.

Release bars
------------

``signoff run signoff/smap_chain.toml --release`` and ``signoff run
signoff/smap.toml --release`` on the same layouts (``release_bars.txt``):

=========== =========================================== =======================
level       verdict                                     open under the bars
=========== =========================================== =======================
smap_chain  SIGNOFF PASS, 30 passed                     nothing
smap        SIGNOFF PASS, 31 passed                     nothing
=========== =========================================== =======================

The release bars add the ``record`` comparison with ``runs/signoff.csv``,
which passed. The kit's extra DRC rules are not run under them at either
level, since both are over 10,000 cells.

Files
-----

All files here are copied from the release run's ``build/``, unchanged.

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``MANIFEST.sha256``              hashes of the hand-off package (``make handoff``)
``check_database.log``           the one-database check of that manifest (``make handoff``)
``margin_report.rst``            partition port margins against both budget versions
                                 (``make margin-report``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare``)
``handoff_sdc_compare.txt``      slack on the resolved hand-off SDC against the project's SDC
                                 (``make handoff-sdc``)
``flat_timing.rpt``              flat timing summary (``make flat-timing``)
``excerpts/``                    ten worst setup and hold paths and each port group's worst path,
                                 by mode and corner (``make flat-excerpts``)
``signoff.txt``                  the verdict lines of both whole sign-off runs
``release_bars.txt``             the verdict lines of both runs under the release bars
``own_checks.txt``               the result lines of the project's own checks
================================ ==============================================================
