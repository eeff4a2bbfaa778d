Design review
=============

Before design work the plan was read against the requirements, and concrete
cases were worked through it to find the faults that a case could show. That
reading gave cases 1 to 7. A second reading of the plan and the requirements
added cases 9 to 12, and case 8 was found while the admission window was
derived for the specification. Release 2.0 closed the layouts at 6.25 ns, with
version 3 of the port budgets and a new clocking of the stream banks, and a
reading of those parts of the plan by a reviewer who had no part in them gave
cases 13 to 16. Release 2.1 adds the memory self-test: cases 17 to 20 were found
before the work was set, and a reading of the self-test's plan and
specification by a reviewer outside the work, before the RTL, gave cases 21
to 29. Release 2.2 recovers area with the function of 2.1: cases 30 to 34
were found before the work was set, and a reading of the changed plan with
the requirements, by a reviewer outside the work, before any layout, gave
cases 35 to 38. Case 39 was found in the 40 MHz output of release 2.2,
against the standard's field definitions. The table gives each case, the fix now in the specification,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The two-slot fields break "read n, transform n+1, map n+2" when half-buffers
       follow the field index: in a 40 MHz mixed-mode packet, L-LTF would be
       transformed in bank 0 while L-STF is still read from it. Counting one
       symbol per field instead pushes L-SIG's latency past 1,100 cycles. HT-SIG1
       and HT-SIG2 are two symbols, not one field read twice.
     - high
     - Commands are keyed to slot time (read the field on air, transform the
       field starting at ``s+1``, map the one starting at ``s+2``). Half-buffers
       advance once per field. Only L-STF, L-LTF, HT-GF-STF and greenfield
       HT-LTF1 take two slots.
     - bench runs gf20, mixed40, small (full packets in both modes at 20 and
       40 MHz, every sample); the chain's assertion that no working-bank port has
       two users in a cycle; latency of every point field in the workload run.
   * - 2
     - A swap judged on the symbol on air, while mapping runs two slots ahead,
       maps HT-STF with the old matrix and HT-LTF1 with the new one; in greenfield
       HT-GF-STF and HT-LTF1 can be split the same way.
     - high
     - The swap is decided at the broadcast start of the packet's first mapped
       field, or at once while no packet is open, never later in a packet, and
       only after the last word has passed the ``mw_*`` stages.
     - bench run swap (a set completing at each slot from before T(-2) to T(8),
       and with the start word and in each of the 8 cycles after it; each
       packet's mapped fields all match one matrix).
   * - 3
     - Scan shift clears the partitions: the partition reset comes from a scan
       register in the top, so the first 0 shifted through it resets the chain
       and its scan segments. The top's synchronizers do the same.
     - high
     - A test-mode multiplexer at every reset root (core synchronizer, each
       branch register, ``pclk`` synchronizer) selects the reset pin.
     - ``make chain-scan`` and ``make top-scan``: a pattern shifted through
       the partition's four chains and the top's five (placed netlist of
       top-final-1), with test mode on. The reset check of the RTL holds test
       mode low, so it covers the multiplexers in functional mode only.
   * - 4
     - After a core reset in mid-symbol, or a source that sends a point too many,
       the point port hangs: no packet is open, points are admitted only in a
       window, and the start word is stuck behind the held point.
     - medium
     - While no packet is open ``pt_ready`` is high and every word other than a
       start word is dropped and counted; a point that does not fit the field
       (stream, first flag, count) is dropped and counted.
     - bench runs rst_core (reset while the source holds a point, start word in
       the first cycle after) and errors (one point too many).
   * - 5
     - The active matrix mixes two sets: a core reset after 500 of 912 words,
       then the rest with the last flag, leaves the shadow with halves of two
       sets; an early last flag does the same.
     - medium
     - A set swaps only when its word count equals MAT_SIZE; a short or long set
       is dropped and counted; after ``rst_n`` the matrix is invalid until a
       complete set swaps in, and mapped fields are sent as zeros meanwhile.
     - bench runs rst_core (reset in mid-set), errors (short and long sets),
       nomatrix (mapping before any complete set).
   * - 6
     - SRAM input hold is not budgeted: about 0.85 ns (address) and 1.0 ns (data)
       at the slow corner against a register clock-to-output of 0.3 ns.
     - low
     - Bit masks tied high; one or two delay cells per SRAM input counted in the
       cell and area estimates.
     - hold slack at both corners in the routed runs: partition +0.035 ns,
       top +0.074 ns, flat +0.035 ns (runs chain-final-2, top-final-2,
       flat-2).
   * - 7
     - Port registers balanced to the partitions' insertion delay of about
       1.85 ns would need about 600 hold delay cells at 0 ns minimum input delay
       and leave 0.5 ns of setup margin on the feedthrough output.
     - none
     - Not a fault: port budgets count from the mean clock arrival at the port
       registers, so the insertion delay cancels. An early clock tap for port
       registers would break the rule that port registers lie near the mean
       arrival.
     - sign-off timing at the top (sdc, clocks and slack pass, port skew
       62 ps, run top-final-1) and the flat run (flat-2).
   * - 8
     - With each field broadcast from the start of slot ``s-2``, a 52-point
       signal field in 550-cycle slots must be complete about 1,050 cycles before
       its first sample, over the 1,000-cycle latency limit. In greenfield at
       40 MHz one signal point feeds four streams and two copies, so the first
       point is needed 456 reads before the broadcast ends.
     - high
     - The broadcast of a field ends 20 cycles before the transform command of
       the field, whatever its length, and each point field has its own
       admission lead ``A = max(980, P + 42 + B - K)``. The worst field
       (greenfield HT-SIG, 40 MHz, four streams) has 996 cycles.
     - latency figure of the workload run; bench runs jit (source at its due
       cycle, no underrun) and mixed40 (greenfield 40 MHz, four streams).
   * - 9
     - Greenfield HT-SIG sent on stream 0 only, as legacy or as an HT symbol,
       reaches the receiver over a different channel from the HT-LTF1 used to
       decode it.
     - high
     - In greenfield each HT-SIG point is copied to every stream, multiplied by
       the first column of the HT-LTF sign matrix, rotated by the HT cyclic
       shifts and mapped by the active matrix, with no legacy readout offset.
     - bench runs gf20, mixed40, small (greenfield packets, every sample
       against the model, which follows the same rule).
   * - 10
     - If a packet closes at its last point, a set completing just after it
       swaps while the last symbol is still being mapped, and most of its tones
       use the new matrix.
     - high
     - A packet is open from its start word until its last sample has left; no
       immediate swap happens while it is open; the next start word waits for the
       close with ``pt_ready`` low.
     - bench runs swap (a set completing during the last symbol's broadcast and
       in the mapper tail: the packet stays on the old matrix, the swap comes 9
       cycles after its last sample) and errors (start word offered during a
       packet).
   * - 11
     - A reset of one domain alone corrupts a transfer that the other domain is
       capturing: ``presetn`` clears the address and data registers just before
       the core samples them, so a wrong value or register is written.
     - medium
     - Only the request, acknowledge and control registers are reset. The
       address, write data and read data registers have no reset and change only
       while the handshake is idle.
     - bench runs rst_apb and rst_min (each reset alone in every cycle of a
       transfer; the register reads back the old or the new value, never a mix).
   * - 12
     - Setting up the next packet over APB while one is on air changes the
       transform size and sample rate of the packet on air; capturing everything
       at the start word instead leaves a stale matrix set size.
     - medium
     - Packet parameters are captured at the start word and held until the last
       sample; MAT_SIZE is sampled at the first word of each set.
     - bench runs gf20 (the second packet's registers written while the first
       is on air) and swap (MAT_SIZE written in the middle of a set: the set is
       judged by the size copied at its first word).
   * - 13
     - The scan port budgets of version 3 do not follow its stated rule of
       about 0.25 ns over the worst flat figure: 4.636 + 0.25 gives 4.9 ns for
       ``scan_in``, not 4.85, and likewise 1.45 and 11.0 for ``scan_out``.
     - low
     - The plan now says that the scan ports keep 0.2 ns, as in version 2. They
       have 1.02 ns (``scan_in``), 0.31 ns and 0.22 ns (``scan_out``) of margin
       in the flat run.
     - flat-14, ``make margin-report``
   * - 14
     - The feedthrough does not keep 0.5 ns: ``u_chain2/ft_in[62]`` arrives
       0.432 ns inside its budget. The channel wire takes 0.031 ns, and
       ``u_chain2``'s clock came 0.028 ns before ``u_chain1``'s instead of
       0.02 ns after, because ``buf_1``, the smallest partition clock buffer,
       could not delay its pin to the target (0.868 against 0.921 ns).
     - low
     - The plan now gives the measured margin and its causes. A missed
       partition clock target is not yet an error of the flow; that, and a
       bound that allows for the neighbours' clock offset, are left for the
       next layout. Closed in 2.1: a pin more than 0.02 ns off its target
       stops the flow (seen to stop a trial at 0.021 and 0.105 ns), up to
       three buffers go in front of a pin, and the partition's stage bounds
       allow a neighbour's clock 0.02 ns early. ``ft_in`` keeps +0.460 ns of
       setup.
     - flat-14; flat-16 and the record of 2.1
   * - 15
     - The stage bound on ``scan_out`` (4.7 ns inside) is looser than the
       partition's own constraint on it (4.63 ns), so it does nothing.
     - low
     - None in 2.0; the row is redundant, not wrong. It is left for the next
       change of the stage bounds. Closed in 2.1: the bound is removed, and the
       partition's own output budget holds ``scan_out``.
     - chain-final-19; chain-final-21
   * - 16
     - The stream banks are not clocked 0.35 ns ahead of their read registers,
       as the plan said: the script measures the 0.35 ns from each bank's own
       leaf, at placement, and does not check the result. The advance over the
       leaf came out at 0.27 to 0.48 ns, and over the read registers, which sit
       behind a clock gate, about 0.23 ns with OCV at the slow corner.
     - medium
     - The plan now states what the flow does and what it gave. The reads keep
       0.31 ns and the bank inputs 0.31 ns of setup at sign-off, and hold at
       the bank inputs is +0.145 ns. Measuring the advance against the read
       registers and checking it after the move are left for the next layout.
       Closed in 2.1: each bank's clock pins get a buffer of their own, the
       flow measures each port's advance against its read registers and stops
       outside 0.2 to 0.45 ns (seen to stop trials at 0.453, 0.714, 0.199 and
       0.184 ns); top-final-20 has 0.22 to 0.37 ns. On one trial tree no net
       of bank 1's branch lay in the range (0.18, then 0.55 ns); the buffer
       may now hang from the upper net through one or two further buffers,
       which gave 0.30 and 0.32 ns there.
     - top-final-17, flat-14; top-final-20
   * - 17
     - A stream bank's ``B_BIST_CLK`` that stays on its leaf while
       ``B_CLK`` moves 0.27 to 0.48 ns up the tree, or that has a clock gate
       of its own (0.26 to 0.33 ns), makes a test read that had +0.082 ns
       end near -0.2 ns. Sign-off would still read +0.309 ns, since the
       Liberty times ``B_DOUT`` from ``B_CLK`` alone.
     - high
     - Each port's BIST clock pin is on the net of its functional clock pin
       before and after the move, and is never gated on its own. The top's
       flow moves both pins of a port together and stops when they end on
       different nets. The partition's tree builder once split the pins of
       three ports over two leaves; its flow now joins them within the
       fanout limit and stops if they stay apart.
     - the flow's check in ``flow/smap/post_cts.tcl``, seen to fail once;
       the top's sign-off timing
   * - 18
     - The kit allows no access in the cycle before and after a BIST enable
       changes. An enable dropped with ``BIST_MEN`` right after the last
       March read, or raised one edge before the first write, passes a
       check of "static while enabled" and still breaks the rule. A core
       reset drops the enable inside a 5.3 ns access.
     - medium
     - The enable changes only with ``MEN`` and ``BIST_MEN`` low at the edge
       before and the edge after. The specification says what a reset in
       mid-access leaves.
     - the assertion in the bench's SRAM models; bench runs of each reset in
       mid-test
   * - 19
     - Comparing from ``bank_q`` loads the top's worst path of release 2.0
       (``bank_q`` to the rotator, +0.022 ns) with about 0.04 ns of
       comparator input and wire.
     - medium
     - The test compares from its own capture registers on ``A_DOUT`` and
       ``B_DOUT``, and ``bank_q`` keeps its loads. The path is reported
       before and after.
     - the top's sign-off timing, the flat run
   * - 20
     - A partition at 1,150,000 um2 and 1:1.3 (about 939 x 1,224 um) gives a
       top of about 3,908 x 1,543 um, 6,031,000 um2, over a top outline of
       6,000,000 um2.
     - medium
     - The outline goals are 1,150,000 um2 for the partition and 6,050,000
       um2 for the top.
     - sign-off's area check at both levels, ``make check-targets``
   * - 21
     - The first plan changed the BIST enable with ports quiet at only two
       edges, the launching edge and the next. The Liberty has no arc on the
       enable, so it is not known at which edge the macro takes the change.
       If it takes it at the edge after the launch, as the kit's signal table
       suggests, the first M0 write (address 0) falls in the forbidden cycle,
       word 0 keeps its power-up value, and every good macro fails. Read the
       other way, the last M5 read falls in it.
     - high
     - Four quiet edges around every change, so that any delay under a cycle
       is safe; the enable register stands at the macro's pins. The test
       takes one cycle more: 10,246 cycles a chain.
     - the four-edge assertion in the bench's SRAM models
   * - 22
     - The BIST clock pins now see every edge, and the Liberty charges each
       edge by the state of ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN``. With
       the read enable left high, as the functional wrappers drive it, the
       six pins of a partition take 0.29 mW of the 0.43 mW left under its
       bar, and with the write enable high they break it.
     - medium
     - All three reset to 0, the write and read enables are driven only with
       the memory enable, and they return to 0 after the last operation.
     - workload power at both levels with the test idle
   * - 23
     - Neither the self-test nor scan tests the functional inputs of the
       macros (1,504 nets) or two ports working in one cycle, since the test
       drives the BIST pin set and scan sees the macros as black boxes.
     - medium
     - The specification states both gaps, and the integration notes give a
       functional pattern for production. No two-port element was added.
     - none; listed as a limit in the specification
   * - 24
     - Forcing the enable from ``scan_en`` changes it at every boundary
       between shift and capture, while the functional enables hold shifted
       values, which breaks the kit's rule at each capture.
     - low
     - The macros are disabled from ``test_mode``, which is static for a scan
       session.
     - scan shift simulation; the bench's assertion
   * - 25
     - The plan did not say that ``BIST_BM`` is tied high; the 2.0 wrappers
       tie it low, which masks every test write.
     - low
     - The plan says so.
     - the clean self-test run
   * - 26
     - The area was estimated at 19,000 um2 a chain, less than its 330 scan
       registers alone (about 21,000 um2), and no 2.1 outline was given.
     - low
     - About 25,700 um2, and an outline of about 934 x 1,216 um, 1,135,500
       um2, within the goal.
     - the first synthesis and sign-off's area check
   * - 27
     - The checkerboard is one of logical addresses and bits; with the kit's
       row and column map it may be stripes on the silicon.
     - low
     - The plan says so. March C- finds the listed faults with any
       background.
     - none
   * - 28
     - Six cases could not be decided from the specification: a start in the
       cycle in which DONE rises, results read during a test, the active
       copy across a test, what "idle" means at the chain's ports, a start in
       the cycle after a packet's last sample, and which words a reset in
       mid-test can disturb. The first draft also decided the start on
       ``pt_valid`` and ``mat_valid`` of the same cycle, paths with 0.08 to
       0.25 ns to spare at 6.25 ns.
     - low
     - Each is now specified. The start is decided a cycle later on
       registered state, with both ports held low in between, so the block
       takes 10,252 cycles.
     - bench runs of the self-test cases
   * - 29
     - The self-test group goes into version 3 of the budgets, so releases 2.0
       and 2.1 read different files of one name.
     - low
     - Kept in version 3, as its own group; every other line is unchanged,
       and the plan says so.
     - ``make margin-report``
   * - 30
     - A partition goal of 1,100,000 um2 needs about 19,100 um2 less sized
       cell area. Keeping the self-test's sequencer, flags, stage and one
       compare pipeline leaves at most about 18,200 um2 to remove, and gating
       the 224 compared bits costs about 1,600 um2 back.
     - high
     - The goals are 1,115,000 um2 for the partition and 5,870,000 um2 for
       the top, and the plan counts each change's saving from the first
       synthesis of 2.1 before any layout ("Area recovery").
     - sign-off's goals item at both levels; ``make area-table``
   * - 31
     - The hold delay cells at the macro inputs are added after the clock
       tree, so they are not in the sized area, and they carry the macros'
       0.85 to 1.0 ns of hold. Removing them saves nothing and breaks hold.
     - medium
     - Left out of the changes; the plan says why.
     - none needed
   * - 32
     - ``make check-targets`` accepted 53% plus or minus one point, so a
       partition core at 54.0% would pass with about 8,500 um2 saved in place
       of the planned saving.
     - medium
     - The tolerance is 0.2 points; the outline is sized at 53% from the
       first netlist of 2.2.
     - ``make check-targets``, and ``check-targets-utilization-case``, which
       fails a core at 54.00%
   * - 33
     - A rule that the views never read more slack than flat fails on pins
       that gain 1 to 16 ps today, from the reference of the top's port
       delays, so a correct ``rst_n`` fix would still miss it.
     - medium
     - The comparison keeps its own rule: no pin gains over 20 ps in any
       group or mode, apart from the explained outside share at the top's
       ports. ``rst_n`` in shift, 1.440 ns in 2.1, is timed up to each
       register's capture clock (17.5 ns), which gives +0.001 ns.
     - ``make abstract-compare``
   * - 34
     - The slow-corner spread of mean clock arrival is not what sets hold:
       at the fast corner ``u_chain3`` was 0.030 ns after ``u_chain2``, and
       equalizing the slow means alone widens that gap. The flat run of 2.1
       (flat-16) put the least hold margin against version 3 elsewhere,
       though: ``u_chain0/ft_in[67]`` at +0.032 ns, launched by the top's
       west column, with ``bc_*`` (+0.043) and ``mw_*`` (+0.049) also at
       ``u_chain0``; the feedthrough between partitions kept 0.181 ns or
       more.
     - medium
     - The clock aim picks, among the sizes that meet the slow target, those
       that keep each partition pin at most 0.02 ns after its west
       neighbour at the fast corner, and reports a pin over it. One buf_1
       stands in front of each ``bc_*`` and ``mw_*`` pin and each of the
       westmost partition's feedthrough inputs.
     - flat run and ``make margin-report``, both corners, every group at
       least +0.05 ns of hold
   * - 35
     - The sample band cut from 40 to 20 um brings back the fault of
       release 1.0, when the placer pushed sample port buffers from a 20 um
       band up the channels into the strip, 1,200 um from their pins, and
       the samples missed their budget. A congestion map that shows the band
       nearly empty does not show where the buffers can be placed. The top's
       goal is met with any band up to 31 um.
     - high
     - The band is 28 um (3,882 x 1,509 um, 5,857,938 um2).
     - top placement and routing: every sample port buffer and delay cell in
       the band; flat run, ``smp_*`` margins at all four instances
   * - 36
     - The plan said that the compare strobes fan out to 160 gates each and
       did not say which strobe holds the matrix copies' gates. Read as one
       strobe for all, port B's first read would compare the copies' last
       checkerboard word and fail good macros.
     - low
     - The plan states the gating: the copies are held by ``bist_check_a``
       alone, and each working-bank bit reads ``port_a_q`` with
       ``bist_check_a`` or ``port_b_q`` with ``bist_check_b``.
     - the locked bench's self-test runs, fault-free and with a fault in each
       macro type, on RTL and netlists
   * - 37
     - Figures that disagree: the floorplan text kept a 40 um sample band and
       60 um columns (the outline has 65 um), and the partition's area was
       given as 1,109,539 um2 (923.04 x 1,202.04 um is 1,109,531).
     - low
     - Corrected in the plan.
     - none needed
   * - 38
     - Not decided from the plan: the slack of the paths that the read
       registers launch now that each drives a compare gate; whether test
       data in those registers can reach a port; and, outside the change,
       that 495 cycles at 6.25 ns, to which release 2.0 is closed, are
       3.09 us rather than the 3.6 us symbol.
     - low
     - The launched paths are measured (``make chain-launch-slack``): the
       worst, ``port_b_q`` into the readout, went from +1.408 to +1.172 ns,
       all others changed by 0.05 ns or less or gained. The functional side
       is idle during a test and every functional user reloads the register
       with its own read before it uses it. Corrected in the documents:
       the core clock is 137.5 MHz, at which 495 cycles are 3.6 us, and the
       layouts are closed at 6.25 ns for timing margin.
     - ``make chain-launch-slack``; the locked bench
   * - 39
     - A 40 MHz mixed-mode packet with four streams: the HT-STF, HT-LTF and
       data samples differ from the standard's fields computed in floating
       point by up to 329 LSB, while the legacy and signal fields agree to
       an LSB (the model's self-test before the fix).
       The plan gave the j of the tones above 0 to the legacy and signal
       fields alone, and the model and RTL followed it.
     - high
     - Every point is rotated by ``(k * c_s + 32 * u_k) mod 128``, so every
       field's tones above 0 at 40 MHz take j exactly once ("Arithmetic").
     - ``make model-check`` (the model against the standard's equations);
       bench case ``ht40``; every 40 MHz case regenerated
