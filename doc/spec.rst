.. ===========================================================================
.. spec.rst  Kannur-CSB block specification
.. ===========================================================================

==========================
Kannur-CSB Specification
==========================

1. Design
=========

Kannur-CSB is one client clock synthesizer bank of an OTN demapper. It serves one
200G line port with 40 tributary slots and up to 40 clients (client ID 0 to 39).
A client holds one or more slots. The demapper delivers each client's bytes on a
gapped 256-bit bus. The bank packs them into whole words, keeps them in elastic
stores protected by SEC-DED, and sends them out again at a smoothed rate with byte
granularity. Every turn also carries a 7-bit phase code for the client's transmit
clock synthesizer. A rate loop of proportional-integral filters steers each
client's step so that its mean egress rate tracks its ingress rate.

The block is one flat level, ``kannur_csb``, in ASAP7. The core runs on
``clk_core`` at 1.0625 GHz (941 ps). The register port runs on ``clk_reg`` at
250 MHz, asynchronous to the core.

The main figures are given in the following table. The planned size replaces
the first estimate of about 50,000 cells. The per-client state is held in flops
as planned, and the 40-way selects around it (the packer's 40 partial words, the
rate loop's state and the register file's read multiplexer) cost more than the
estimate allowed, even at the lowest lane count (Kannur-CSB Floorplan Data,
section 1).

===================================  =============================================
Item                                 Value
===================================  =============================================
Tributary slots, clients             40, 40
Turns                                one per ``clk_core`` cycle, 0 to 32 bytes
Slot-to-egress latency               8 cycles, fixed
Elastic store                        8 words of 256 bits per slot, SEC-DED
Macros                               15 fakeregfile_128x64, 5 fakeregfile_64x64
Loop-filter lanes (``LOOP_LANES``)   2 (2 to 8 accepted)
Planned size                         about 98,000 cells from synthesis, 90,000
                                     without buffers and ties (2 lanes)
Step refresh interval                ceil(40 / ``LOOP_LANES``), 20 cycles
Scan                                 full scan, 16 chains, shift at 100 MHz
===================================  =============================================

2. Ports
========

Each interface has one name prefix and sits on one edge of the block. All ports
are listed in the following table.

=====  ==============  ==========================================  ====  ==========================
Edge   Interface       Ports                                       Pins  Clock, budget
=====  ==============  ==========================================  ====  ==========================
West   ingress         ``in_valid``, ``in_client[5:0]``,           295   clk_core, input 380 ps
                       ``in_data[255:0]``, ``in_mask[31:0]``
West   GMP count       ``gmp_valid``, ``gmp_client[5:0]``,         27    clk_core, input 380 ps
                       ``gmp_count[19:0]``
East   egress          ``out_valid``, ``out_client[5:0]``,         295   clk_core, output 470 ps
                       ``out_data[255:0]``, ``out_mask[31:0]``
South  phase code      ``tx_valid``, ``tx_client[5:0]``,           14    clk_core, output 520 ps
                       ``tx_phase[6:0]``
North  register port   ``reg_req``, ``reg_we``,                     77    clk_reg, 1.8 ns each way
                       ``reg_addr[9:0]``, ``reg_wdata[31:0]``,
                       ``reg_ack``, ``reg_rdata[31:0]``
North  clocks, resets  ``clk_core``, ``clk_reg``, ``rst_core_n``,  4     asynchronous resets
                       ``rst_reg_n``
North  scan            ``scan_en``, ``scan_in[15:0]``,             33    shift mode only
                       ``scan_out[15:0]``
=====  ==============  ==========================================  ====  ==========================

Byte i of a bus is bits [8i+7:8i] and comes before byte i+1 in the client's
stream. Every input is registered at its pin and every output is driven from a
register.

2.1 Ingress
-----------

A transfer is a cycle with ``in_valid`` asserted. It carries the bytes of
``in_data`` whose ``in_mask`` bits are set, for client ``in_client``. The mask may
mark any set of bytes, including none. The bytes of one transfer enter the
client's stream in the order of their byte index. The bus has no back-pressure.
A transfer with ``in_client`` of 40 or more is ignored.

A GMP transfer is a cycle with ``gmp_valid`` asserted. ``gmp_count`` is the number
of bytes that the demapper announces for the last multiframe of client
``gmp_client``. A 5G slot carries 15,232 bytes in a 20-frame multiframe, so a
client of 40 slots announces 609,280 and the count has 20 bits. A GMP transfer
with ``gmp_client`` of 40 or more is ignored.

2.2 Egress and phase code
-------------------------

Each turn of an enabled slot produces one cycle on both outputs, in the same
cycle:

* ``tx_valid`` is asserted, with the client in ``tx_client`` and the phase code in
  ``tx_phase``.
* ``out_valid`` is asserted when the turn sends k > 0 bytes. The bytes are in
  bytes 0 to k-1 of ``out_data``, ``out_mask`` is (1 << k) - 1 and ``out_client``
  is the client.

Every other field of both outputs is zero, and both outputs are zero in a cycle
without such a turn.

3. Clocks, resets and modes
===========================

The two clocks are asynchronous. Every crossing between them is a two-flop
synchronizer or data that a synchronized handshake qualifies. The modes are given
in the following table.

=======  =============  =============  ===============
Mode     ``clk_core``   ``clk_reg``    Case analysis
=======  =============  =============  ===============
func     941 ps         4.0 ns         ``scan_en`` = 0
shift    10 ns          10 ns          ``scan_en`` = 1
=======  =============  =============  ===============

Clock gates are ``ICGx*_ASAP7_75t_*`` cells behind the wrapper ``csb_clock_gate``,
with the test enable tied to ``scan_en``. Every scan chain holds flops of one clock.

3.1 Reset sequence
------------------

Each reset pin is active low and asynchronous. It is asserted asynchronously into
a two-flop synchronizer with asynchronous clear in its own domain. Two plain flops
follow the synchronizer, and every synchronous reset and reset qualifier is taken
from the second of them, so that assertion and release both reach the logic on a
clock edge. A reset pulse must last at least 8 cycles of the domain's clock.

Let e0 be the first rising ``clk_core`` edge that samples ``rst_core_n`` high. The
core leaves reset at edge e0+3. In the cycle after that edge the slot counter
holds slot 0, and the slots follow in the order 0 to 39 from then on.

Only control state is reset: valid bits, counts, pointers, flags and the
configuration. Data registers have no reset and are qualified by valid bits.
The one exception is the store's three bank registers at T4, which hold zero
whenever their bank was not read, so that T5 merges the banks with an OR. They
are cleared in reset as well.

3.2 Core reset alone
--------------------

``rst_core_n`` clears every core register, the configuration included (calendar,
offsets, store map, nominal steps, gains, fill target, ECC test register and
status). While the core is in reset, ingress and GMP transfers are dropped and a
register request stays unacknowledged. It is served once the core has left reset.
Both outputs are zero from the third ``clk_core`` edge after ``rst_core_n``
falls. The register domain keeps running.

The phase contexts and leftover words sit in macros that no reset clears. A
context-valid flop for each client, cleared by the core reset, makes the client's
first turn after the reset use A = 0 and L = 0 and ignore the leftover word. The
turn then sets the flop. The first phase code after a core reset is therefore the
offset's code, and the first bytes out are the first bytes that entered after it.

3.3 Register reset alone
------------------------

``rst_reg_n`` clears the register port in both domains: the ``clk_reg`` half, and
the core half of the handshake through its own synchronizer into ``clk_core``. It
does not clear the configuration or the traffic. ``reg_ack`` and ``reg_rdata`` are
zero from the third ``clk_reg`` edge after ``rst_reg_n`` falls, and no request is
taken while the register port is in reset. A request in flight when the register
reset is asserted is either served completely or not at all. The master starts a
new request after the reset.

3.4 After scan shift
--------------------

Shift mode leaves every register undefined. Both resets must then be asserted
together for at least 8 ``clk_reg`` cycles before traffic or register access
starts. They may be released in either order.

4. Ingress packer
=================

The packer keeps a partial word of up to 31 bytes and its byte count for each
client, in flops. A transfer's valid bytes are compacted to byte 0 upward and
appended after the partial word's bytes. When the partial word and the new bytes
hold 32 bytes or more, the first 32 form a complete word and the rest become the
new partial word. A transfer completes at most one word.

A complete word is encoded with SEC-DED (Section 5.2) and written to the client's
FIFO at its write pointer. A word for a full FIFO, or for a client with no store
segment, is dropped, sets the overflow flag and counts in the overflow count. The
partial word is kept, so exactly the dropped word's 32 bytes are lost.

A word whose last byte is on ``in_data`` in cycle t meets the full test in cycle
t + 4. A turn whose T2 is in cycle t + 5 or later can take it.

5. Elastic store
================

5.1 Store map and FIFOs
-----------------------

The store has 384 words of 288 bits, of which 320 (40 segments of 8 words) are
used. Each client has a store map entry of a base segment (0 to 39) and a segment
count (0 to 40). Its FIFO is the words 8 x base to 8 x (base + count) - 1, with a
write pointer and a read pointer that run from 0 to 8 x count - 1 and wrap, and a
word count from 0 to 8 x count. A client of n slots is programmed with n
segments. The segments of two clients must not overlap, and base + count must not
exceed 40. A map that breaks these rules gives undefined data for the clients
concerned, whose events may also change the counts and ``STATUS`` bits, and has no
other effect.

Store word w lies in bank w[8:7] (0 to 2) at row w[6:0]. A bank is 5 macros of 64
bits: column j of 0 to 3 holds data bits [64j+63:64j], and column 4 holds the four
check bytes in bits [31:0] (check byte q in bits [8q+7:8q]) and zero in bits
[63:32].

A turn that takes a word lowers the word count for later turns at once, in T2. The
taken word's place becomes free for the packer only after the turn has read it at
the end of T3, so the packer's full test counts words taken but not yet read. The
store is therefore never read and written at one place on the same edge, and it
has no forwarding.

5.2 SEC-DED
-----------

Each 64-bit quarter q of a word has its own (72,64) Hsiao code with check byte q.
Every column of the check matrix has odd weight and the columns are distinct. On a
read, a quarter with a single-bit error in data or check bits is corrected. A
quarter with a double-bit error, or any syndrome that matches no column, is passed
uncorrected. A word read with at least one corrected quarter and no uncorrectable
quarter adds one to the corrected count. A word with an uncorrectable quarter adds
one to the uncorrectable count.

5.3 Flush
---------

A write of a client ID to ``FLUSH`` clears that client's packer byte count, write
and read pointers, word count, context-valid flop, restart flag, rate-loop state
(Section 7) and fill copy, in one core cycle. Before a flush the client's slots
must be disabled, and the flush must come after the acknowledge of the calendar
write that disabled the last slot. The client's last transfer must be on
``in_data`` before ``reg_req`` of the ``FLUSH`` write rises. A store map entry may
be rewritten only between such a flush and the re-enable of the client's slots. A
flush that breaks this order leaves the client's own bytes, and the counts and
``STATUS`` bits of its events, undefined, and has no effect on other clients.

6. Turn pipeline
================

6.1 Calendar
------------

The calendar has 40 entries, one per slot, each of an enable bit and a client ID.
The slot counter runs 0 to 39 and wraps. The entry of slot s is looked up in the
cycle before T0 and registered as the turn's client c. A slot whose entry is not
enabled, or names a client of 40 or more, gives no turn.

A calendar write changes the entry at the core's serve edge. The turn of that slot
looked up at that edge or earlier uses the old entry, and every later turn uses
the new one. Because the serve edge is not visible at the ports, one turn of the
slot may show either entry.

6.2 Turn rules
--------------

The accumulator A is 32 bits unsigned, in rotations of one 32-byte word, so its
top 5 bits are a byte position. The step S of each client runs from 0 to 2^32 - 1
(just under 32 bytes a turn). The offset O is 32 bits. The rules follow the Open
Logic olo_fix_dds documentation (sections Architecture, Restart and Formats). For a
turn of client c:

* A_used is 0 when the client's restart flag was sampled set, or its context is
  not valid. Otherwise it is the client's stored accumulator.
* A_next = (A_used + S) mod 2^32.
* The byte count is k = S[31:27] + carry, where carry is the carry into bit 27 of
  A_used + S. k runs from 0 to 32.
* The phase is P = (A_used + O) mod 2^32, and the code is (P[31:25] + P[24]) mod
  128, which rounds half up and wraps.
* L is the client's leftover byte count, 0 when the context is not valid. When
  k > L and the client's FIFO holds a word, the turn takes a word, sends k bytes and
  L_next = L + 32 - k. When k > L and the FIFO is empty, the turn sends its L bytes,
  L_next = 0, and the underrun flag is set and counted. Otherwise the turn sends k
  bytes and L_next = L - k.
* The turn's bytes are the last L bytes of the leftover word, then the first bytes
  of the word taken. When a word is taken it becomes the new leftover word.
* The context {A_next, L_next} is written back, and the context-valid flop is set.

The accumulator advances on every turn, on underrun and overflow too. The rate
loop counts the bytes actually sent.

The restart flag is set by a write to ``RESTART``. A turn samples it in T1 and
clears it in T1, only when it was sampled set. A register write in the same cycle
wins, so the flag stays set. Writes with no turn of the client between them
therefore restart one turn. A restart does not change L or the leftover word.

6.3 Stages
----------

T0 is the cycle in which the slot counter holds the slot. The stages are given in
the following table.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
T0     calendar entry registered as client c; context macro read at c
T1     context {A, L}, S, O and restart flag registered
T2     accumulate, byte count, occupancy and length decision; context written back
T3     store read at 8 x base + read pointer when a word is taken; leftover word read
T4     store data and leftover word registered beside the macros
T5     bank select and SEC-DED correction
T6     per-lane merge of leftover and new word; new leftover word written back
T7     rotate by the byte pointer 32 - L; ``out_*`` and ``tx_*`` registered
=====  ============================================================================

The outputs of a turn are seen in the cycle after T7, 8 cycles after its T0.

6.4 Forwarding
--------------

A client may hold consecutive slots, so T2 closes in one cycle with its own
result forwarded. Every per-client state that is read before an earlier turn of
the same client has written it back is forwarded from that turn, over the window
from its read to its write:

=================================  =====================  ======================
State                              Read, written          Forwarded at distance
=================================  =====================  ======================
context {A, L}, context valid      T0, end of T2          1 and 2
leftover word                      T3, end of T6          1 to 3
read pointer, word count           T2, end of T2          1 (own result)
=================================  =====================  ======================

A read and a write of one context or leftover address on the same edge always has
a forward, and the macro's own read-during-write result is never used.

7. Rate loop
============

Lane l of ``LOOP_LANES`` serves clients l, l + ``LOOP_LANES`` and so on, one
client a cycle in rising order, so each client's step is refreshed every
R = ceil(40 / ``LOOP_LANES``) cycles (20 at the 2 lanes built). A lane idles in
the cycles that name a client of 40 or more. A lane's read-modify-write of a client's state
completes within floor(40 / ``LOOP_LANES``) cycles.

The state of each client and its formats are given in the following table.

=================  =========================  ==================================
State              Format                     Update
=================  =========================  ==================================
sent count SC      21 bits unsigned, sat.     plus the bytes of each turn
GMP error EG       21 bits signed, sat.       gmp_count - SC at a GMP transfer
GMP-new flag       1 bit                      set at a GMP transfer
integrator IG      32 bits signed, sat.       plus KI_G x EG when GMP-new is set
integrator IF      32 bits signed, sat.       plus KI_F x EF at every refresh
step S             32 bits unsigned           written at every refresh
=================  =========================  ==================================

A GMP transfer for client c sets EG = gmp_count - SC, clears SC and sets the GMP-new flag. A
refresh clears the flag.

The fill of a client is its packer byte count plus 32 times its store word count
plus its leftover count L, and the fill error is EF = fill - ``FILL_TARGET``. At a
refresh of client c the step is

  S = sat( N + ((KP_G x EG) << 8) + IG + ((KP_F x EF) << 8) + IF )

where N is the client's nominal step, the gains are unsigned 16-bit register
values and sat() limits the result to 0 to 2^32 - 1. The integrators are then
updated, except that an update is skipped when the S written by the client's
previous refresh was 2^32 - 1 and the increment is positive, or was 0 and the
increment is negative.

Refresh rounds of R cycles start at the T0 of slot 0 after the core reset. In
cycle j of a round, lane l reads EG, the GMP-new flag and the fill of client
l + ``LOOP_LANES`` x j, and the turns whose T1 is in cycle j + 6 or later use the
step it computes. The fill read in cycle j counts the transfers on ``in_data`` up
to cycle j - 3, the words decided up to cycle j - 1 and the turns whose T2 is in
cycle j - 1 or earlier. A completed word is in neither count for the two cycles
between. A GMP transfer on the pins in cycle g is seen from cycle g + 4, and the
bytes of the client's turns from the one whose T3 is in cycle g count into the
new period. A refresh that starts after the serve edge of a ``NOMINAL``, gain or
``FILL_TARGET`` write uses the new value.

While a client has no enabled slot its integrators, EG, SC and GMP-new flag are
held at zero and S = N. With all gains at zero, the phase codes follow the turn
rules exactly, and S = N + IG + IF, which is N after a reset or a flush and while
the client has no enabled slot.

8. Register port
================

8.1 Handshake
-------------

A request is a four-phase handshake on ``clk_reg``. The master raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack``. The block raises ``reg_ack`` with ``reg_rdata``, which stays
valid while ``reg_ack`` is high. The master drops ``reg_req``, and the block then
drops ``reg_ack``. The master raises the next request only after ``reg_ack`` is
low. ``reg_rdata`` is zero for a write and whenever ``reg_ack`` is low.

Inside, a level request crosses to the core. The core serves it in one cycle and
raises a level done that crosses back. The held address, data and read data are
qualified by these levels. The core half of the handshake is reset by the register
reset, synchronized into the core, and not by the core reset, and it serves a
request only while the core is out of reset. With the core running, ``reg_ack``
rises on the fourth or fifth ``clk_reg`` edge after the edge that samples
``reg_req`` high, and falls on the edge after the one that samples ``reg_req``
low.

8.2 Register map
----------------

Addresses are 10-bit word addresses. Unmapped addresses read zero and ignore
writes. Unused bits read zero. The registers are listed in the following table.

===============  ================  ======  ==================================================
Address          Name              Access  Fields
===============  ================  ======  ==================================================
0x000 to 0x027   ``CAL[s]``        RW      [8] enable, [5:0] client
0x040 to 0x067   ``OFFSET[c]``     RW      [31:0] phase offset O
0x080 to 0x0A7   ``STORE_MAP[c]``  RW      [5:0] base segment, [13:8] segment count
0x0C0 to 0x0E7   ``NOMINAL[c]``    RW      [31:0] nominal step N
0x100            ``RESTART``       W       [5:0] client; sets its restart flag
0x101            ``FLUSH``         W       [5:0] client; flushes it (Section 5.3)
0x104            ``GAIN_GP``       RW      [15:0] KP_G
0x105            ``GAIN_GI``       RW      [15:0] KI_G
0x106            ``GAIN_FP``       RW      [15:0] KP_F
0x107            ``GAIN_FI``       RW      [15:0] KI_F
0x108            ``FILL_TARGET``   RW      [13:0] bytes
0x110            ``STATUS``        R/W1C   [0] overflow, [1] underrun, [2] ECC corrected,
                                           [3] ECC uncorrectable
0x111            ``OVERFLOWS``     R/W     [15:0] overflow count
0x112            ``UNDERRUNS``     R/W     [15:0] underrun count
0x113            ``CORRECTED``     R/W     [15:0] corrected word count
0x114            ``UNCORRECTED``   R/W     [15:0] uncorrectable word count
0x118            ``ECC_TEST``      RW      [8:0] first bit, [24:16] second bit,
                                           [30] second bit enable, [31] armed
===============  ================  ======  ==================================================

``RESTART`` and ``FLUSH`` read zero, and a client ID of 40 or more does nothing.
The counts saturate at 0xFFFF, and any write clears a count. An event in the same
cycle as a clear leaves the count at 1, and an event in the same cycle as a write
of 1 to its ``STATUS`` bit leaves the bit set. A read returns the value held at
the serve edge, so an event in the serve cycle shows in the next read. An
underrun is counted at the end of its turn's T3, an ECC event at the end of its
turn's T7, and a dropped word at the end of cycle t + 5 when its last byte was on
``in_data`` in cycle t.

``ECC_TEST`` with bit 31 written as 1 is armed. The next store write, of any
client, inverts the chosen bits of the 288-bit word: bits 0 to 255 are data bits
and bits 256 + 8q + b are bit b of check byte q. The first bit is always inverted
and the second only when bit 30 is set. A bit named twice is inverted once, and
a bit number of 288 or more inverts nothing. The store write then clears bit 31.

9. Memories
===========

All memories sit behind wrappers with the project's own models of the
two-port macros. A read samples its address on the ``rclk`` edge and presents the
word after it. A read and a write of one address on the same edge returns the old
word. Both ports share ``clk_core``. The macros are listed in the following table.

=========  ===================  ==================================================
Instances  Macro                Use
=========  ===================  ==================================================
15         fakeregfile_128x64   elastic store, bank b (3) by column j (5)
1          fakeregfile_64x64    phase contexts: A[31:0], L[37:32], 40 of 64 words
4          fakeregfile_64x64    leftover word, 64 bits each, 40 of 64 words
=========  ===================  ==================================================

The macros have a typical timing view only and are timed with a 10% derate.
Their pins lie on the west edge of the macro on M4, and they block M1 to M4.

10. Floorplan and power
=======================

The outline is a rectangle of about 2:1, long east-west, sized for 51%
utilization of the core less the keep-out at the floorplan stage, with scan flops
in. Its height is a whole number of row pairs (0.54 um). It is fixed at RTL
freeze from the synthesized area. The keep-out is the north-east rectangle of
0.4 W by 0.25 H, blocked for cells, pins and routing on every layer.

The outline fixed at RTL freeze is 322.92 by 161.46 um (299 row pairs), with a
core margin of 1.08 um. It was derived with ``make derive-outline`` from the
floorplan of the frozen netlist in run r07, which with scan flops in holds
18,057 um2 of cells and 5,384 um2 of macros. The core less the keep-out is then
46,048 um2, and utilization 50.90%, the nearest to 51% that whole row pairs give
(the next heights give 50.58% and 51.23%).

The elastic store is a block of 5 columns by 3 banks in the middle third, mirrored
so that its pins face east toward the egress logic. The packer takes the west
third. The rate loop lies in the south of the west and middle thirds. The funnel
and its four macros take the east third below the keep-out. The phase bank,
calendar and context macro sit south-east, between the store and the funnel, and
the register file sits north. No region is planned above 60% at global
placement.

M1 and M2 carry the rails, M5 and M6 the straps over cells and macros, and M8 and
M9 the top mesh, whose M9 straps are the block's supply pins. M6 and M8 both run
east-west, so M6 reaches the mesh through M7 straps, every other pair of them
under the M9 straps. The grid is given in the following table (pitch per pair of VDD and VSS straps).

=====  ==========  ==========  ========  ================================
Layer  Width (um)  Pitch (um)  Runs      Connects to
=====  ==========  ==========  ========  ================================
M1     0.018       row         E-W       M2, one V1 cut every 0.54 um
M2     0.018       row         E-W       M5
M5     0.12        5.4         N-S       M6
M6     0.288       5.4         E-W       M7
M7     0.544       8.64        N-S       M8; every other pair under M9
M8     1.6         17.28       E-W       M9
M9     1.6         17.28       N-S       block pins
=====  ==========  ==========  ========  ================================

A strap of 0.544 um is the widest that M7 allows. With its spacing each M7 strap
blocks 11 tracks, so the pairs at 8.64 um take about 16% of the M7 tracks, and
the rest of M7 carries signals; global routing of run r14 used 2.9% of M7's
capacity. The M7 pitch was 17.28 um up to run r14. There the macros' own drop
set the worst VDD figure (3.07% at sign-off, at a funnel macro's supply), since
most of the macros' current crosses M6 sideways to the nearest M7 strap, up to
8.6 um away on a strap of 0.288 um. On r14's placed cells, a grid analysis at default
activity gave 1.98% VDD and 1.84% VSS with M7 at 17.28 um, and 1.29% and 1.06%
with M7 at 8.64 um; halving the M6 pitch instead gave 1.38% and 1.34%, and
halving the macros' M5 pitch 1.81% and 1.72%. These are relative figures of the
flow's own estimate (``flow/ir_estimate.tcl``), not sign-off results. Each macro gets its power at its M4 pins from M5 straps of its
own. The core M5 straps keep a halo of 2.16 um beside a macro's pin edges, and
above and below it they run to the macro's edge, so that the rails of the rows
next to a macro are fed along its whole width. The rows themselves end 1.08 um
from every macro edge. The M6 to M9 straps cross the macros. The static IR drop is at most 3% on each
rail, counting 3 mW for each macro. Sign-off adds these 3 mW to each macro's
Liberty power at the workload, which gives 8.86 mW a macro and 177 mW of the
block's 222 mW in run r14. The grid is sized for that figure, the stricter
reading, which is an estimate because the macros' Liberty view is typical
only.

M7 straps between the M9 straps are a departure from a grid whose M7 carries
straps only where the stack from M6 to the mesh needs them. They are kept
because the macros' current must otherwise cross up to 8.6 um of M6 to the
nearest M7 strap, and M7 keeps 84% of its tracks for signals. The shorter M6
path holds inside the core. At the west edge the first VSS strap lies 7.52 um
in, as before, over packer cells and no macro.

11. Timing budgets
==================

The slow corner is SS, 0.63 V, 100 C, and the fast corner FF. The derate is 5%
early and late on cells and nets, and 10% on the macros. Uncertainty is 28 ps for
setup and 8 ps for hold. Every port budget counts from the mean clock arrival at
the registers, so the first ingress stage has 941 - 380 - 28 = 533 ps, the last
egress stage 941 - 470 - 28 = 443 ps and the last phase stage 941 - 520 - 28 =
393 ps. The crossings and reset inputs are bounded by one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

12. Reduced outline
===================

After sign-off in the original outline, a strip along the south edge is removed.
Its height is a multiple of 8.64 um, the least common multiple of a row pair and
the M2 to M9 pitches, chosen to remove about 7% of the core less the keep-out, so
that utilization rises from 51% to about 55%. The reduced die keeps the original
coordinate frame, with its lower edge at the strip's height. The frozen netlist is
placed, clocked and routed again, and only repair buffers may change. West, north
and east pins keep their coordinates, the keep-out stays in place, and south pins
move with the edge in their order. Every supply strap keeps its place, so the
grid of the reduced die is the original's without the strip.

The strip fixed at RTL freeze is 8.64 um, one unit. It removes 320.76 x 8.64 =
2,771 um2, 6.0% of the core less the keep-out, which raises utilization at the
floorplan to 54.2%; two units would remove 12.0%. Derived with ``make
derive-outline`` from the same floorplan as the full outline.
