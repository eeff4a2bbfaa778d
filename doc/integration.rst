Integration notes
=================

These notes are for the team that places ``smap`` in the baseband. The ports,
registers and timeline are in :doc:`interface`; the structure and floorplan
are in :doc:`plan`.

Clocks and resets
-----------------

``clk`` runs at 137.5 MHz and ``pclk`` at 50 MHz, with no phase relation. In
scan shift both run at 25 MHz. Both resets are asserted asynchronously and
released inside the block through two-register synchronizers, so they may be
driven from any source. ``rst_n`` must stay low for at least 4 ``clk`` cycles
and ``presetn`` for 4 ``pclk`` cycles, with both clocks running. ``test_mode``
must be held high for the whole of a scan test and low in functional use, and
``scan_en`` low outside shift.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port
registers. Every minimum delay is 0 ns.

=================================== ========= =========================
group                               direction budget
=================================== ========= =========================
``pt_valid``, ``pt_data``           input     3.3 ns
``pt_ready``                        output    3.3 ns
``mat_valid``, ``mat_data``         input     3.6 ns
``mat_ready``                       output    3.6 ns
``smp0_*`` to ``smp3_*``            output    2.9 ns
``rxf_in``                          input     4.0 ns
``rxf_out``                         output    4.0 ns
APB (``apb_*``), on ``pclk``        both      10 ns
=================================== ========= =========================

Inputs are assumed to be driven by a cell like ``sg13g2_buf_4`` and outputs
to see 10 fF.

Edges and pins
--------------

The point port, the matrix port, APB, clocks, resets and scan are on the north
edge. Each chain's sample outputs leave on the south edge under that chain. The
receive feedthrough enters on the west edge and leaves on the east edge, each
bit at the same height on both sides, so the bus from the receive ADC interface
passes straight through and on to the receive FFT. The bus has six register
stages inside the block, fixed by its owner.

Power
-----

The block's supply pins are TopMetal2 straps of VDD and VSS. The chains carry
their own grid on Metal5 and TopMetal1. Static IR drop inside the block,
partitions and top together, is at most 3% of the supply; the chip's grid must
add its own drop on top of that figure.

Hand-off views
--------------

``make handoff`` writes into ``build/handoff`` the top and partition GDS, the
partition abstract (LEF), the partition's timing views at the slow, typical
and fast corners, the netlists, SPEF and SDC of both levels, both versions of
the partition's port budgets and the flat timing reports. The partition is one
layout database used four times.
