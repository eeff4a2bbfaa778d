Release 1.2.1 run
=================

The release run is ``make signoff`` on a fresh clone of commit 3771a68, with
an empty ``build/``. It took 20 min 16 s: the partition to GDS and its
sign-off, the top's base of release 1.2, the metal-only change on it, the
changed RTL's synthesis, the top's sign-off and the project's own checks.

Both levels ended at SIGNOFF PASS (``signoff.txt``: 30 checks for
``smap_chain``, 32 for ``smap`` with the frozen and record checks), and every
own check passed (``own_checks.txt``), scan shift through the changed top's
chains (2,164 to 2,172 registers, and 80 on ``pclk``) included.

SHA-256 of what the clone built, against the recorded runs and release 1.2:

=============================== ==================== =======================================
file                            hash (first digits)  equal to
=============================== ==================== =======================================
top DEF, final (1.2.1)          ``2f75394dc28955f0`` top-final-14 in the project's build
top DEF, base                   ``d578b3629e7e0491`` release 1.2's final top DEF (its clean run)
partition DEF                   ``288c1e4190b4b493`` release 1.2 (its clean run, chain-final-16)
partition GDS, dates cleared    ``dea2ad560530bc9d`` release 1.2's clean run and the project's
                                                     build
=============================== ==================== =======================================

The GDS merge writes the time of each build into the library and cell
headers, so a rebuilt GDS never has the hash of an earlier one. With those
date fields cleared the partition GDS of both clean runs and of the project's
build are equal, and both releases were signed off in the project's build on
one and the same partition GDS file (SHA-256 ``636f0677662a3327...``).

Flat timing in the clone (``flat_timing.rpt``) gave the figures of flat-11.

Reports of the project's build
------------------------------

From the recorded runs (chain-final-16, top-final-14, flat-11):

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``eco_report.rst``               spares used, new nets and nets routed again by layer
                                 (``make eco-report``)
``eco_paths_func.rpt``,          timing of the paths through the change's nets on the sign-off
``eco_paths_shift.rpt``          parasitics, by mode (``make eco-report``)
``flat_timing.rpt``              flat timing summary (``make flat-timing``, the clone's; equal to
                                 flat-11)
``margin_report.rst``            partition port margins against both budget versions
                                 (``make margin-report``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare``)
``MANIFEST.sha256``,             the hand-off package's hashes and its one-database check
``check_database.log``           (``make handoff``, 52 s on this build)
``drc_extra.txt``                ``make drc-extra`` on this top: PASS, no marker
``drc_extra_1.txt``              its first run, which checked the partitions inside: markers by
                                 rule and place, all in the kit's SRAM cells
``signoff.txt``                  the result lines of both whole sign-off runs of the clone
``own_checks.txt``               the result lines of the project's own checks in the clone
================================ ==============================================================

The release bars passed at both levels on the project's build (``signoff run
--release``): ``smap_chain`` SIGNOFF PASS with 30 checks, ``smap`` SIGNOFF
PASS with 32, the frozen check and the record included.
