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
   * - chain-final-1
     - smap_chain
     - 7db9d96
     - GDS, whole sign-off
     - +0.400
     - 0
     - +0.035
     - 2 tracks over adjusted capacity, every edge with free tracks
     - 0
     - cell 254,666; 55.7% utilized
     - :doc:`2026-12-23-chain-final-1`
   * - top-final-1
     - smap
     - c0dc9a2
     - GDS, whole sign-off
     - +0.428
     - 0
     - +0.095 (shift, fast)
     - 0
     - 0 router; 6,144 sign-off DRC markers in nested SRAM pins
     - cell 224,761; die 3,800 x 1,510
     - :doc:`2026-12-23-top-final-1`
   * - flat-1
     - smap with 4 x smap_chain
     - b60ae26
     - flat timing, routed
     - +0.349
     - 0
     - +0.043
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23-flat-1`
   * - chain-final-2
     - smap_chain
     - d98ba20
     - GDS, whole sign-off, budgets version 2
     - +0.041
     - 0
     - +0.035
     - 15 tracks over adjusted capacity, every edge with free tracks
     - 0
     - cell 255,440
     - :doc:`2026-12-23-budgets-v2`
   * - top-final-2
     - smap
     - 0659884
     - GDS, sign-off without rtl and drc
     - +0.281
     - 0
     - +0.074
     - 0
     - not run
     - cell 225,289
     - :doc:`2026-12-23-budgets-v2`
   * - flat-2
     - smap with 4 x smap_chain
     - 0659884
     - flat timing, routed
     - +0.041
     - 0
     - +0.035
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23-budgets-v2`
   * - top-final-3
     - smap
     - 5cd549b
     - GDS, sign-off without rtl and drc
     - +0.148
     - 0
     - +0.084
     - 0
     - not run
     - cell 227,533; 40 um band under the partitions
     - :doc:`2026-12-23-budgets-v2`
   * - flat-3
     - smap with 4 x smap_chain
     - 5cd549b
     - flat timing, routed
     - +0.041
     - 0
     - +0.035
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23-budgets-v2`
   * - top-final-4
     - smap
     - 126f999
     - GDS, whole sign-off PASS (recorded in 8b1fe49)
     - +0.297
     - 0
     - +0.092
     - 0
     - 0
     - cell 226,254; branch registers over their pins
     - :doc:`2026-12-23-closure`
   * - flat-4
     - smap with 4 x smap_chain
     - 126f999
     - flat timing, routed
     - +0.041
     - 0
     - +0.035
     - n/a
     - n/a
     - every port group within version 2
     - :doc:`2026-12-23-closure`
   * - top-views-1
     - smap
     - 73150ee without its repair changes
     - GDS, failed flat
     - +0.160 (flow)
     - 0
     - +0.125 (flow)
     - 0
     - not run
     - flat -0.192; u_chain3/ft_out 0.205 ns over version 2
     - :doc:`2026-12-23-closure`
   * - top-final-5
     - smap
     - 73150ee
     - GDS, whole sign-off PASS (recorded in 53cc563)
     - +0.073
     - 0
     - +0.092
     - 0
     - 0
     - cell 228,629; views from sign-off parasitics
     - :doc:`2026-12-23-closure`
   * - flat-5
     - smap with 4 x smap_chain
     - 73150ee
     - flat timing, routed
     - +0.041
     - 0
     - +0.035
     - n/a
     - n/a
     - clock across the hierarchy 0.392 ns (target 0.3)
     - :doc:`2026-12-23-closure`
   * - top-clock-1
     - smap
     - f50e19a with one sg13g2_buf_4 at every partition clock pin
     - GDS, failed flat budget
     - +0.538 (flow)
     - 0
     - +0.114 (flow)
     - 0
     - not run
     - u_chain0/scan_out 1 ps over version 2
     - :doc:`2026-12-23-closure`
   * - chain-final-3
     - smap_chain
     - 4f95f28, from an empty build folder
     - GDS, whole sign-off PASS (recorded in 56521f5)
     - +0.111
     - 0
     - +0.062
     - 1 track over adjusted capacity, every edge with free tracks
     - 0
     - cell 255,010
     - :doc:`2026-12-23-closure`
   * - top-final-6
     - smap
     - f50e19a
     - GDS, whole sign-off PASS (recorded in 56521f5)
     - +0.375
     - 0
     - +0.087
     - 26 tracks over adjusted capacity, every edge with free tracks
     - 0
     - cell 226,412
     - :doc:`2026-12-23-closure`
   * - flat-6
     - smap with 4 x smap_chain
     - f50e19a
     - flat timing, routed
     - +0.111
     - 0
     - +0.062
     - n/a
     - n/a
     - every port group within version 2
     - :doc:`2026-12-23-closure`
   * - release-1.0
     - smap_chain and smap
     - e265bbd, clean checkout, empty build/
     - make signoff and make handoff, SIGNOFF PASS at both levels
     - +0.111 (flat)
     - 0
     - +0.062 (flat)
     - as chain-final-3 and top-final-6
     - 0
     - same DEF and netlists as chain-final-3 and top-final-6
     - :doc:`release-1.0/README`
   * - chain-final-4
     - smap_chain
     - b8a3a53
     - sign-off, first gated layout
     - -0.326
     - -0.515
     - +0.068
     - 0
     - 0
     - die 1,067,651 (outline from the smaller netlist)
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-5
     - smap_chain
     - b19f023 without the last two changes
     - sign-off
     - +0.216
     - 0
     - +0.065
     - 0
     - 0
     - 3 pins over their slew limit
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-6
     - smap_chain
     - b19f023
     - sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - slew 0.43 ns over on one net
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-7
     - smap_chain
     - 9f0f348
     - whole sign-off, SIGNOFF PASS, 22.23 mW
     - +0.551
     - 0
     - +0.071
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-23-release-1.1`
   * - top-final-7
     - smap
     - 9f0f348
     - sign-off stopped, gate-level runs 11 of 22
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 5,738,000
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-8
     - smap_chain
     - fcf05c7
     - whole sign-off, SIGNOFF PASS, 22.07 mW, recorded
     - +0.623
     - 0
     - +0.067
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-23-release-1.1`
   * - top-final-8
     - smap
     - fcf05c7
     - whole sign-off, SIGNOFF PASS, 103.3 mW, recorded
     - +0.223
     - 0
     - +0.075
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-23-release-1.1`
   * - flat-7
     - smap_chain and smap
     - fcf05c7
     - flat timing, routed
     - +0.211
     - 0
     - +0.010
     - n/a
     - n/a
     - 4 port groups over version 2
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-9
     - smap_chain
     - 5fe2717
     - sign-off
     - -0.074
     - -0.074
     - +0.081
     - 0
     - 0
     - no buffer at scan_in[0]
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-10
     - smap_chain
     - f047d18
     - whole sign-off, SIGNOFF PASS, 21.80 mW
     - +0.345
     - 0
     - +0.072
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-23-release-1.1`
   * - top-final-9, top-final-10
     - smap
     - 5fe2717, f047d18
     - global route failed
     - n/a
     - n/a
     - n/a
     - 426%, then 159% in the feedthrough columns
     - n/a
     - 5,738,000
     - :doc:`2026-12-23-release-1.1`
   * - chain-final-11
     - smap_chain
     - scratch, stage constraints from placement on
     - sign-off --only slack, electrical
     - -0.174
     - -0.273
     - +0.067
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-23-stage-budgets`
   * - chain-final-12
     - smap_chain
     - scratch, stage constraints from the tree on
     - sign-off --only slack, electrical
     - -0.164
     - -0.164
     - +0.083
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-23-stage-budgets`
   * - chain-final-13
     - smap_chain
     - scratch, stage constraints in the routed repair, -few_cells
     - routed; the stage repair made no change
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-23-stage-budgets`
   * - chain-final-14
     - smap_chain
     - scratch, routed stage repair, no cell sized down, 0.3 ns kept
     - whole sign-off, all but record passed, 23.08 mW (over 22.9)
     - +0.455
     - 0
     - +0.064
     - 0
     - 0
     - cells 258,815
     - :doc:`2026-12-23-stage-budgets`
   * - chain-final-15
     - smap_chain
     - dd8441c
     - whole sign-off, SIGNOFF PASS, 22.52 mW, recorded
     - +0.363
     - 0
     - +0.061
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-23-stage-budgets`
   * - top-final-11
     - smap
     - 11ae513
     - whole sign-off stopped: a tap buffer named as its net
     - +0.220
     - 0
     - +0.088
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-23-stage-budgets`
   * - top-final-12
     - smap
     - 4900229
     - whole sign-off, SIGNOFF PASS, 104.94 mW, recorded
     - +0.220
     - 0
     - +0.088
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-23-stage-budgets`
   * - flat-9
     - smap_chain and smap
     - 4900229
     - flat timing, routed; every port group within version 2
     - +0.206
     - 0
     - +0.061
     - n/a
     - n/a
     - least margin ft_out +0.019
     - :doc:`2026-12-23-stage-budgets`
   * - release-1.1, first build
     - smap_chain and smap
     - 2f954e5, clean checkout, empty build/
     - make signoff and make handoff, SIGNOFF PASS at both levels, also under the release bars
     - +0.211 (flat)
     - 0
     - +0.010 (flat)
     - as chain-final-8 and top-final-8
     - 0
     - same exported DEF and figures as chain-final-8 and top-final-8
     - :doc:`release-1.1/README`
   * - release-1.1
     - smap_chain and smap
     - 8cc1b37, clean checkout, empty build/
     - make signoff and make handoff, SIGNOFF PASS at both levels, also under the release bars
     - +0.206 (flat)
     - 0
     - +0.061 (flat)
     - as chain-final-15 and top-final-12
     - 0
     - same exported DEF and figures as chain-final-15 and top-final-12
     - :doc:`release-1.1/README`
   * - chain-final-16 trial 1
     - smap_chain
     - uncommitted, spares added to release 1.1's flow
     - whole sign-off: a spare tie cell and its net shared a name, which stopped the netlist reader
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - die 1,086,490
     - :doc:`2026-12-24-spares`
   * - chain-final-16 trial 2
     - smap_chain
     - uncommitted, ties renamed
     - whole sign-off: setup -0.549 ns on one mapper path behind a 778 um detour
     - -0.549
     - -1.464
     - n/a
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-24-spares`
   * - chain-final-16 trial 3
     - smap_chain
     - uncommitted, routed repair on extracted wires with the kit's via resistance
     - sign-off timing group: setup -0.066 ns on the same path
     - -0.066
     - -0.077
     - n/a
     - 0
     - n/a
     - die 1,086,490
     - :doc:`2026-12-24-spares`
   * - chain-final-16 trial 4
     - smap_chain
     - uncommitted, edges held to 1.0 ns in the routed repair
     - whole sign-off PASS; flat run: ft_out -0.440 ns and ft_in -0.035 ns against version 2
     - +0.447
     - 0
     - +0.104
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-24-spares`
   * - chain-final-16
     - smap_chain
     - release 1.2
     - whole sign-off, SIGNOFF PASS, 22.43 mW, recorded; 19 spare clusters
     - +0.446
     - 0
     - +0.106
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-24-spares`
   * - top-final-13
     - smap
     - release 1.2
     - whole sign-off, SIGNOFF PASS, 104.75 mW, recorded; 20 spare clusters
     - +0.094
     - 0
     - +0.076
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-24-spares`
   * - flat-10
     - smap_chain and smap
     - release 1.2
     - flat timing, routed; every port group within version 2
     - +0.107
     - 0
     - +0.048
     - n/a
     - n/a
     - least margin ft_in +0.005
     - :doc:`2026-12-24-spares`
   * - release-1.2
     - smap_chain and smap
     - 3221f7d, clean checkout, empty build/
     - make signoff, SIGNOFF PASS at both levels
     - +0.107 (flat)
     - 0
     - +0.048 (flat)
     - as chain-final-16 and top-final-13
     - 0
     - same exported DEF and figures as chain-final-16 and top-final-13
     - :doc:`release-1.2/README`
   * - chain-trial-1
     - smap_chain
     - release 1.2.1 (not released)
     - one spare buffer put in metal only; frozen, layout and timing groups pass
     - +0.453
     - 0
     - +0.106
     - 0
     - 0
     - die 1,086,490; 0 cells moved, 10 nets rerouted
     - :doc:`2026-12-24-chain-off-eco`
   * - top-final-14
     - smap
     - release 1.2.1
     - metal-only change on top-final-13's base; whole sign-off, SIGNOFF PASS, frozen 8 of 8, 104.79 mW, recorded
     - +0.072
     - 0
     - +0.076
     - 0
     - 0
     - 5,738,000; 0 cells moved, 119 nets rerouted
     - :doc:`2026-12-24-chain-off-eco`
   * - flat-11
     - smap_chain and smap
     - release 1.2.1
     - flat timing, routed; every port group within version 2
     - +0.073
     - 0
     - +0.048
     - n/a
     - n/a
     - least margin ft_in +0.007
     - :doc:`2026-12-24-chain-off-eco`
   * - release-1.2.1
     - smap_chain and smap
     - 3771a68, clean checkout, empty build/
     - make signoff (base of 1.2, metal-only change, sign-off), SIGNOFF PASS at both levels, frozen 8 of 8
     - +0.073 (flat)
     - 0
     - +0.048 (flat)
     - as chain-final-16 and top-final-14
     - 0
     - same DEF as top-final-14; base and partition DEF as release 1.2
     - :doc:`release-1.2.1/README`
   * - chain-final-17
     - smap_chain
     - 7359e18
     - routed at 6.25 ns, RTL of 1.2.1, budgets version 2; timing group only
     - -0.956
     - -12.23
     - +0.112
     - 0
     - n/a
     - die 1,086,490; 19 ends miss, write-back select
     - :doc:`2026-12-24-160mhz`
   * - top-final-15
     - smap
     - 7359e18
     - routed at 6.25 ns on chain-final-17's views; timing group only
     - -0.051
     - -0.051
     - +0.076
     - 0
     - n/a
     - 5,738,000; partition view's period -0.957
     - :doc:`2026-12-24-160mhz`
   * - flat-12
     - smap_chain and smap
     - 7359e18
     - flat timing at 6.25 ns; source of budgets version 3
     - -0.957
     - n/a
     - +0.086
     - n/a
     - n/a
     - scan_in -0.186 against version 2
     - :doc:`2026-12-24-160mhz`
   * - chain trials 1 to 8
     - smap_chain
     - scratch
     - routed repair rounds, synthesis effort, four RTL changes, port buffers, tree of strong buffers; timing group only
     - -0.048 to +0.189
     - n/a
     - +0.094 to +0.126
     - 0
     - n/a
     - see the record
     - :doc:`2026-12-24-160mhz`
   * - top trials 1 to 9
     - smap
     - scratch
     - early bank clocks, router price, scan enable slew, strong tree, partition clock delay, port buffers; timing group and flat run
     - -0.295 to +0.138
     - n/a
     - +0.071 to +0.084
     - 0
     - n/a
     - see the record
     - :doc:`2026-12-24-160mhz`
   * - chain-final-18
     - smap_chain
     - 0556da7
     - whole sign-off, SIGNOFF PASS, 26.63 mW, recorded (superseded)
     - +0.189
     - 0
     - +0.105
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-24-160mhz`
   * - top-final-16
     - smap
     - 0556da7
     - whole sign-off, SIGNOFF PASS, recorded (superseded)
     - +0.056
     - 0
     - +0.083
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-24-160mhz`
   * - flat-13
     - smap_chain and smap
     - 0556da7
     - flat timing, routed
     - +0.055
     - 0
     - +0.056
     - n/a
     - n/a
     - bc_* -0.344 against version 3
     - :doc:`2026-12-24-160mhz`
   * - chain-final-19
     - smap_chain
     - 3594f26
     - whole sign-off, SIGNOFF PASS, 26.97 mW, recorded
     - +0.133
     - 0
     - +0.111
     - 0
     - 0
     - die 1,086,490
     - :doc:`2026-12-24-160mhz`
   * - top-final-17
     - smap
     - 3594f26
     - whole sign-off, SIGNOFF PASS, 125.32 mW, recorded
     - +0.022
     - 0
     - +0.073
     - 0
     - 0
     - 5,738,000
     - :doc:`2026-12-24-160mhz`
   * - flat-14
     - smap_chain and smap
     - 3594f26
     - flat timing at 6.25 ns, routed; every port group within version 3; at 7.27 ns setup +1.042
     - +0.022
     - 0
     - +0.053
     - n/a
     - n/a
     - least setup margin rst_n +0.159, ft_in +0.432
     - :doc:`2026-12-24-160mhz`
   * - release-2.0
     - smap_chain and smap
     - c756d66, clean checkout, empty build/
     - make signoff, SIGNOFF PASS at both levels (30 and 31 checks), then make handoff
     - +0.022 (flat)
     - 0
     - +0.053 (flat)
     - as chain-final-19 and top-final-17
     - 0
     - same DEF and netlists as chain-final-19 and top-final-17; 17 min 9 s
     - :doc:`release-2.0/README`
   * - drc-extra-2.0
     - smap
     - c756d66 (top-final-17)
     - the kit's extra DRC rules on the top, partitions as black boxes: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 85 min 30 s
     - :doc:`release-2.0/README`
   * - chain-final-20
     - smap_chain
     - fdb3b27, recorded again on 820950d
     - whole sign-off, SIGNOFF PASS (29 checks), 27.08 mW, recorded; the first 2.1 partition with the self-test
     - +0.028
     - 0
     - +0.123
     - 0
     - 0
     - die 1,136,925
     - :doc:`2026-12-24-self-test`
   * - top-final-18
     - smap
     - fdb3b27
     - whole sign-off, SIGNOFF PASS (30 checks), 126.91 mW, recorded; gatesim then failed on the SRAM models' key match (fixed in the bench); flat: samples, scan_out in func and in shift past version 3
     - +0.076
     - 0
     - +0.074
     - 32
     - 0
     - 6,030,336
     - :doc:`2026-12-24-self-test`
   * - top trials 9-22
     - smap
     - 1d5931f to 820950d, scratch checkouts
     - routed, --only slack,electrical,corners and flat timing; 14 layouts, see the record
     - -0.327 to +0.177
     - n/a
     - +0.067 to +0.085
     - n/a
     - n/a
     - 6,030,336
     - :doc:`2026-12-24-self-test`
   * - top-final-19
     - smap
     - 820950d
     - whole sign-off, SIGNOFF PASS (30 checks), 126.88 mW, recorded
     - +0.141
     - 0
     - +0.079
     - 0
     - 0
     - 6,030,336
     - :doc:`2026-12-24-self-test`
   * - flat-15
     - smap_chain and smap
     - 820950d
     - flat timing at 6.25 ns, routed; every port group within version 3 but scan_out in func (-0.673); at 7.27 ns setup +1.047
     - +0.027
     - 0
     - +0.079
     - n/a
     - n/a
     - least other setup margin bist_done +0.184, hold ft_in +0.043
     - :doc:`2026-12-24-self-test`
   * - scan-pin trials
     - smap_chain and smap
     - 3165516 to 6680d58, scratch checkouts
     - partition scan pins at the ends of the north edge: two partition layouts and their tops, --only runs and flat timing; the first read 27.64 mW a partition and was not kept, see the record
     - +0.010 to +0.263
     - n/a
     - +0.061 to +0.114
     - n/a
     - n/a
     - die 1,136,925 and 6,030,336
     - :doc:`2026-12-24-self-test`
   * - chain-final-21
     - smap_chain
     - 6680d58
     - whole sign-off, SIGNOFF PASS (29 checks), 26.87 mW, recorded; scan_in at the west end and scan_out at the east end of the north edge
     - +0.040
     - 0
     - +0.114
     - 0
     - 0
     - die 1,136,925
     - :doc:`2026-12-24-self-test`
   * - top-final-20
     - smap
     - e9f62a3
     - whole sign-off, SIGNOFF PASS (30 checks), 125.56 mW, recorded; on chain-final-21's views, no buf_1 at the partition clock pins
     - +0.210
     - 0
     - +0.059
     - 0
     - 0
     - 6,030,336
     - :doc:`2026-12-24-self-test`
   * - flat-16
     - smap_chain and smap
     - e9f62a3
     - flat timing at 6.25 ns, routed; every port group within version 3 at all four instances; at 7.27 ns setup +1.059
     - +0.039
     - 0
     - +0.061
     - n/a
     - n/a
     - least setup margin rst_n +0.289, least hold margin ft_in +0.032
     - :doc:`2026-12-24-self-test`
   * - chain-final-22
     - smap_chain
     - d822e11
     - whole sign-off, SIGNOFF PASS (29 checks), 26.97 mW, recorded; self-test compares from the read registers, core sized at 53.04% from the first 2.2 netlist
     - +0.064
     - 0
     - +0.107
     - 0
     - 0
     - die 1,109,531
     - :doc:`2026-12-25-area-recovery`
   * - top-cts-1
     - smap
     - f3bdd84
     - stopped after the clock tree: fast-corner bound 0 ns not met (u_chain2 +0.025 ns after u_chain1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,857,938
     - :doc:`2026-12-25-area-recovery`
   * - top-cts-2
     - smap
     - c3a6fd6
     - stopped after the clock tree: a third buffer for the fast bound left u_chain3 0.047 ns off its slow target
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,857,938
     - :doc:`2026-12-25-area-recovery`
   * - top-final-21
     - smap
     - 3ba9b80
     - whole sign-off, FAIL on drc alone (TM2.bR, one marker in the sample band), 126.48 mW
     - +0.144
     - 0
     - +0.051
     - 0
     - 1 (sign-off)
     - 5,857,938
     - :doc:`2026-12-25-area-recovery`
   * - top-final-22
     - smap
     - e94323b
     - whole sign-off, SIGNOFF PASS (30 checks), 126.48 mW, recorded; TopMetal2 straps from 24 um, 28 um sample band
     - +0.052
     - 0
     - +0.048
     - 0
     - 0
     - 5,857,938
     - :doc:`2026-12-25-area-recovery`
   * - flat-17
     - smap_chain and smap
     - e94323b
     - flat timing at 6.25 ns, routed; every port group within version 3 at all four instances, least hold margin +0.056 (smp_*); at 7.27 ns setup +1.034
     - +0.014
     - 0
     - +0.048
     - n/a
     - n/a
     - least setup margin bist_done +0.046
     - :doc:`2026-12-25-area-recovery`
   * - chain-final-23
     - smap_chain
     - ccab392
     - whole sign-off, SIGNOFF PASS (30 checks with the record), the layout of chain-final-22 with the testbench of 2.3 (ht40, test_mode_edges)
     - +0.064
     - 0
     - +0.107
     - 0
     - 0
     - die 1,109,531
     - :doc:`2026-12-25-tone-rotation`
   * - top-final-23
     - smap
     - ccab392
     - whole sign-off, FAIL on the record alone (8,705 synthesis cells against 9,060), 126.33 mW; RTL with the 40 MHz tone rotation
     - +0.090
     - 0
     - +0.071
     - 0
     - 0
     - 5,857,938
     - :doc:`2026-12-25-tone-rotation`
   * - flat-18
     - smap_chain and smap
     - ccab392
     - flat timing at 6.25 ns on top-final-23; FAIL: bist_done -0.023 ns against its version-3 setup budget at u_chain0 in both modes
     - +0.063
     - 0
     - +0.056
     - n/a
     - n/a
     - bist_done -0.023
     - :doc:`2026-12-25-tone-rotation`
   * - top-final-24
     - smap
     - df0283a
     - whole sign-off, SIGNOFF PASS (30 checks), 126.46 mW, recorded; self-test result registers over their partition pins
     - +0.161
     - 0
     - +0.071
     - 0
     - 0
     - 5,857,938
     - :doc:`2026-12-25-tone-rotation`
   * - top-trial-25
     - smap
     - df0283a
     - routed and extracted, flat only, taken back: partition clock aim 0.04 ns later; smp_* hold +0.039, flat setup -0.038 on the self-test compare
     - -0.038 (flat)
     - n/a
     - +0.074 (flat)
     - 0
     - n/a
     - 5,857,938
     - :doc:`2026-12-25-tone-rotation`
   * - top-trial-26
     - smap
     - df0283a
     - routed and extracted, flat only, taken back: one buf_1 more on every sample and eastmost feedthrough output; bc_* -0.025 against version 3
     - +0.063 (flat)
     - n/a
     - +0.056 (flat)
     - 0
     - n/a
     - 5,857,938
     - :doc:`2026-12-25-tone-rotation`
   * - flat-19
     - smap_chain and smap
     - df0283a
     - flat timing at 6.25 ns on top-final-24, both modes; every port group within version 3 at all four instances; smp_* and ft_out under the +0.05 ns hold goal; at 7.27 ns setup +1.083
     - +0.063
     - 0
     - +0.071
     - n/a
     - n/a
     - least setup margin bc_* +0.071, least hold margin smp_* +0.035
     - :doc:`2026-12-25-tone-rotation`
