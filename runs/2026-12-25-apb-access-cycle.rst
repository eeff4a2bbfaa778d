APB access cycle after a short idle gap
=======================================

The interface's "Registers" section gave the core cycle that performs an APB
access as counted from the ``pclk`` edge that ends the access's setup phase.
That holds only when two or more idle ``pclk`` cycles come before the access.
The ``pclk`` side of ``smap_apb`` raises the request only once the previous
handshake has returned to zero (the start term waits for the synchronized
acknowledge to fall). After a shorter gap that return is often still under
way, so the request, and the whole access with it, moves one or two ``pclk``
edges later. The access-time table in "APB transfers" already allowed for this.
The design is unchanged, and the sentence now counts from the edge at which the
request is raised.

The return to zero takes this long at 137.5 MHz and 50 MHz. The request falls
at the finishing edge F. The core side sees it two or three ``clk`` edges later
and drops the acknowledge one edge after that, 14.5 to 29 ns after F. The
``pclk`` side takes the low acknowledge at F+1 or F+2 and has it through its
synchronizer at F+2 or F+3, so a request can rise at F+3 at the earliest. With
no idle cycle the setup phase ends at F+2, and with one idle cycle at F+3.

Check
-----

A scratch simulation of ``smap_apb`` alone on RTL (not kept in the project)
ran a read of ID and then a write of BIST_CTRL after 0 to 4 idle ``pclk``
cycles, 400 times at each gap, with the ``pclk`` period moved by up to 41 ps
between accesses so that its phase against ``clk`` drifts. The clock gate cell
was a behavioural latch. The table counts ``pclk`` edges from the end of the
write's setup phase to the edge that raised the request.

===================== ================================ =========================
idle ``pclk`` cycles  request raised, edges late       performed as the text says
===================== ================================ =========================
0                     1 (56 times), 2 (344 times)      400 of 400
1                     0 (54 times), 1 (346 times)      400 of 400
2, 3, 4               0 (400 times each)               400 of 400
===================== ================================ =========================

In every access the write was performed in the cycle after the second ``clk``
edge that followed the request's edge. Counted from the end of the setup phase
as before, it came 2 to 6 core cycles late with no idle cycle and in 346 of 400
accesses after one idle cycle.

Not checked
-----------

The run had no delays, so the case of "one cycle later, as the synchronizer
resolves" did not occur. Only ``smap_apb`` was simulated, and the testbench
was not changed or run for this correction.
