Release 1.2.1 reports
=====================

The reports of release 1.2.1 from the project's build of the recorded runs
(chain-final-16, top-final-14, flat-11):

================================ ==============================================================
file                             content, and the command that wrote it
================================ ==============================================================
``eco_report.rst``               spares used, new nets and nets routed again by layer
                                 (``make eco-report``)
``eco_paths_func.rpt``,          timing of the paths through the change's nets on the sign-off
``eco_paths_shift.rpt``          parasitics, by mode (``make eco-report``)
``flat_timing.rpt``              flat timing summary (``make flat-timing``)
``margin_report.rst``            partition port margins against both budget versions
                                 (``make margin-report``)
``abstract_compare.rst``         the top on the partition views against flat
                                 (``make abstract-compare``)
``MANIFEST.sha256``,             the hand-off package's hashes and its one-database check
``check_database.log``           (``make handoff``, 52 s on this build)
================================ ==============================================================

The release bars passed at both levels on the same layouts (``signoff run
--release``): ``smap_chain`` SIGNOFF PASS with 30 checks, ``smap`` SIGNOFF
PASS with 32, the frozen check and the record included.
