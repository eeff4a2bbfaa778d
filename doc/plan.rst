Mudminnow-SMAP plan
===================

Mudminnow-SMAP is the transmit spatial mapper of a four-stream 802.11n access
point baseband, built on IHP SG13G2 with a core clock of 137.5 MHz. It takes
constellation points one stream at a time, holds them in four stream banks, and
broadcasts them tone by tone to four identical chain partitions. Each chain
multiplies the points by its row of the steering matrix, runs a 64- or
128-point IFFT and reads out the cyclic prefix and samples at the transmit
sample rate. The top level also generates the legacy and HT preambles, applies
the per-stream HT cyclic shifts, takes new matrices from the beamforming unit,
and carries the receive front end's 104-bit bus through all four partitions.

The ports, registers and timeline are in :doc:`interface`. This page gives the
structure, the arithmetic, the floorplan, the clocks and the test plan.

RTL freeze
----------

The RTL is frozen at commit f080c9d, after the first routed runs and sign-off
of both levels. From here on an RTL change needs a reason from a report, a
worked case or a failing test, and is recorded with it in ``runs/``. The
clock gates and SRAM enables of release 1.1 take their reason from the power
estimate of release 1.0 (:doc:`power`).

Levels and names
----------------

============== ================================================================
item           value
============== ================================================================
top level      ``smap``
partition      ``smap_chain``, instances ``u_chain0`` to ``u_chain3`` west to east,
               one netlist and one layout database
core clock     ``clk``, 137.5 MHz, closed at 6.25 ns in mode ``func`` for timing
               margin; 40 ns in mode ``shift``
APB clock      ``pclk``, 20 ns in ``func``, asynchronous; 40 ns in ``shift``
modes          ``func`` and ``shift``; scan capture is timed as ``func``
resets         ``rst_n`` (core), ``presetn`` (APB)
sizing         ``LANES`` of ``smap_chain``, 1 or 2, set in its RTL after the
               first synthesis and never overridden
============== ================================================================

Pipeline
--------

The output is a grid of slots (:doc:`interface`, "Packet timeline"). At slot
``s`` the sequencer in the top issues up to three commands, all keyed to slot
time: read out the field on air, transform the field whose first slot is
``s+1``, and broadcast and map the field whose first slot is ``s+2``. The
broadcast of a field is placed at the end of its slot rather than at the start,
so that a short field (52 points in a 550-cycle slot) does not need its points
earlier than a long one. All four chains receive the same commands through
equal register stages and stay in lockstep.

Each chain splits its two working banks into four half-buffers, taken in the
order bank 0 low, bank 1 low, bank 0 high, bank 1 high, one per field. In one
slot a bank serves either one transform (port A reads, port B writes) or one
map (port A writes) plus one readout (port B reads). The transform of a field
never shares a bank with the field on air.

Example, mixed mode at 40 MHz with two streams: L-STF takes half 0 and slots 0
and 1, L-LTF half 1 and slots 2 and 3, L-SIG half 2 and slot 4. In slot 3 the
chain reads L-LTF from bank 1 port B, transforms L-SIG in bank 0, and maps
HT-SIG1 into bank 1 high through port A.

Cycle budgets at 40 MHz with the short guard interval and four streams:

=================================================== ====== ======
budget                                              cycles limit
=================================================== ====== ======
broadcast of one symbol (4 x 114) plus mapper tail  456+10 495
transform, ``LANES=1`` (3 passes of 8, 4, 4 points) 448+42 492
transform, ``LANES=2`` (2 passes of 16, 8 points)   256+42 492
readout (144 samples, 16 every 55 cycles)           495    495
latency, source always ready                        980    1,000
=================================================== ====== ======

The transform engine reads and writes one point per cycle. A pass loads a
group of points into registers, runs its stages there and writes the group
back, so with one lane the butterfly, not the memory, sets the time: 7 stages
of 64 butterflies take 448 cycles.

Latency. With slots of 495 cycles a point field is broadcast in slot ``s-2``,
which ends at ``T(s) - 495 - 38``. A source that is always ready finishes its
field 980 cycles before the first sample, so the last stream's tone 0 is in
the bank 107 cycles before its broadcast read (:doc:`interface`, "Point
port"). The exception is greenfield HT-SIG at 40 MHz, where one signal point
feeds four streams and two copies, so 456 reads start from a 52-point field:
its first point must be in 3 cycles before the broadcast start, which gives a
latency of 996 cycles at four streams.

Memories
--------

========================== ================================ ===== ==================
use                        macro                            count size (um)
========================== ================================ ===== ==================
stream banks (top)         RM_IHPSG13_2P_256x32_c2_bm_bist  4     702.83 x 136.97
matrix copies (chain)      RM_IHPSG13_1P_256x48_c2_bm_bist  8     596.48 x 118.78
working banks (chain)      RM_IHPSG13_2P_256x32_c2_bm_bist  8     702.83 x 136.97
========================== ================================ ===== ==================

Each macro is behind a wrapper (``smap_sram_2p``, ``smap_sram_1p``), which
also holds the macro's self-test stage (see "Memory self-test").
``A_DLY`` and ``B_DLY`` and the bit masks are tied high, and every write is a
whole word. The macro's clock-to-output is about 5.3 ns
at the slow corner, so every macro output goes straight into a register with no
logic in that cycle. The inputs need about 0.85 ns (address) and 1.0 ns (data)
of hold at the slow corner, which the flow meets with delay cells.

A stream bank holds two point fields of one stream, 128 words each, at
``{half, index}``; bits 23:0 hold the point and bits 31:24 are written as 0.
A matrix word holds the two coefficients of one half of a tone, at ``{bin,
half}``. A working-bank word holds a complex value with 16-bit parts, Q in
31:16 and I in 15:0; a half-buffer holds 128 words and a 64-point transform
uses its first 64.

Arithmetic
----------

All values are two's complement. ``sat_n(x)`` clips to n bits, ``x >> n`` is
an arithmetic shift (rounding toward minus infinity), and ``bitrev_b(m)``
reverses the b low bits of m.

Sine table. For phase ``p = 0 .. 127``, ``C(p) = round(2048 cos(2 pi p / 128))``
and ``S(p) = round(2048 sin(2 pi p / 128))``, rounded half away from zero, as
13-bit values. The same table serves the HT cyclic shift and the twiddles.

Rotation. Every point ``(i, q)`` of stream ``s`` on tone ``k`` (signed tone
index), in every field, is rotated by phase ``p = (k * c_s + 32 * u_k) mod 128``:
``i' = sat_12((i*C(p) - q*S(p) + 1024) >> 11)``,
``q' = sat_12((i*S(p) + q*C(p) + 1024) >> 11)``.
The first term is the HT cyclic shift, the phase ``exp(j 2 pi k 312.5 kHz * 25 ns * c_s)``
of a cyclic shift of ``-25 c_s`` ns, where ``c_s`` is the stream's HT_CSD field
in a mapped field and 0 in a legacy-format field. The second term is the tone
rotation of IEEE Std 802.11-2012, clause 20, which multiplies every tone above
0 of a 40 MHz transmission by j: ``u_k`` is 1 for ``k > 0`` at 40 MHz and 0
otherwise. It applies to every field, legacy and HT, generated, signal and
data, exactly once. Since ``C(32) = 0`` and ``S(32) = 2048``, a legacy-format
field's upper tones come out as exactly ``(neg(q), i)``. For example, tone 10
of stream 1 in a 40 MHz HT-LTF, with ``c_1 = 16`` (a shift of -400 ns), is
turned by ``(160 + 32) mod 128 = 64``, half a turn.

Signs and copies. ``neg(x) = sat_12(-x)`` per part. The HT-LTF sign matrix is,
row per stream, ``P = [[1,-1,1,1], [1,1,-1,1], [1,1,1,-1], [-1,1,1,1]]``.
HT-LTF ``n`` (1 to L) of stream s is multiplied by ``P[s][n-1]``. Greenfield
HT-SIG of stream s is the signal point multiplied by ``P[s][0]``. The order is:
copy, sign, then rotation.

Generated fields. The tone values, before sign and rotation, are:

* L-STF, 20 MHz, tones -26 to 26: ``a (1+j)`` times
  ``0,0,1,0,0,0,-1,0,0,0,1,0,0,0,-1,0,0,0,-1,0,0,0,1,0,0,0,0,0,0,0,-1,0,0,0,-1,0,0,0,1,0,0,0,1,0,0,0,1,0,0,0,1,0,0``.
* L-LTF, 20 MHz, tones -26 to 26: ``b`` times
  ``1,1,-1,-1,1,1,-1,1,-1,1,1,1,1,1,1,-1,-1,1,1,-1,1,-1,1,1,1,1,0,1,-1,-1,1,1,-1,1,-1,1,-1,-1,-1,-1,-1,1,1,-1,-1,1,-1,1,-1,1,1,1,1``.
* At 40 MHz, L-STF and L-LTF are the 20 MHz field sent twice, at ``k - 32`` and
  ``k + 32``.
* HT-STF and HT-GF-STF: the L-STF values on tones -28 to 28 (zero at 27 and
  28) at 20 MHz; at 40 MHz the L-STF at ``k - 32`` and ``k + 32``.
* HT-LTF, 20 MHz, tones -28 to 28: ``1, 1``, the L-LTF values, then ``-1, -1``.
* HT-LTF, 40 MHz, tones -58 to 58: the L-LTF values of tones -26 to -1, then 1,
  then those of tones 1 to 26 (tones -58 to -6); then ``-1,-1,-1,1`` (-5 to -2),
  ``0,0,0`` (-1 to 1), ``-1,1,1,-1`` (2 to 5); then the same 53 values as on
  tones -58 to -6 (tones 6 to 58).

Amplitudes, chosen so that every chain sends about the same power whatever the
stream count: legacy fields use ``a = 754`` and ``b = 512`` on every chain; HT
fields use ``a = 1507, 1066, 870, 754`` and ``b = 1024, 724, 591, 512`` for 1,
2, 3 and 4 streams. The 40 MHz field is the 20 MHz one with the same values. Note that the
one-stream HT-STF, ``1507 (1+j)``, has a magnitude of 2131 and is clipped by
the rotation whenever stream 0 has a non-zero shift; the standard shift of
stream 0 is 0.

Signal fields at 40 MHz are sent twice in the same way, in both modes.

Mapper. Per tone, over the streams ``s`` of the field, with point ``x_s`` and
coefficient ``w_s``: ``acc = sum_s x_s * w_s`` (complex, exact), and the word is
``sat_16((acc + 32) >> 6)`` per part. In legacy mode the word is ``16 x_0``.
In zero mode it is 0.

IFFT. A decimation-in-frequency radix-2 transform of ``N = 2^b`` points (64 or
128) in place, natural order in, bit-reversed order out. Stage ``t = 0 .. b-1``
has span ``h = N >> (t+1)``; for every block start ``j`` (a multiple of ``2h``)
and ``i = 0 .. h-1`` it takes ``a = x[j+i]``, ``c = x[j+i+h]`` and the twiddle
phase ``p = i * 2^t * 128 / N``, and writes

* ``x[j+i] = ((a + c + 1) >> 1)`` per part,
* ``d = a - c`` (17 bits), ``x[j+i+h] = sat_16((d_i*C(p) - d_q*S(p) + 2048) >> 12)``
  and ``sat_16((d_i*S(p) + d_q*C(p) + 2048) >> 12)``.

Before stage 0, bins outside the used tones are taken as zero: at 64 points
the bins of tone 0 and of ``|k| > 28``, at 128 points those of ``|k| < 2`` and
``|k| > 58``. The result ``y`` is the IFFT scaled by ``1/N``; time sample ``m``
lies at ``x[bitrev_b(m)]``.

Readout. A field of ``M`` samples (one or two slots) with prefix ``G`` sends
sample ``n`` as time index ``m = (n - G + shift) mod N``, where ``shift`` is the
chain's LEG_CSD field times ``N/64`` for legacy-format fields and 0 otherwise.
``G`` is 16 at 20 MHz and 32 at 40 MHz (8 and 16 for data with the short guard
interval), twice that for L-LTF and greenfield HT-LTF1, and 0 for L-STF and
HT-GF-STF, which are periodic. The sample is ``sat_12((y + 2) >> 2)`` per part.

Example. A 20 MHz L-LTF with legacy shift 1 on chain 1 has ``M = 160`` and
``G = 32``, so its first sample is time index ``(0 - 32 + 1) mod 64 = 33``,
read from word ``bitrev_6(33) = 33``.

Matrix swap
-----------

The active copy is read by the mapper and the shadow copy is written by the
matrix port, so each single-port macro has one user at a time. The swap is
decided at the broadcast start of a packet's first mapped field, since mapping
runs two slots ahead of the output, and never later in the packet; while no
packet is open it happens at once. The exact rule is in :doc:`interface`.

Clocks and resets
-----------------

``clk`` enters at the north edge and runs along the top strip to the four
partition clock pins. The partitions' insertion delay, from their timing views,
is balanced against the top's registers. Port budgets count from the mean clock
arrival at the port registers, so the insertion delay does not enter them.

The tree reaches the partition clock pins earlier than the top's registers,
so after the tree is built each pin gets a delay of one to three buffers
(``buf_2`` to ``buf_16``) at its leaf driver. A ``buf_1`` there, driving the
routed wire to the pin, once came out 0.16 ns slower at the slow corner than
the estimate at the tree, and put ``u_chain1``'s registers 0.345 ns after
the top's mean, past the 0.3 ns target. The targets are 0.2 ns after the latest pin, rising by
0.02 ns from each partition to its east neighbour, so that the stages from
one partition into the next gain the step. The flow stops when a pin ends
more than 0.02 ns from its target. In release 2.0 a single buffer could not
delay ``u_chain2`` enough, and it came 0.028 ns before ``u_chain1`` instead of
0.02 ns after. A neighbour's clock can thus come up to 2 x 0.02 - 0.02 =
0.02 ns earlier than an instance's own, and the stage bounds of the
partition's last repair give up that much on each side (see "Partition port
budgets").

The same buffers do not keep the partitions in the same order at the fast
corner: in release 2.1 ``u_chain3`` came 0.030 ns after ``u_chain2`` there
and 0.024 ns before it at the slow corner. From release 2.2, among the sizes
that meet the slow target, the flow takes those that keep each pin at most
0.02 ns after its west neighbour at the fast corner, and reports a pin that
no such size holds. The feedthrough from the west partition loses hold by
that difference, and in release 2.1 it kept 0.181 ns or more. The least
hold margins of release 2.1 were into ``u_chain0`` from the top's own
registers (``ft_in`` +0.032 ns from the west column, ``bc_*`` +0.043 ns and
``mw_*`` +0.049 ns from the branch registers), so each ``bc_*`` and ``mw_*``
pin and each of the westmost partition's feedthrough inputs gets one
``buf_1`` in front of it, about 0.04 ns at the fast corner.

At 6.25 ns a macro read leaves too little of the cycle: the clock-to-output of
both SRAMs is 5.26 to 5.57 ns at the slow corner. Every read is captured by a
register at the macro's pins, with no logic between, and the top's stream
banks are clocked early. After the tree is built, the four clock pins of
each bank (``CLK`` and ``BIST_CLK`` of both ports, since the Liberty times
the reads of both pin sets from ``CLK``) get a clock buffer of their own
(buf_4, buf_8 or buf_16), fed from the net up the tree that leaves the mean
advance of the two ports' reads nearest 0.3 ns before the registers that take
them, among the nets with room under the fanout limit of 8. Where no net of the
bank's own branch gives an advance inside the range below (on one tree a
level stepped from 0.18 to 0.55 ns), the upper net feeds the buffer through
one or two further buf_4 in series beside it, and the flow keeps the net and
count nearest the aim. Moved onto a tree
net directly, two banks once shared a buf_4 leaf, whose slew slowed their
reads by 0.1 ns. The tree builder may give the pins of a bank leaves of their
own, so they first join port A's clock net. The flow then measures each
port's advance again, against the same registers, and stops if it lies
outside 0.2 to 0.45 ns, or if the two clock pins of a port are on different
nets. In the partition the tree builder can put a port's two clock pins on
two leaves of one level, since it clusters sinks by place: the pin on the
fuller leaf then joins the other within the fanout limit, and the
partition's flow stops if the pins still stand apart. The
lower bound lies just under release 2.0's 0.23 ns, at which the reads kept
0.31 ns of setup, and the upper bound keeps the bank inputs, which lose setup
as the clock moves up, above about 0.1 ns. In
release 2.0 the pins moved 0.35 ns ahead of their own leaf, which gave 0.27
to 0.48 ns over the leaf but only about 0.23 ns over the read registers, which
sit behind the broadcast's clock gate. The partitions' own banks keep their
clocks at the leaves, since their reads meet 6.25 ns with 0.8 ns to spare.

``rst_n`` is synchronized once in the top (two registers) and reaches each of
the five core reset trees (the top's and each chain's) through one branch
register of its own, so all leave reset on the same edge. ``presetn`` has its
own synchronizer on ``pclk``. In test mode a multiplexer at each reset root
selects the reset pin, because a scan register driving a reset tree would
otherwise clear the chains during shift. The synchronizers and multiplexers are
in ``smap_reset_sync``; single-bit crossings use ``smap_sync``; clock gates use
``smap_clock_gate``, whose test enable is driven high in shift.

Clock gating
~~~~~~~~~~~~

Nearly all register power of release 1.0 was clocking of registers that
held their value, so in release 1.1 every group of 8 bits or more that shares
a load enable and holds in a good share of the workload's cycles sits behind
one ``smap_clock_gate``. The gate is the kit's latch gate with a test enable
(``sg13g2_slgcp_1``). Its latch takes the enable while the clock is low, so
the enable means exactly what the load condition of the same cycle meant
before, and the register's own multiplexer goes. The test enable is
``scan_en`` at both levels, so every register shifts in scan mode and the
chains keep their lengths. Gates of registers with a reset also open while
the reset is low, because a reset that is low from power-up shows no falling
edge in simulation and the gated register would otherwise miss it. The
feedthrough registers move every cycle and stay ungated. The partition has
37 gates over 1,483 of its 1,718 registers, the top 40 gates.

After global placement each gate moves to the register nearest the centre of
its registers, since the placer leaves it beside its enable logic. The tree
builder balances the branches behind gates against the rest of the tree,
counting each gate's own tree below it. In the partition's release layout
(chain-final-8) the gated registers' mean arrival per gate lies between
0.046 ns before and 0.084 ns after the mean of the free registers at the slow
corner, register skew is 0.189 ns (0.158 ns in release 1.0), and the clock
wire has grown from 37,573 to 71,055 um, since every gate has a tree of its
own. The clock report of each layout lists every gate with its registers,
its distance from their centre and their offset.

Two reads of a macro are left out. One word of the active matrix copy holds
the coefficients of two streams of one tone, and the broadcast sends the
streams of a tone one after another, so the second read of a word is skipped
and its output register holds the word. The active copy is never written,
and the held word is dropped at a swap and at a map start. At the top a stream
bank is no longer read for an underrun or for the point just read.

The APB crossing is a four-phase handshake. The request and acknowledge
registers are reset by their own domain's reset; the address, write data and
read data registers are not reset and change only while the handshake is idle.

Memory self-test
~~~~~~~~~~~~~~~~

From release 2.1 an at-speed self-test on ``clk`` tests all 20 macros
through every port, in mode ``func``. It is started and read over APB (see
:doc:`interface`, "Memory self-test"). Each level has one sequencer
(``smap_bist``): the top's serves its four stream banks, each chain's serves
its two matrix copies and two working banks. A chain's test is started by
``bist_start`` from the top and answers on ``bist_done`` and ``bist_fail``.

We drive the macros' own BIST pin set rather than put a multiplexer ahead of
the functional pins. A multiplexer would add a cell of about 0.1 to 0.15 ns,
and its wire, to every functional input of all 20 macros, and at the top those
inputs kept only 0.307 ns of setup at 6.25 ns in release 2.0. The BIST pins
are a second input port of the macro with setup and hold arcs of their own to
``A_BIST_CLK`` and ``B_BIST_CLK``, so the test's paths are timed apart from the
functional ones, and the functional paths do not change. Two points follow
from the Liberty:

* It times ``A_DOUT`` and ``B_DOUT`` from ``A_CLK`` and ``B_CLK`` alone. Each
  port's BIST clock pin is therefore wired to the same net as its functional
  clock pin and is never gated on its own, so that a test read is timed by
  the same arc as a functional one. This also holds after the top's stream
  banks have their clock pins moved up the tree: the flow moves the pins of
  one port together and stops when the two clock pins of a port are on
  different nets.
* ``A_BIST_EN`` and ``B_BIST_EN`` have no timing arc, and the kit's macro
  documentation allows no read, write or write-through in the cycle before
  and the cycle after they change. Since no arc says at which edge the macro
  takes the change, the enable is a register whose change is surrounded by
  four quiet edges: ``MEN`` and ``BIST_MEN`` are low at the edge before the
  one that launches it, at that edge, and at the two edges after. This covers
  the macro taking the change at either edge next to it, so any delay of the
  change under one cycle is safe. The enable register stands at the macro's
  pins and drives the enable through one OR gate. The functional
  side is idle whenever a test starts (the top refuses the start otherwise)
  and stays idle, because neither port takes a word during the test. A bench
  assertion in the macro models checks the four edges of every change in a
  self-test run. It leaves out the assertion of ``rst_n``, which clears the
  enable at once, and the changes that ``test_mode`` makes. A reset
  inside a 5.3 ns access leaves the macro's content undefined; the
  specification says so.

While ``test_mode`` is high the wrapper holds ``BIST_EN`` high and
``BIST_MEN`` low, so that neither pin set accesses the macro in scan shift or
capture (with the enable high the functional pins are ignored). ``test_mode``
is static for a whole scan session, so the enable does not change at the
boundaries between shift and capture. ``BIST_BM`` is tied high, like the
functional bit masks.

Sequencer and stages. The algorithm is March C-, with ``D`` the background
and ``~D`` its complement, on 256 addresses:

============ ============= ===================================
element      address order operations at each address
============ ============= ===================================
M0           up            write D
M1           up            read D, write ~D
M2           up            read ~D, write D
M3           down          read D, write ~D
M4           down          read ~D, write D
M5           up            read D
============ ============= ===================================

One operation takes one cycle, so a pass is 10 x 256 = 2,560 cycles. A port
is tested with a solid background (D all zeros) and then with a checkerboard
(bit ``i`` of the word at address ``a`` is ``(i + a) mod 2``). The
checkerboard is one of logical bits and addresses. The kit does not publish a
consistent map of addresses to rows and columns, so on the silicon it may
come out as stripes; March C- finds the listed fault classes between words
with any background, and the alternating bits add the pairs within a word. The sequencer
runs four phases: port A solid, port A checkerboard, port B solid, port B
checkerboard. The matrix copies, which have one port, take part in the first
two phases only, and their enable stays high until the end of the test.

=============================== ======================= ==========
item                            phases                  cycles
=============================== ======================= ==========
single-port matrix copy         2 x 2,560               5,120
two-port bank, both ports       4 x 2,560               10,240
chain, from ``bist_start``      enable, 10,240, flush   10,246
whole block, from the APB start see :doc:`interface`    10,252
=============================== ======================= ==========

The sequencer issues one operation a cycle (address, read or write, data or
expected data of the even and odd bits, port) to every macro of its level.
Each wrapper registers it beside the macro and drives the BIST pins from that
register. The written data and the expected data need only two signals, one
for the even and one for the odd bits. A test read leaves the macro 5.26 to
5.57 ns after its clock at the slow corner, so it is taken straight off
``A_DOUT`` or ``B_DOUT`` by a register at the macro's pins, with no logic in
that cycle, and compared with the expected data in the next cycle. Any
difference sets the macro's sticky fail flag.

In a chain the test reads are taken by the functional read registers, which
every partition macro port already has at its pins (``port_a_q`` and
``port_b_q`` of the working banks, ``copy0_q`` and ``copy1_q`` of the matrix
copies). Their clock gates also open in the cycle after a test read. Each
comparator reads its registers through AND gates held by the compare
strobes, so that it does not switch while the registers serve the function.
The two ports of a working bank are never tested in the same cycle, so they
share one comparator, whose bit ``i`` reads ``port_a_q[i]`` and
``bist_check_a`` or ``port_b_q[i]`` and ``bist_check_b``. The matrix copies
are tested on port A only, so they are held by ``bist_check_a`` alone. At the top the stream banks keep the test's own capture
registers on ``A_DOUT`` and ``B_DOUT``: port A has no functional read
register there, and a comparator on ``bank_q`` would add about 0.04 ns to
``bank_q`` to the rotator, the top's worst path of release 2.0 at +0.022 ns.

The compare pipeline is the same for every wrapper of a level, so it is kept
once, in the sequencer, in step with the wrappers' stage registers. For an
operation sent by the sequencer at edge ``E(n)``, the stage takes it at
``E(n + 1)``, the macro at ``E(n + 2)``, the read register at ``E(n + 3)``
(``bist_read_a`` or ``bist_read_b`` high in the cycle before), and the fail
flag at ``E(n + 4)`` (``bist_check_a`` or ``bist_check_b`` and the expected
bits high in the cycle before). These are the edges of release 2.1, so no
cycle count changes.

The sequencer's registers and each wrapper's stage sit behind
``smap_clock_gate`` cells that open only while a test runs, and the top's
capture registers behind a gate that opens only in the cycle after a test
read. With the test idle, no test register is clocked, and every comparator
sees inputs that do not change, so none switches with functional reads. The
top's registers that take the chains' results are gated the same way. Every
test register is a scan register.

The BIST clock pins now see every clock edge, and the Liberty charges each
edge by the state of ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN``: about 0.30 pJ
with only the read enable high, 0.50 pJ with only the write enable and 1.1 to
1.5 pJ with both, and nothing with all three low. Computed with the clock at
6.25 ns, a partition's six pins with the read enable high would take 0.29 mW of
the 0.43 mW that release 2.0 left under the partition's bar, and with the
write enable high they would break it. The stage therefore resets all three to
0, drives ``BIST_WEN`` and ``BIST_REN`` only together with ``BIST_MEN``, and
returns them to 0 after the last operation, so that the idle pins cost nothing.

Timeline of a chain, with ``bist_start`` high in cycle ``t`` and ``E(n)``
the edge that ends cycle ``n``: the enables are launched at ``E(t + 1)``,
with ``E(t)`` to ``E(t + 3)`` quiet; the first operation is sampled at
``E(t + 4)`` and the last of 10,240 at ``E(t + 10,243)``; the enables fall
after ``E(t + 10,245)``, with ``E(t + 10,244)`` to ``E(t + 10,247)`` quiet;
the last read is captured at ``E(t + 10,244)`` and compared at
``E(t + 10,245)``, and ``bist_done`` rises in cycle ``t + 10,246``. At the top
the APB start performed in cycle ``c`` is decided in ``c + 1`` on registered
state, so that no input port path reaches the decision. The top's sequencer
starts in cycle ``c + 2``, the chains two cycles later through the command and
branch registers, and the chains' results return through a register above
each partition's north pins into the status register in ``c + 10,252``.

Area. In release 2.1 each two-port wrapper had 88 test registers (64
capture, 15 of the stage, 8 of the compare pipeline, 1 flag), each
single-port one 68, and the sequencer 34, so a chain gained 346 registers,
and its sized cells grew from 201,375 to 254,500 um2 (every register counted
as a scan register). Release 2.2 recovers part of that, as counted in "Area
recovery" below.

In the layout the sequencer is placed at the centre of the macros that it
serves, and each wrapper's stage and the top's capture registers at their
macro's pin edge, found by query in the placement scripts (see
"Floorplan").

Area recovery
~~~~~~~~~~~~~

Release 2.2 holds the function, ports, registers and cycles of release 2.1
in a partition of at most 1,115,000 um2 and a top of at most 5,870,000 um2.
At 53% and 1:1.3, with release 2.1's core margins, a partition of
1,115,000 um2 holds about 243,150 um2 of sized cells, 11,350 um2 less than
the 254,500 um2 of release 2.1. The table gives the partition's units in
the first synthesis of 2.1, from ``make area-table`` (a synthesis run that
keeps each module's cells together, 0.23% over the netlist that the layout
starts from). The full tables of both levels and releases are in the run
record of release 2.2.

=================== ======= =================================
unit                cells   cell area (um2), release 2.1
=================== ======= =================================
``u_xform``         8,959   137,698 (lane 59,338)
``u_mapper``        3,464   51,415
``u_matrix``        475     18,304 (copies 5,509 and 5,472)
``g_bank[0]``, [1]  477     14,448
``u_readout``       324     6,394
``u_bist``          163     3,362
own logic           431     23,475
total               14,293  255,096
=================== ======= =================================

The self-test's share was 28,791 um2, of which the capture registers and
their gates were 14,410 um2 (4,126 in each two-port wrapper, 3,079 in each
single-port one) and the compare pipelines 1,778 um2 (28 registers). The
changes, with the saving counted from that table before any layout:

================================================= ===============
change                                            saving (um2)
================================================= ===============
capture registers and their gates out of the      14,410
four wrappers, reads compared from the read
registers
AND gates that hold the comparators still in      -1,600
function (160 compared bits)
one comparator for both ports of a working        1,380
bank (32 XOR and 31 OR inputs each)
compare pipelines into the sequencer (28          1,016
registers out, 12 in)
sum                                               15,206
================================================= ===============

The sum leaves about 3,850 um2 of room under the goal. The first netlist of
release 2.2 has 240,771 um2 of sized cells, 13,730 um2 less than 2.1, so
about 1,500 um2 short of the count: the compare strobes got buffers, since
``bist_check_a`` holds 160 gates (both matrix copies and port A of both
banks) and ``bist_check_b`` 64 (port B). At 53% and 1:1.3 it gives a core
of 913.44 x 1,186.92 um and a partition of 923.04 x 1,202.04 um,
1,109,531 um2. The choices left out were the operand copies and one-hot pick
registers of release 2.0, which still carry the worst paths of the
butterfly and the transform's write-back, and synthesis settings by unit,
which move the area by about 0.2%. The hold delay cells at the macro inputs
are added after the clock tree, so they are not in the sized area, and they
carry the macros' hold.

The top's outline follows the partition's abstract and the band sizes in
``flow/smap/config.mk`` (``flow/top_outline.py``): four partitions, three
20 um channels and two 65 um columns wide, and the partition, the sample
band and the 279 um strip tall. With 2.2's partition and 2.1's 40 um band it
would be 3,882 x 1,521 um, 5,904,522 um2, over the goal. The sample band
holds the sample port buffers and their delay cells under each partition,
and was nearly empty in release 2.1's congestion map. At 20 um, as up to
release 1.0, the placer pushed some of those buffers up the channels into
the strip (see "Floorplan"), so the band goes from 40 to 28 um, which gives
3,882 x 1,509 um, 5,857,938 um2 (2.57:1); up to 31 um would meet the goal.
The columns stay at 65 um, since they hold the feedthrough fences, which
overflowed at 40 um.

Floorplan
---------

=============== ============================================================== ====================
level           content                                                        outline (um)
=============== ============================================================== ====================
``smap_chain``  240,771 um2 of cells and 334,233 um2 of macros at 53%          923.04 x 1,202.04
``smap``        four partitions in a row with 20 um channels, a strip of about  3,882 x 1,509
                280 um above, a 28 um band below, 65 um columns at west and
                east
=============== ============================================================== ====================

Up to release 2.0 the partition was 912.5 x 1,190.7 um and the top 3,800 x
1,510 um, and in release 2.1 934.08 x 1,217.16 um and 3,926 x 1,536 um.
Release 2.2 sizes the partition again at 53% from its first netlist (cell
areas with every register as a scan register), and the top follows its
width and height (see "Area recovery"). The top's columns
grew from 40 to 65 um in release 2.1: at 40 um the fence of a column's 104 feedthrough scan
registers grew to 330 um, three times the feedthrough band, their input
buffers were pushed below it, and global routing overflowed there.

In each partition the data flows north to south. The broadcast and matrix
registers sit under the north pins. The two matrix macros stack below them, the
upper in R0 and the lower in MX, so that both pin edges face the mapper band
between them. The two working banks stack further south the same way, with the
transform engine and readout between them, and the sample registers under the
south pins. The feedthrough runs west to east on Metal5 in a band where the
partition's Metal5 straps leave room for 104 wires, with its registers at
mid-width; each bit has the same height on the west and east edges.

The top strip holds the four stream banks in a row near its north edge, pins
facing south, with 60 um channels between them for the point and matrix ports.
Control, the preamble generator, the rotator and the matrix router sit in the
band below the banks. One branch register set for ``bc_*``, ``mw_*``, ``cfg_*``
and ``rst_n`` is placed directly above each partition's north pins. The outer
feedthrough registers stand in the west and east columns at the height of the
partitions' feedthrough pins, and the sample port buffers in a 28 um band under
each partition. With a 20 um band (three rows) the placer pushed some of those
buffers up the channels into the strip, so the band was widened to 40 um (run
record "Partition closed to budgets version 2"), and release 2.2 takes it
back to 28 um for area.

Partitions route on Metal1 to TopMetal1 and carry their grid on Metal5
(horizontal straps, also over the macros' Metal4 supply pins) and TopMetal1
(vertical straps, the partition's supply pins). The top routes signals up to
TopMetal1 and adds TopMetal2 for power only. Static IR drop is shared as 1.5%
to the partition and 1.5% to the top.

Partition port budgets
----------------------

Version 1, written before the first layout from the floorplan above. Delays
count from the mean clock arrival at the port registers.

============ ========= ====== =====================================================
group        direction budget reason
============ ========= ====== =====================================================
``bc_*``     input     1.5 ns from a branch register directly above the north pins
``mw_*``     input     1.5 ns as ``bc_*``
``cfg_*``    input     1.5 ns as ``bc_*``
``rst_n``    input     1.5 ns as ``bc_*``
``smp_*``    output    3.7 ns the top's 2.9 ns plus 0.8 ns for the buffer row and wire
``ft_in``    input     3.5 ns half the cycle, less uncertainty, to each side of
                              the 20 um channel
``ft_out``   output    3.5 ns as ``ft_in``
``scan_in``  input     3.5 ns as ``ft_in``, from the neighbour's last scan register
``scan_out`` output    3.5 ns as ``ft_out``
============ ========= ====== =====================================================

The same budgets apply in both modes. Version 2
(``constraints/smap_chain.budgets_v2.sdc``) replaced them after the first flat
run, and the partition was signed off to it at 7.27 ns, up to release 1.2.1.

Version 3 (``constraints/smap_chain.budgets_v3.sdc``) serves the 6.25 ns
clock from release 2.0 on. It was derived as version 2 was, from the flat run
of the first layouts at 6.25 ns (the RTL of release 1.2.1, budgets of version
2). Each budget is the worst arrival, or the worst outside share of an output,
over the four instances, both modes and both corners, plus about 0.25 ns kept
for the next top layout, rounded up to 0.05 ns:

============ ========= =============== ====== ====================================
group        direction worst in flat   budget worst at
============ ========= =============== ====== ====================================
``bc_*``     input     0.685 ns        0.95   ``u_chain2/bc_point[0]``
``mw_*``     input     0.749 ns        1.0    ``u_chain2/mw_data[26]``
``cfg_*``    input     0.631 ns        0.9    ``u_chain2/cfg_lcs[0]``
``rst_n``    input     0.829 ns        1.1    ``u_chain0/rst_n``
``smp_*``    output    3.616 ns        3.9    ``u_chain1/smp_data[3]``
``ft_in``    input     1.550 ns        2.05   ``u_chain2/ft_in[99]``
``ft_out``   output    1.167 ns        1.7    ``u_chain1/ft_out[78]``
``scan_in``  input     4.636 ns        4.85   ``u_chain2/scan_in[0]``
``scan_out`` output    1.176 ns        1.4    ``u_chain1/scan_out[1]`` (func)
``scan_out`` output    10.714 ns       10.95  ``u_chain3/scan_out[1]`` (shift)
============ ========= =============== ====== ====================================

From release 2.1 version 3 also holds the self-test group, derived from the
floorplan as version 1 was, since no flat run had it yet. Every other line of
version 3 is unchanged, so a 2.0 layout meets the 2.1 file on every group it
has. The group is not revised after the first flat run of 2.1:

============== ========= ====== ===============================================
group          direction budget reason
============== ========= ====== ===============================================
``bist_start`` input     1.5 ns from a branch register directly above the north
                                pins, as version 1's commands
``bist_done``, output    1.5 ns to a register directly above the north pins:
``bist_fail``                   about 0.3 ns of wire and 0.15 ns of setup, with
                                1 ns kept
============== ========= ====== ===============================================

The partition's side of each path then has 4.5 ns. ``bist_start`` goes to
the sequencer's run registers and, as the clear, to the wrappers' fail
flags, and ``bist_fail`` comes from those flags, the farthest about 1,400 um
from the north pins.

In the flat run of the recorded layouts of 2.1 (flat-16, ``make
margin-report``) the group keeps +0.443 ns (``bist_fail``) to +0.946 ns of
setup and +0.069 ns or more of hold at all four instances. The partition
puts its four ``scan_in`` pins at the west end of its north edge and its
four ``scan_out`` pins at the east end, since the top's chains run from
``u_chain0`` east to ``u_chain3``: the hop between neighbours is then the
channel, and ``scan_out`` keeps +0.581 ns against version 3 in mode func.
Left to the pin placer, which sees the scan ports tied off, an earlier
layout of 2.1 had a hop of 1,590 um and missed that budget by 0.673 ns.

The command, matrix, configuration and reset groups arrive in under 0.85 ns,
since the branch registers sit over the partitions' north pins, so version 3
gives them well under version 2's allowance. The sample group's outside share
measured 3.62 ns, against the 5.04 ns from which version 2 was derived in the
layout of release 1.0.

The feedthrough stage is designed with real margin. From one instance's
``ft_q`` to the next one's, the stage took 1.55 ns up to the next ``ft_in``
pin and 1.17 ns from the ``ft_out`` pin on, 2.72 ns in all, out of the 6.03 ns
that the clock leaves after uncertainty. Each side gets 0.5 ns over what it
took, so the two budgets add up to 3.75 ns, and the stage bounds below keep
0.5 ns of each in the partition's last repair. In version 2 they kept 0.15 ns,
and the repair sized the stage down until ``ft_in`` was 0.005 ns inside its
budget in the flat run of release 1.2. In flat-14 of release 2.0 the least
feedthrough margin is 0.432 ns (``ft_in`` of ``u_chain2``): the channel wire
took 0.031 ns of the 0.5 ns, and ``u_chain2``'s clock came 0.028 ns before
``u_chain1``'s instead of 0.02 ns after, since its pin buffer, already the
smallest, could not delay it further. The scan ports keep 0.2 ns over the
worst figure, as in version 2, since they are timed at 40 ns in shift.

A stage that runs from one instance into the next (``ft_out`` to ``ft_in``,
``scan_out`` to ``scan_in``) has both its halves inside partitions. The
partition's sign-off holds only the outside's share of each half, so the half
inside is bounded by the neighbour's budget alone. For example, version 3 gives
``ft_in`` an arrival of 2.05 ns, so the previous instance must get from
``ft_q`` to ``ft_out`` in 2.05 ns, while its own ``ft_out`` budget would allow
4.33 ns. The layout therefore also closes each such half to the complement of
the neighbour's budget, less a margin for the channel and the extraction
(``flow/smap_chain/stages.sdc``):

================================= ======= ================================================
half inside the partition         limit   from
================================= ======= ================================================
``ft_in`` to ``ft_q``             1.18 ns ``ft_out``'s 1.7 ns, 0.5 ns kept, 0.02 ns for
                                          the neighbour's clock
``ft_q`` to ``ft_out``            1.53 ns ``ft_in``'s 2.05 ns, 0.5 ns kept, 0.02 ns for
                                          the neighbour's clock
``scan_in`` to first register     0.93 ns ``scan_out``'s 1.4 ns, 0.45 ns kept for 530 um
                                          of top wire, 0.02 ns for the neighbour's clock
================================= ======= ================================================

The last register to ``scan_out`` has no stage bound. The next ``scan_in``
allows an arrival of 4.85 ns, and the partition's own ``scan_out`` budget of
1.4 ns in func already holds that half to 4.63 ns, so the bound of 4.7 ns
that release 2.0 used did nothing.

These limits are used only in the last repair on the routed wires, which sizes
no cell down. Read earlier, they set the slack to which every path in the
partition is sized. That repair sets apart a few ends that lie far behind the
rest, so the buffers of stage paths still short of the repair's 0.05 ns
margin then go to the strongest size.

Test
----

Every register is a scan register. Each partition has four chains; the top has
five, four on ``clk`` through its own registers and then through all four
partitions in order, and one on ``pclk``. The scan ports stand in the RTL with
outputs tied low and are stitched after the first placement. No chain ends on a
synchronizer's first stage. Each partition chain starts at the scan flop
nearest its ``scan_in`` pin, since that stage counts against the previous
instance's ``scan_out`` budget. The partition's ``scan_in`` pins stand at the
west end of its north edge and its ``scan_out`` pins at the east end, so
that the top's wire from one instance to the next crosses only the channel;
left to the pin placer, which sees the ports tied off, they once stood
1,590 um apart between neighbours.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers from release
1.2 on, so that a late change of function can be made in metal alone. Each
cluster holds the cells below, about 330 um2 with its ties.

======================== ===== ==================================================
cell                     count used for
======================== ===== ==================================================
``sg13g2_sdfrbpq_1``     2     a new register, of the kind the design uses (scan
                               and asynchronous reset)
``sg13g2_mux2_1``        2     a register's load enable, a select
``sg13g2_nand2_1``       2     small logic
``sg13g2_nor2_1``        2     small logic
``sg13g2_a21oi_1``       2     an AND-OR term added to a read multiplexer
``sg13g2_o21ai_1``       2     the same, in the other polarity
``sg13g2_xor2_1``        1     a compare or a parity bit
``sg13g2_inv_1``         2     polarity
``sg13g2_buf_4``         1     a repeater on a new long net
``sg13g2_dlygate4sd3_1`` 1     a hold fix
``sg13g2_tielo``         6     ties, eight inputs each at most, which is the
                               Liberty fanout limit
======================== ===== ==================================================

In the partition the clusters stand on a grid of 225 by 235 um over the rows
that the macros leave free, with two more at the sample registers, one at the
readout control and two at the command registers under the north pins. At the
top they stand in the strip above the partitions, one every 380 um, with more
where a change is likeliest: three at the register file, one at the APB
crossing, two at the sequencer, one at each branch register set and one at
each of the point and matrix ports. Neither level puts spares where a stage
runs at its budget: the partition keeps them out of the feedthrough band (40 um
either side of the feedthrough pins) and out of 40 um strips along its west
and east edges, and the top keeps them out of its west and east columns and of
the channels.

The clusters are created after global placement and scan stitching, and the
detailed placer legalizes them with the other cells. Every input is tied low
and every output is left open. The combinational spares and the ties are
``dont_touch``, so that repair neither removes nor resizes them. The spare
registers are not, since the clock tree builder stops on a ``dont_touch``
register; with their clock pins tied they are not clock sinks, and a register
held in reset with its inputs tied leaves repair nothing to do. Spare registers
are on no scan chain, so the chain lengths stay as they were. The project's
checks count them apart: the placed partition's check lists the clusters and
fails if a spare is wired into the design, the constraint check takes the spare
registers' tied clock pins out of the unclocked list, and the scan trace lists
unused spare registers apart and fails on a used one that is on no chain.

A spare register used in an ECO gets its clock from the leaf net of the
registers that it joins (the nearest leaf buffer's net, or the gated clock of
its register group), so that its insertion delay is that of its neighbours, and
its reset from the same group's reset net. It then joins the scan chain right
after a chained register on the same leaf net: its scan input takes that
register's output, its scan enable takes ``scan_en``, and the register that
followed takes the spare's output on its scan input. Each chain so grows by the
spare registers put into it. A used gate keeps its unused inputs on the tie.
Cells, their places and the filler stay as they are, and only metal and vias
change.

Release 1.2.1 made transmit chain disable this way at the top, with 46 of
its 460 spares: eight registers, four multiplexers, five AOI, one NAND and
seven NOR gates, eleven inverters and ten strong buffers, as repeaters on the runs
to the branch registers and where new loads took a net over the fanout
limit. The record is in ``runs/``. From release 2.0 on, that function is in
the RTL of record, the layouts are made from it, and all spares of both levels
are unused again.
