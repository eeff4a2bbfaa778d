Runs
====

One row per run that reached a stage. Slack is at the slow corner with 5%
derates and 0.22 ns setup uncertainty; hold at the fast corner. Figures before
the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - chain-synth-1
     - smap_chain
     - 4d27011
     - synthesis, ``LANES=1``
     - -0.55 (synthesis report)
     - n/a
     - n/a
     - n/a
     - n/a
     - 536,179 (cells 201,946)
     - :doc:`2026-12-23-first-synthesis`
   * - chain-synth-lanes2
     - smap_chain
     - 4d27011 with ``LANES=2``
     - synthesis
     - estimate met by 0.08
     - n/a
     - n/a
     - n/a
     - n/a
     - 690,151
     - :doc:`2026-12-23-first-synthesis`
   * - chain-place-1
     - smap_chain
     - 4d27011
     - global placement, scan stitched
     - +0.36
     - 0
     - -0.53 (ideal clocks)
     - not routed
     - not routed
     - core 902.4 x 1,171.8, 55% utilized
     - :doc:`2026-12-23-chain-place-1`
