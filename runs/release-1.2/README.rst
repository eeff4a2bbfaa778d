Release 1.2 run
===============

The release run is ``make signoff`` on a fresh clone of commit 3221f7d, with
an empty ``build/``. It took 15 min 36 s: both levels to GDS, both whole
sign-off runs and the project's own checks.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain`` and 31 for ``smap``, the record check included), and every
own check passed (``own_checks.txt``): scan shift through the partition's
four chains (429 to 430 registers) and the top's five (2,164 to 2,170, and
80 on ``pclk``), with the unused spare registers counted apart; the
four-state reset check on RTL and netlist; the targets that sign-off does
not measure; and the one-database check (15 of 15). The make log also shows
the seen-to-fail cases of the scan and reset checks, whose FAIL lines are
expected and are left out of ``own_checks.txt``.

The partition and top DEF that the clone built have the same SHA-256 hashes
as the recorded runs chain-final-16 and top-final-13 (partition
``288c1e4190b4b493...``, top ``d578b3629e7e0491...``), and the record check
passed at both levels against ``runs/signoff.csv``. Flat timing
(``flat_timing.rpt``) meets setup (+0.107 ns) and hold (+0.048 ns) in both
modes at both corners, and the margin report (``margin_report.rst``, written
by ``make margin-report`` in the same clone) has every port group within
budget version 2 at its worst instance, the least being ``ft_in`` at
``u_chain2/ft_in[91]`` by 0.005 ns.

Not run on this release: ``make handoff``, the release bars
(``--release``) and the kit's extra DRC rules (``make drc-extra``).

Files
-----

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``signoff.txt``                  the result lines of both whole sign-off runs
``own_checks.txt``               the result lines of the project's own checks
``flat_timing.rpt``              flat timing summary (``make flat-timing``)
``margin_report.rst``            partition port margins against both budget versions
                                 (``make margin-report``)
================================ ==============================================================
