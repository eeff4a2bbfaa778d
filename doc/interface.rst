Mudminnow-SMAP interface
========================

This page gives everything that is seen at the ports of ``smap`` and of its
chain partition ``smap_chain``: port lists, word formats, the register map, the
packet and slot timeline, and the outcome wherever two requests meet on one
address or resource. The arithmetic that turns points into samples is in the
plan (:doc:`plan`, section "Arithmetic"). Cycle numbers count rising edges of
``clk``. A transfer "at cycle t" means that valid and ready are both high in
cycle t.

Top level ``smap``
------------------

Ports
~~~~~

================================ ====== ===== ===============================================
port                             dir    width meaning
================================ ====== ===== ===============================================
``clk``                          in     1     core clock, 137.5 MHz
``rst_n``                        in     1     core reset, active low, asserted asynchronously
``pclk``                         in     1     APB clock, 50 MHz, asynchronous to ``clk``
``presetn``                      in     1     APB reset, active low, asserted asynchronously
``pt_valid``                     in     1     point port valid
``pt_ready``                     out    1     point port ready (registered)
``pt_data``                      in     32    point or start word
``mat_valid``                    in     1     matrix port valid
``mat_ready``                    out    1     matrix port ready (registered)
``mat_data``                     in     64    matrix word
``apb_paddr``                    in     12    APB address, byte address, bits 1:0 ignored
``apb_psel``                     in     1     APB select
``apb_penable``                  in     1     APB enable
``apb_pwrite``                   in     1     APB write
``apb_pwdata``                   in     32    APB write data
``apb_prdata``                   out    32    APB read data
``apb_pready``                   out    1     APB ready
``apb_pslverr``                  out    1     APB error
``smp0_valid`` .. ``smp3_valid`` out    1     sample strobe of chain 0 to 3
``smp0_data`` .. ``smp3_data``   out    24    sample of chain 0 to 3, Q in 23:12, I in 11:0
``rxf_in``                       in     104   receive feedthrough, west edge
``rxf_out``                      out    104   receive feedthrough, east edge
``scan_en``                      in     1     scan shift enable
``test_mode``                    in     1     test mode, bypasses the reset synchronizers
``scan_in``                      in     5     scan chain inputs, chain 4 on ``pclk``
``scan_out``                     out    5     scan chain outputs
================================ ====== ===== ===============================================

In the RTL the scan outputs are tied low. The chains are stitched after
placement (see :doc:`plan`, section "Test").

Point word
~~~~~~~~~~

===== ========= ===========================================================
bits  field     meaning
===== ========= ===========================================================
31:30 kind      ``00`` point, ``01`` start word, ``10`` and ``11`` reserved
29:27 reserved  written as 0, ignored
26    first     1 on the first point of a field, else 0
25:24 stream    spatial stream of the point, 0 to 3
23:12 q         quadrature part, two's complement
11:0  i         in-phase part, two's complement
===== ========= ===========================================================

A start word has kind ``01`` and carries the number of data symbols of the
packet in bits 11:0 (0 to 4095). Its other bits are ignored. A packet with 0
data symbols ends after its last preamble or signal field.

Matrix word
~~~~~~~~~~~

===== ========= ======================================================================
bits  field     meaning
===== ========= ======================================================================
63:59 reserved  written as 0, ignored
58    last      1 on the last word of a set
57:56 chain     transmit chain 0 to 3
55    half      0: coefficients of streams 0 and 1, 1: of streams 2 and 3
54:48 bin       FFT bin of the tone, 0 to 127 (tone k is bin k mod 128 at 40 MHz
                and k mod 64 at 20 MHz)
47:24 coef_b    coefficient of stream 1 (half 0) or 3 (half 1): Q in 47:36, I in 35:24
23:0  coef_a    coefficient of stream 0 (half 0) or 2 (half 1): Q in 23:12, I in 11:0
===== ========= ======================================================================

A coefficient has 12-bit two's complement parts with 10 fraction bits, so
1.0 is 1024. The coefficient for chain c, stream s and tone k is element
``Q_k[c][s]`` of the spatial mapping matrix.

Registers
~~~~~~~~~

The registers sit in the core clock domain and are reset by ``rst_n``. Every
APB access is carried to the core domain by a four-phase handshake and is
performed there in one core cycle. That is the cycle after the second ``clk``
edge that follows the ``pclk`` edge at which the request is raised, or one
cycle later, as the synchronizer resolves. The request is raised at the edge
that ends the setup phase. While the previous access's handshake is still
returning to zero it is raised up to two edges later, and at most one edge
later after a single idle cycle. Accesses to bits 1:0 of the address are taken
as word accesses.

======= ============ ==== ============ =================================================
address name         type reset        fields
======= ============ ==== ============ =================================================
0x000   ID           RO   0x534D0003   identification
0x004   CTRL         RW   0x00000000   0: greenfield (0 mixed mode), 1: 40 MHz,
                                       2: short guard interval, 5:4: streams minus one,
                                       11:8: CHAIN_OFF, bit 8 + n disables chain n
0x008   HT_CSD       RW   0x18081000   HT cyclic shift of stream 0 to 3 in 6:0, 14:8,
                                       22:16, 30:24, in units of -25 ns
0x00C   LEG_CSD      RW   0x00003210   legacy cyclic shift of chain 0 to 3 in 3:0, 7:4,
                                       11:8, 15:12, in units of -50 ns
0x010   MAT_SIZE     RW   0x00000390   9:0: words in a complete matrix set (912)
0x014   STATUS       RO   0x00000000   0: packet open, 1: matrix valid, 2: swap pending,
                                       3: active copy
0x018   DROP_CNT     RO   0            15:0: point-port words dropped
0x01C   UNDER_CNT    RO   0            15:0: broadcast reads that found no point
0x020   SHORT_CNT    RO   0            15:0: matrix sets dropped
0x024   NOMAT_CNT    RO   0            15:0: HT fields mapped with no valid matrix
0x028   PKT_CNT      RO   0            15:0: packets completed
0x02C   CNT_CLEAR    WO   0            bit n clears counter n (0 DROP .. 4 PKT); reads 0
0x030   BIST_CTRL    WO   0            0: START, 1 starts the memory self-test; reads 0
0x034   BIST_STATUS  RO   0x00000000   0: BUSY, 1: DONE, 2: PASS, 3: REFUSED
0x038   BIST_FAIL    RO   0x00000000   19:0: one bit a macro, 1 where the test failed
======= ============ ==== ============ =================================================

Unused bits read 0 and ignore writes. A read of an unmapped address returns 0
with ``apb_pslverr`` high. A write to a read-only or unmapped address changes
nothing and ends with ``apb_pslverr`` high. CNT_CLEAR and BIST_CTRL take both
writes and reads without error, and a read of either returns 0. The counters
saturate at 0xFFFF. A clear and an increment of one counter in the same cycle
leave it at 0.

CTRL, HT_CSD and LEG_CSD are copied into the packet's parameters when its start
word is taken, and are not read again during the packet, so software may set up
the next packet while one is on air. A write to one of them that is performed
in the cycle in which a start word is taken applies to the next packet.
MAT_SIZE is copied when the first word of a matrix set is taken.

ID counts revisions in its low byte: it read 0x534D0001 up to release 1.2,
0x534D0002 in releases 1.2.1 to 2.0, which added CHAIN_OFF, and reads
0x534D0003 from release 2.1 on, which added the memory self-test.
CHAIN_OFF (CTRL bits 11:8) reads back as written. While a packet runs with
bit 8 + n of its copied CTRL set, chain n sends nothing: ``smpN_valid`` stays
low for the whole packet, preambles included, and ``smpN_data`` stays 0. Every
other output, every other chain and every counter behave cycle for cycle as
with CHAIN_OFF at 0. This serves a reduced-chain power save, or a chain whose
power amplifier is off. A write to CHAIN_OFF while a packet is open takes
effect from the next packet's start word.

The default HT shifts (0, -400, -200 and -600 ns) and legacy shifts (0, -50,
-100 and -150 ns) are those of four streams on four transmit chains.

APB transfers
~~~~~~~~~~~~~

The slave follows the APB protocol with wait states. In the access phase
``apb_pready`` stays low until the core has performed the access. With ``clk``
at 137.5 MHz and ``pclk`` at 50 MHz, an access takes the ``pclk`` cycles below,
from its setup phase to the cycle with ``apb_pready`` high, both included.
After a single idle cycle an access can take one cycle more, because the
previous handshake may still be returning to zero.

====================================== ===============
idle ``pclk`` cycles before the access ``pclk`` cycles
====================================== ===============
two or more                            5 to 6
one                                    5 to 7
none                                   6 to 8
====================================== ===============

The access starts in the setup phase, and ``apb_penable`` is not needed by the
slave. A write ends with ``apb_prdata`` 0. Address bits 11:2 are decoded in
full. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which
``apb_pready`` is high. ``apb_prdata`` is 0 outside that cycle.

Packet timeline
~~~~~~~~~~~~~~~

A packet is a list of fields. Each field is sent in one or two slots of the
output grid. Slot 0 is the first slot of the packet and ``T(s)`` is the cycle
in which the first sample of slot ``s`` is on ``smpN_valid``. ``T(0) = t0 +
1100``, where ``t0`` is the cycle in which the start word was taken. ``T(s+1) =
T(s) + P(s)`` with a slot length ``P`` of 550 cycles (4 us), or 495 cycles
(3.6 us) for data symbols with the short guard interval.

Mixed mode:

=============== ===== ============ ======= ======= ============
field           slots source       streams mapped  legacy shift
=============== ===== ============ ======= ======= ============
L-STF           2     generated    1       no      yes
L-LTF           2     generated    1       no      yes
L-SIG           1     52 points    1       no      yes
HT-SIG1         1     52 points    1       no      yes
HT-SIG2         1     52 points    1       no      yes
HT-STF          1     generated    N       yes     no
HT-LTF1 .. L    1     generated    N       yes     no
data 1 .. D     1     N x T points N       yes     no
=============== ===== ============ ======= ======= ============

Greenfield:

=============== ===== ============ ======= ======= ============
field           slots source       streams mapped  legacy shift
=============== ===== ============ ======= ======= ============
HT-GF-STF       2     generated    N       yes     no
HT-LTF1         2     generated    N       yes     no
HT-SIG1         1     52 points    N       yes     no
HT-SIG2         1     52 points    N       yes     no
HT-LTF2 .. L    1     generated    N       yes     no
data 1 .. D     1     N x T points N       yes     no
=============== ===== ============ ======= ======= ============

N is the number of streams (CTRL 5:4 plus one). L, the number of HT-LTFs, is 1,
2, 4 and 4 for N of 1, 2, 3 and 4. D is the start word's count. T is 56 tones
at 20 MHz and 114 at 40 MHz. The fields marked "points" are the point fields
of the packet, taken from the point port in the order listed.

Point port
~~~~~~~~~~

A point field has ``K`` points: 52 for a signal field, ``N x T`` for a data
symbol. Points arrive stream by stream, in ascending tone order within a stream
(tone -28 to 28 without 0 at 20 MHz, -58 to 58 without -1 to 1 at 40 MHz; -26
to 26 without 0 for a signal field), with ``first`` set on the first point of
the field and the stream number in ``stream``. Signal-field points are stream
0, in both modes.

``pt_ready`` is registered. It is low while the core is in reset and in the
first cycle after. After that:

* While no packet is open, ``pt_ready`` is high. A start word opens a packet;
  every other word is dropped and counted in DROP_CNT.
* While a packet is open, ``pt_ready`` is high only while the admission window
  of the packet's next point field is open, and low before it and after the
  last point field. A start word offered while a packet is open therefore
  waits until the packet closes, unless a window is open, in which case it is
  dropped and counted.
* A word taken in a window is written as the field's next point only if it is
  a point, its ``stream`` is the stream expected next, and ``first`` is 1
  exactly for the field's first point. Any other word is dropped and counted.
  A point beyond the field's count is therefore dropped.

The window of a point field whose first slot is ``s`` is open in cycles
``W = T(s) - A - (K - 1)`` to ``E - 1``, where ``E`` is the end of its
broadcast (below), and closes earlier once the field has ``K`` points. If the
field is still short at ``E``, the port moves to the next point field, whose
window usually is already open.

``A`` is the admission lead, ``A = max(980, P(s-1) + 42 + B - K)``, where
``B`` is the field's broadcast length below. A source that is always ready
therefore delivers the last point of a field ``A`` cycles before its first
sample: 980 cycles for every field except greenfield HT-SIG at 40 MHz with
four streams, where ``A`` is 996.

The broadcast of a field reads it from the stream banks at cycles ``R + j`` for
``j = 0 .. B - 1``, with ``R = T(s) - 18 - P(s-1) - 20 - B`` and ``E = R + B``.
``P(s-1)`` of slot 0 is 550. ``B`` is the number of tones (56 or 114) times the
number of broadcast streams of the field (1 or N). Index ``j`` is tone-major:
tone ``j / n`` in ascending order, stream ``j mod n``, for ``n`` broadcast
streams. A point that was taken at cycle ``r - 3`` or earlier is used by a read
at cycle ``r``, and a point taken after cycle ``r - 3`` is not. A read whose
point was not there reads zero and is counted in UNDER_CNT, once for each
read. A read of a tone that uses no point (tones 27 and 28 of a signal field,
and in each 40 MHz copy its tone 0 and the tones beyond 26) reads zero and is
not counted.

Which point a read uses:

* data field: tone k of stream s is the point of stream s with that tone.
* signal field at 20 MHz: tone k is point index ``k + 26`` for ``k < 0`` and
  ``k + 25`` for ``k > 0``; tones 27 and 28 on either side are zero.
* signal field at 40 MHz: the 20 MHz field is sent twice, with tone ``k`` of the
  lower copy at ``k - 32`` and of the upper copy at ``k + 32``.
* greenfield HT-SIG: the same point for every stream s, multiplied by the first
  column of the HT-LTF sign matrix, ``P[s][0]``.

Packet close
~~~~~~~~~~~~

A packet is open from the cycle after its start word is taken up to and
including the cycle of its last sample, and it is closed from the cycle after.
In that cycle STATUS bit 0 reads 0, PKT_CNT counts up and ``pt_ready`` rises
again.

Matrix port
~~~~~~~~~~~

``mat_ready`` is registered and low during reset and in the first cycle after.
It is then high unless a complete set is waiting for its swap.

Every word taken is forwarded to the shadow copy of the chain that it names,
at ``{bin, half}``. A set ends with a word whose ``last`` is 1. The set is
complete if its word count, last word included, equals MAT_SIZE as copied at
its first word; otherwise it is dropped and counted in SHORT_CNT, and the next
word starts a new set. Note that a dropped set has already written the shadow
copy, which a complete set later overwrites.

From the cycle after the last word of a complete set, ``mat_ready`` is low
until the swap, and STATUS shows the swap as pending. The swap exchanges active
and shadow copies on all four chains at once:

* while no packet is open, 8 cycles after the last word, or 8 cycles after the
  packet closes (9 cycles after its last sample) if the set completed during a
  packet;
* during a packet, at the broadcast start ``R`` of the packet's first mapped
  field (HT-STF in mixed mode, HT-GF-STF in greenfield), if the last word was
  taken at ``R - 8`` or earlier;
* never at any other time during a packet. A set completed after that point
  waits for the packet to close.

A swap that is due 8 cycles after a last word or a close moves to the next
packet's first mapped field if a start word is taken before it is due; the
last word then always lies well over 8 cycles before that field's ``R``.

``mat_ready`` rises in the cycle after the swap. After ``rst_n`` the matrix is
invalid. A field that should be mapped while the matrix is invalid is sent as
zeros on every chain, and NOMAT_CNT counts it.

Samples
~~~~~~~

A field's samples ``n = 0 .. M - 1`` are its IFFT output read circularly (see
:doc:`plan`). A slot carries 80 samples at 20 MHz and 160 at 40 MHz (72 and
144 with the short guard interval). Sample ``m`` of slot ``s`` is on
``smpN_data`` with ``smpN_valid`` high in cycle ``T(s) + floor(m * 55 / 8)`` at
20 MHz and ``T(s) + floor(m * 55 / 16)`` at 40 MHz. ``smpN_data`` is 0 while
``smpN_valid`` is low. All four chains send each sample in the same cycle.

Receive feedthrough
~~~~~~~~~~~~~~~~~~~

``rxf_out`` is ``rxf_in`` delayed by six cycles: one register at the west
edge, one in each chain, one at the east edge. It is not reset.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test writes and reads every word of the 20 SRAM macros through every
port, at the core clock, and reports pass or fail for each macro. It runs the
March C- algorithm twice on each port, first with a solid background and then
with a checkerboard, so that it finds stuck-at, transition, address-decoder
and coupling faults between neighbouring words. The test overwrites every
macro, so software runs it with no packet on air and loads a matrix set
afterwards.

A write of 1 to BIST_CTRL bit 0 is a start request. Let ``c`` be the core
cycle in which the write is performed. ``pt_ready`` and ``mat_ready`` are low
in cycle ``c + 1`` whatever follows, so that no word is taken in that cycle,
and the request is decided in cycle ``c + 1`` from the state that cycle ``c``
left. The test starts if, in cycle ``c + 1``:

* no packet is open (STATUS bit 0 is 0), which also covers a start word taken
  in cycle ``c`` and the cycle after a packet's last sample;
* no matrix set is partly received and no swap is pending (STATUS bit 2 is
  0), which covers a matrix word taken in cycle ``c``.

Otherwise the start is refused: REFUSED is set from cycle ``c + 2``, the
ports rise again in cycle ``c + 2`` where they otherwise would, and nothing
else changes. A write of 1 while the test runs is ignored and changes
nothing, REFUSED included. A write of 0 changes nothing.

An accepted start clears DONE, PASS, REFUSED and BIST_FAIL and sets BUSY
from cycle ``c + 2``. From that cycle the matrix is invalid (STATUS bit 1
reads 0); the active copy (STATUS bit 3) is unchanged. ``pt_ready`` and
``mat_ready`` stay low, so that no word is taken on either port during the
test. Words offered meanwhile wait at the ports and are taken after the test
as with no packet open: a start word opens a packet, other point words are
dropped and counted in DROP_CNT, and a matrix word starts a set.

In cycle ``c + 10,252`` BUSY falls and DONE rises, with PASS and BIST_FAIL
showing the result, and ``pt_ready`` and ``mat_ready`` rise in the cycle
after. The ports are therefore low for exactly 10,252 cycles, ``c + 1`` to
``c + 10,252`` (74.6 us at 137.5 MHz). While BUSY is 1, PASS and BIST_FAIL
read 0. The results and REFUSED hold until the next accepted start or
``rst_n``. PASS is 1 when DONE is 1 and every BIST_FAIL bit is 0. A start
performed in the cycle in which DONE rises is a new request like any other;
if it is accepted the ports stay low without a break.

============ =================================================================
BIST_FAIL    macro
============ =================================================================
3:0          stream bank of stream 0 to 3 (top)
4 + 4c       matrix copy 0 of chain c
5 + 4c       matrix copy 1 of chain c
6 + 4c       working bank 0 of chain c
7 + 4c       working bank 1 of chain c
============ =================================================================

A macro's bit is set when any read through its BIST pin set, on either
port, returned a word other than the one written. The failing address is not
recorded: the macros have no spare rows to repair, so a production screen
needs only pass or fail, and a macro's bit names the part to look at in
failure analysis.

The test reaches the memory array through the macros' BIST pin set, so two
parts are left to other tests. The functional inputs of each port (address,
data and enables) and the nets that drive them are ignored while the test
runs and are black-box pins to scan. Two ports working in the same cycle, as
the transform and the readout use a bank, are never tested together. A
production flow therefore also runs a functional pattern, for example one
short packet with its samples compared (see :doc:`integration`).

Every other register, CTRL and CHAIN_OFF included, is written and read as
usual during the test. A write to CTRL, HT_CSD, LEG_CSD or MAT_SIZE takes
effect as it would with no packet open, and the counters count as usual. The
test runs on every chain, whatever CHAIN_OFF holds, and ``smpN_valid`` stays
low.

After a test that ran to DONE, every word of every macro holds the
checkerboard background: bit ``i`` of the word at address ``a`` is
``(i + a) mod 2``.
The matrix stays invalid until a complete set has swapped in. A field that
should be mapped before then is sent as zeros and counted in NOMAT_CNT, as
after ``rst_n``.

While ``test_mode`` is high every macro is disabled on both pin sets, so
neither scan shift nor scan capture reads or writes them.

Resets
~~~~~~

``rst_n`` must be low for at least 4 ``clk`` cycles, and ``presetn`` for at
least 4 ``pclk`` cycles. Both clocks run during a reset.

``rst_n`` alone clears the whole core: registers to their reset values,
counters, the open packet, the point and matrix ports, the matrix (invalid,
active copy 0) and every chain. The core leaves reset on the third or fourth
``clk`` edge after ``rst_n`` rises; all five reset trees (the top's and each
chain's) leave it on the same edge. ``pt_ready`` and ``mat_ready`` rise one
cycle later. In test mode the core leaves reset when ``rst_n`` rises, and
``pt_ready`` and ``mat_ready`` rise at the next ``clk`` edge. Samples already
on their way are lost. Words of the matrix copies that no set has written
since a core reset are undefined.

An APB access that the core performed before ``rst_n`` fell may end during the
reset, with the read data from before it. If the reset clears the core's
acknowledge before the ``pclk`` side has taken it, the access is performed
again after the reset ends, and a read then returns data from after the reset.
One that the core had not performed waits with ``apb_pready`` low and is
performed after the reset ends.

A core reset during the self-test stops it at once. The self-test status
reads 0 afterwards, and every word of every macro holds undefined data: the
reset can drop the BIST enable inside the macro's access time, which may
disturb the word being accessed and the word at the functional address. The
matrix is invalid after any core reset, and the working and
stream banks are written before they are read, so this has no effect on the
next packet.

``presetn`` alone clears the APB side of the handshake and nothing in the core.
An access in flight is either performed whole or not at all: the address and
write data registers of the crossing are not reset and change only while no
request is pending. After ``presetn`` rises, the slave answers new accesses once
the core side has finished the old handshake. A self-test that is running
goes on, and a read of BIST_STATUS after ``presetn`` shows its state.

Partition ``smap_chain``
------------------------

All inputs come from the top's branch registers and all outputs from the
chain's own registers. Its commands are timed from the cycle in which they are
high at its ports.

================ === ===== ======================================================
port             dir width meaning
================ === ===== ======================================================
``clk``          in  1     core clock
``rst_n``        in  1     reset, already synchronized, active low
``scan_en``      in  1     scan shift enable
``test_mode``    in  1     test mode
``scan_in``      in  4     scan chain inputs
``scan_out``     out 4     scan chain outputs, tied low in the RTL
``bc_valid``     in  1     broadcast point valid
``bc_point``     in  24    point, Q in 23:12, I in 11:0
``bc_bin``       in  7     FFT bin of the point's tone
``bc_stream``    in  2     stream of the point
``bc_last``      in  1     last stream of this tone
``bc_map_start`` in  1     map command
``bc_map_half``  in  2     half-buffer written by the map
``bc_map_mode``  in  2     0 zero, 1 legacy (pass-through), 2 matrix, 3 as 0
``bc_xf_start``  in  1     transform command
``bc_xf_half``   in  2     half-buffer transformed
``bc_xf_size``   in  1     0: 64 points, 1: 128 points
``bc_rd_start``  in  1     readout command
``bc_rd_half``   in  2     half-buffer read out
``bc_rd_size``   in  1     0: 64 points at 20 MHz, 1: 128 points at 40 MHz
``bc_rd_count``  in  8     samples in this slot (72, 80, 144 or 160)
``bc_rd_offset`` in  7     time index of the slot's first sample, modulo the size
``bc_rd_legacy`` in  1     add the chain's legacy shift
``mw_valid``     in  1     matrix write to this chain's shadow copy
``mw_addr``      in  8     shadow word address, bin in 7:1, half in 0
``mw_data``      in  48    two coefficients, stream 1 or 3 in 47:24
``mw_swap``      in  1     exchange active and shadow copies
``cfg_lcs``      in  4     the chain's legacy shift, in 20 MHz samples
``smp_valid``    out 1     sample strobe
``smp_data``     out 24    sample, Q in 23:12, I in 11:0
``ft_in``        in  104   receive feedthrough, west edge
``ft_out``       out 104   receive feedthrough, east edge
``bist_start``   in  1     start the chain's memory self-test
``bist_done``    out 1     the chain's self-test has ended
``bist_fail``    out 4     failed macros: 0 matrix copy 0, 1 matrix copy 1,
                           2 working bank 0, 3 working bank 1
================ === ===== ======================================================

Behaviour at the chain's ports:

* A map command clears the accumulator. Every point with ``bc_valid`` is
  multiplied by its coefficient (mode 2), passed through (mode 1) or replaced by
  zero (mode 0), and summed over the streams of its tone. With ``bc_last`` the
  sum is written to ``bin`` of the half-buffer at most 10 cycles later. Mode 1
  uses the point of stream 0 alone.
* ``mw_swap`` in the same cycle as ``bc_map_start`` applies to that map. The
  top sends ``bc_map_start`` at least one cycle before the map's first point,
  and a new map command at least 8 cycles after the previous map's last point.
* A command's parameters are taken in the cycle of its start bit and held; the
  readout takes ``cfg_lcs`` with ``bc_rd_start``.
* A transform command finishes its last write at most 490 cycles later (128
  points) or 250 cycles later (64 points). Bins outside the size's used tones
  are read as zero by the first pass.
* A readout command puts sample ``m`` of the slot out at 16 +
  ``floor(m * 55 / R)`` cycles after it, with R = 8 (size 0) or 16 (size 1),
  reading time index ``(offset + m + shift) mod size`` in bit-reversed order,
  where shift is ``cfg_lcs * size / 64`` if ``bc_rd_legacy`` is set and 0
  otherwise.
* ``ft_out`` is ``ft_in`` one cycle later.
* ``bist_start`` high in cycle ``t`` clears ``bist_done`` and ``bist_fail``
  from cycle ``t + 1`` and runs the self-test of the chain's four macros.
  ``bist_fail`` may rise during the test and is final when ``bist_done``
  rises, in cycle ``t + 10,246``; both hold until the next ``bist_start`` or
  ``rst_n``. A ``bist_start`` from ``t + 1`` to ``t + 10,245`` is ignored.
  The chain must be idle from cycle ``t - 1`` until ``bist_done`` rises: no
  ``mw_valid``, no ``bc_valid``, no command, and no readout or transform
  still running. The top sends ``bist_start`` only then.

The top sends every command and point through two register stages (its own
command register and the branch register above each chain), so the chain sees
it two cycles after the top's sequencer issues it. A readout command that the
sequencer issues at ``T(s) - 18`` puts the slot's first sample out at ``T(s)``.
In the same way the self-test's start reaches the chains two cycles after the
top's own test starts, and their ``bist_done`` and ``bist_fail`` reach the
status register through two register stages.
