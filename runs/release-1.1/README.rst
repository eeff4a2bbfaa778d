Release 1.1 run
===============

The release run is ``make signoff`` and then ``make handoff`` on a fresh
clone of commit 8cc1b37, with an empty ``build/``. It took 14 min 56 s for
``make signoff`` (both levels to GDS, both whole sign-off runs and the
project's own checks), and 30 s for a timed ``make handoff`` on that build. The runs are
recorded in e7a9223; 8cc1b37 only moves one router setting of the partition's
routed repair into the tool layer, and a run of 16 min 23 s on a clone of
e7a9223 gave the same DEF hashes and figures before it.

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

The partition and top DEF that the clone built have the same SHA-256 hashes
as in the recorded runs (chain-final-15, top-final-12), and the ``record``
check of both runs passed against ``runs/signoff.csv`` (partition 22.515 mW,
setup +0.363 ns, hold +0.061 ns; top 104.94 mW, setup +0.220 ns, hold +0.088
ns). The clone counts one check more at each level than the recorded runs,
because those were run with ``--record``, which leaves ``record`` out.

Flat timing (``flat_timing.rpt``) meets setup and hold in both modes at both
corners (func setup +0.206 ns, hold +0.061 ns). The margin report
(``margin_report.rst``) has every port group within budget version 2 at its
worst instance, the least being ``ft_out`` at ``u_chain3/ft_out[78]`` by
0.019 ns; ``smp_*`` misses version 1, which version 2 replaced.

Release bars
------------

``signoff run signoff/smap_chain.toml --release`` and ``signoff run
signoff/smap.toml --release`` in the clone, on the same layouts
(``release_bars.txt``):

=========== =========================================== =======================
level       verdict                                     open under the bars
=========== =========================================== =======================
smap_chain  SIGNOFF PASS, 30 passed                     nothing
smap        SIGNOFF PASS, 31 passed                     nothing
=========== =========================================== =======================

The bars include the ``record`` comparison with ``runs/signoff.csv``. They
leave the kit's extra DRC rules out at both levels, since both are over
10,000 cells.

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran the top of top-final-12 against the kit's extra
rules as well (75 min): SIGNOFF PASS for ``drc``, with two markers inside
partitions and none in the top's own layout or at an SRAM (``drc_extra.txt``).
Both are minimum area on a via pad at a partition's edge, Metal3 (M3.d) at
the south edge of ``u_chain1`` and Metal4 (M4.d) at the west edge of
``u_chain3``, by the ``ft_in[18]`` pin. The check reads a partition as a
black box and keeps only its shapes near the edge, and that cut trims the
pads to 0.061 and 0.133 um2. In the partition's own GDS both pads are
0.145 um2, over the limit of 0.144 um2, and the partition's own whole run
includes the extra rules and passes.

First build
-----------

The first build of release 1.1, commit 2f954e5, had its own release run
(19 min 20 s, SIGNOFF PASS at both levels) with four port groups over
version 2. Its files were replaced here by those of the present build; they
stay in the history of this folder.

Files
-----

All files here are copied from the release run's ``build/``, unchanged, but
``drc_extra.txt``, which comes from the project's build of the same top (the
same DEF hash).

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
