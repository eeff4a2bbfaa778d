Release 1.1 run
===============

The release run is ``make signoff`` and then ``make handoff`` on a fresh
clone of commit 2f954e5, with an empty ``build/``. It took 19 min 20 s for
``make signoff`` (both levels to GDS, both whole sign-off runs and the
project's own checks) and 44 s for ``make handoff``.

Both levels ended at SIGNOFF PASS (``signoff.txt``), and every own check
passed (``own_checks.txt``): scan shift through the partition's four chains
(429 to 430 registers) and the top's five (2,165 to 2,169 registers, and 80
on ``pclk``), with every clock gate opened by ``scan_en``; the four-state
reset check on RTL and netlist; the targets that sign-off does not measure;
and the one-database check (15 of 15). The make log also shows the
seen-to-fail cases of the scan and reset checks, whose FAIL lines are
expected and are left out of ``own_checks.txt``.

Against the recorded runs
-------------------------

The figures are those of the README and of ``runs/signoff.csv``: the
partition and top DEF that both sign-off runs exported from the layouts have
the same SHA-256 hashes as in the recorded runs (chain-final-8,
top-final-8), and every figure of both runs is the same (partition 22.066 mW,
setup +0.623 ns, hold +0.067 ns; top 103.30 mW, setup +0.223 ns, hold +0.075
ns). The lock check is not applicable in the clone, which has no locked
limits beside it, and passes in the project's own checkout.

Flat timing (``flat_timing.rpt``) meets setup and hold in both modes at both
corners (func setup +0.211 ns, hold +0.010 ns). The margin report shows four
port groups over budget version 2 at their worst instance (``mw_*``,
``ft_in``, ``ft_out``, ``scan_out``); they stand in ``signoff/pending``.

Release bars
------------

``signoff run signoff/smap_chain.toml --release`` and ``signoff run
signoff/smap.toml --release`` on the same layouts (``release_bars.txt``):

=========== =========================================== =======================
level       verdict                                     open under the bars
=========== =========================================== =======================
smap_chain  SIGNOFF PASS, 29 passed                     nothing
smap        SIGNOFF PASS, 30 passed                     nothing
=========== =========================================== =======================

The bars include the ``record`` comparison with ``runs/signoff.csv``, which
passed (16 of 16 figures at the partition). They leave the kit's extra DRC
rules out at both levels, since both are over 10,000 cells.

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran the top of top-final-8 against the kit's extra rules
as well (86 min): SIGNOFF PASS for ``drc`` with no marker
(``drc_extra.txt``).

Files
-----

All files here are copied from the release run's ``build/``, unchanged, but
``drc_extra.txt``, which comes from the project's build of the same top.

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
``drc_extra.txt``                the extra-rule run's verdict and its markers by rule
                                 (``make drc-extra``)
================================ ==============================================================
