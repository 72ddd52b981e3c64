scdma_fec specification
=======================

``scdma_fec`` is the forward-error-correction back end of an eight-channel
DOCSIS 2.0 S-CDMA upstream burst receiver. It takes despread, equalized soft
symbols from the despreader, stores each channel's frame, reads completed
frames back in mini-slot order and decodes each burst through a trellis-coded
modulation (TCM) Viterbi decoder, a descrambler and a shortened Reed-Solomon
decoder. Corrected bytes leave on a valid/ready stream to the MAC's burst
assembler, with a corrected-symbol count and an uncorrectable flag for each
codeword. An APB4 slave loads the profile table and the channel settings and
reads status.

The ports, registers and transfer rules are given in the scdma_fec
interface description. This document gives the function, the
algorithms to bit level, the rates and latencies, the clocking and the
floorplan.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Rate
     - Storage
   * - 1
     - ``sym_ingress`` registers the west stream at the pins, checks the
       channel's framing, translates the tags through the channel's page
       table and writes the symbol with a 16-bit lane mask
     - 1 symbol per cycle
     - skid buffer
   * - 2
     - ``frame_pool`` hands out pages, keeps each filling frame's page table
       and queues completed frames in completion order
     - 1 write and 1 read per cycle
     - 10 frame buffers of 1024x64, as 80 pages
   * - 3
     - ``frame_reader`` reads the oldest completed frame in mini-slot order
     - 1 symbol per cycle
     - read data registered at each SRAM, read-ahead queue
   * - 4
     - ``burst_sequencer`` requests the frame's descriptors, walks its
       mini-slots, loads each burst's profile and saves or restores the
       channel's context
     - at most 4 idle cycles at a burst boundary with the next descriptor
       queued, 8 otherwise
     - 512x64 profile table, 64x64 context store
   * - 5
     - ``tcm_viterbi`` slices into the 8 subsets, runs the 8-state
       add-compare-select (ACS) in one cycle and releases 1 to 6 information
       bits per symbol
     - 1 symbol per cycle
     - survivor registers
   * - 6
     - ``descrambler`` removes the scrambler sequence, packs bytes and splits
       the burst into codewords
     - up to 6 bits per cycle
     -
   * - 7
     - ``rs_decoder`` queues bytes in the codeword buffer, computes 2T
       syndromes, solves the key equation, and corrects each codeword by
       Chien search and Forney as it is read out
     - 1 byte per cycle
     - two-port 512x32 codeword buffer
   * - 8
     - ``out_stage`` presents bytes and per-codeword status on the east port
     - 1 byte per cycle
     - skid buffer

The boundary figures of step 4 count the cycles in which the sequencer alone
keeps the reader waiting. Cycles in which the decoder or the east port holds
the reader back, or in which an ingress write takes the buffer of a read, do
not count, so ``PERF_BOUNDARY_MAX``, which counts every idle cycle, can exceed
them. The 4-cycle figure needs the next burst's descriptor at the head of the
descriptor queue at least 9 cycles before the current burst's last symbol
leaves the reader, and the 8-cycle figure at least 5 cycles before.

Frames and mini-slots
---------------------

A channel's frame is K spreading intervals of 128 codes, K from 2 to 32, so a
frame holds K x 128 symbols and at most 4,096. K = 1 is not supported,
because such a frame gives the spreading-interval tag no wrap to align on.
Each channel has its own K and its own number of codes per mini-slot
Cm = 2^m, m from 1 to 5 (2 to 32 codes), set in its ``CHAN_CFG`` register.
A mini-slot is Cm consecutive codes over all K spreading intervals, so a frame
has 128 / Cm mini-slots and each mini-slot holds Cm x K symbols.

Symbols of a mini-slot are numbered code first, then spreading interval, as
in the S-CDMA framer of the DOCSIS 2.0 Radio Frequency Interface
Specification (section 6.2.11, S-CDMA framing). The drain order of a frame is
therefore::

    for minislot in 0 .. 128/Cm - 1:
        for si in 0 .. K - 1:
            for code in minislot*Cm .. minislot*Cm + Cm - 1:
                symbol (si, code)

The despreader delivers the symbols of a channel in spreading-interval order.
Within one spreading interval the 128 codes may arrive in any order, and the
channels are interleaved freely.

Framing at ingress
~~~~~~~~~~~~~~~~~~

Each channel keeps a frame state: ``hunt`` or ``fill``, the count ``n`` of
symbols written into the filling frame and the tag ``last_si`` of its last
accepted symbol (0 after reset). A symbol whose ``sym_code`` is in range and
whose ``sym_si`` is below K is handled as follows.

* In ``hunt``, a symbol with ``sym_si`` = 0 that follows a symbol with
  ``last_si`` /= 0 is a tag wrap. It opens a new frame (state ``fill``,
  ``n`` = 0) and is written as its first symbol. Every other symbol is
  dropped and counted in ``CNT_SYM_DROP``.
* In ``fill``, the symbol is written if ``sym_si`` equals ``n / 128``.
  Otherwise the frame is rejected: its pages return to the pool at once,
  ``CNT_FRAME_DROP`` and ``IRQ_STATUS.frame_drop`` record it, the symbol is
  dropped and counted, and the channel returns to ``hunt``. A rejected frame
  is never drained.
* After the write, if ``n`` + 1 = K x 128 the frame is complete. It enters the
  completion queue with its channel, frame number and page table, and the
  channel returns to ``hunt``.

``last_si`` follows every symbol of the channel, dropped ones included, so a
frame that follows a completed or rejected one opens on the next tag wrap. A
repeated symbol makes its spreading interval 129 symbols long and a lost one
makes it 127, and both reject the frame, with two exceptions in the last
spreading interval. A repeated symbol there completes the frame one code
short, and that code's lane keeps whatever the buffer held. The frame's
true last symbol then arrives in ``hunt`` and is dropped, so a burst that
runs on into the next frame is not restored. A lost symbol
there is seen only when the next frame's first symbol arrives, which rejects
the frame and is itself dropped, so the next frame is lost too. A symbol with ``sym_si`` >= K, or of
a disabled channel, is dropped and counted and also sends a filling frame's
channel back to ``hunt`` with the frame rejected.

Each channel counts frame periods in a 4-bit frame number. The count
increases at every tag wrap of an enabled channel, in ``hunt`` and in ``fill``
alike, so a dropped frame still advances it. A frame opened by a wrap takes
the count after that increase. Writing ``CHAN_CFG`` loads the count with the
number of the frame period under way, so that after a core reset the MAP
processor can give each channel its current frame number before the
channel's first descriptor request, and the next frame opened takes that
number plus 1. A write whose number is loaded in the very cycle of a wrap
acts as if it came one cycle after the wrap, so the frame that the wrap opens
takes the old count plus 1 and the frame after it the written number plus 1
(interface description, section Shared resources). A read of ``CHAN_CFG``
returns the count. Clearing the
enable bit rejects a filling frame. K and Cm are taken at each frame opening, and must not change
while a burst of the channel spans frames, because the burst's byte count is
fixed at its start.

Frame pool
----------

The ten frame buffers form 80 pages of 128 words. Page p lies in buffer
p / 8 at words (p mod 8) x 128 to (p mod 8) x 128 + 127. Pages 0 to 76 hold
frames. Page 77 holds saved survivor registers, 16 words a channel, and pages
78 and 79 hold parked codeword bytes, 32 words a channel.

A 64-bit word holds four 16-bit symbols of one spreading interval. Within a
frame, symbol (si, code) lies at frame word si x 32 + code / 4, in lane
code mod 4 (lane L is bits 16L+15 to 16L), with ``sym_i`` in the upper and
``sym_q`` in the lower byte of the lane. Frame word w lies in the frame's
page w / 128 at offset w mod 128, so a frame of K spreading intervals uses
ceil(K / 4) pages. A page is taken from the free set when the first symbol of
each group of four spreading intervals is written, and the lowest-numbered
free page is taken. A frame's pages return to the free set when its drain
ends or when it is rejected.

When no page is free, or the completion queue of 16 frames is full, the
symbol that needs one waits and ``sym_ready`` falls until it can go on. No
symbol is lost.

Each buffer is single-ported. An ingress write and a drain-side access to the
same buffer in one cycle are resolved in favour of the write, and the
drain-side access is repeated in the next cycle. The exception is a read of
the reader whose read-ahead has run low. That read goes first, and the write
is held in the pool and goes in the next cycle, before any read. Ingress
waits for one cycle after a write is held, but never for two cycles in a
row. Drain-side accesses are the reader's reads, and the sequencer's
survivor and codeword moves to and from pages 77 to 79.

Burst descriptors
-----------------

The block decides the drain order, and the MAP processor follows it. When a
frame enters the completion queue, the sequencer names its channel and frame
number on ``desc_req_chan`` and ``desc_req_frame``. Requests go out in
completion order, and at most two are outstanding. The MAP processor answers
each request, in order, with the frame's burst descriptors in ascending start
mini-slot, closed by an end-of-frame descriptor, which is sent for a frame
with no burst too.

A burst descriptor names a burst that starts in this frame: its start
mini-slot, its length in mini-slots and its profile index. A burst may be
longer than the rest of the frame, and then continues at mini-slot 0 of the
channel's next frames until its length is used up. The MAP processor sends no
descriptor for such a continuation.

The sequencer takes descriptors only for the frame it drains. One whose kind
is reserved, whose channel or frame number differs from the frame's, or whose
start mini-slot lies below the sequencer's position in the frame or is 128 / Cm
or more, or whose length is 0, is discarded and counted in ``CNT_DESC_DISCARD``.
The position is the mini-slot after the last burst the sequencer accepted in
the frame, or after the continuation of an earlier burst, and 0 at the
frame's start.
Mini-slots that belong to no burst are skipped without being read.

Burst profiles
--------------

A burst's profile is entry ``profile`` of the 512-entry profile table, read
once at the burst's start. The entry's fields are listed under the
``PROFILE`` registers in the interface description. The constellation gives
the information bits per symbol b: QPSK 1, 8-QAM 2, 16-QAM 3, 32-QAM 4,
64-QAM 5 and 128-QAM 6. Codes 6 and 7 are treated as 128-QAM. T above 16 is
treated as 16, and k = 0 as k = 1. A codeword has n = k + 2T bytes, and
n above 255 is treated as 255 by reducing k.

A burst of L mini-slots on a channel with K and Cm carries
S = L x Cm x K symbols and S x b bits, so B = floor(S x b / 8) bytes. The
bytes form codewords from the start: while at least n bytes remain, a
codeword of n bytes. Then, if the remainder R exceeds 2T and ``shorten`` is
set, a last codeword of R bytes, with R - 2T information bytes. Any other
remainder is padding and is discarded. A burst too short for any codeword
sends no byte, and so no ``out_burst_end``.

Trellis-coded modulation
------------------------

Encoder (for reference)
~~~~~~~~~~~~~~~~~~~~~~~

The code is Ungerboeck's 8-state two-dimensional code with parity-check
polynomials h0 = 11, h1 = 02 and h2 = 04 (octal), in systematic feedback
form. The encoder state is three bits (a, b, c), zero at the start of a
burst. With input bits x1 and x2 the coded bits are z0 = c, z1 = x1, z2 = x2,
and the next state is (c, a xor x2, b xor x1). State (a, b, c) has the index
s = 4a + 2b + c, which orders states wherever a rule names the lowest state
and in context word 0. The subset index is
j = 4 z2 + 2 z1 + z0. For QPSK, x2 is always 0.

A symbol carries b bits. The first b - 1 bits of the symbol's bit group (for
QPSK, none) and then x1 are taken as follows: for b = 1 the single bit is x1;
for b >= 2 the first b - 2 bits are the uncoded bits (most significant
first), then x2, then x1.

Constellations
~~~~~~~~~~~~~~

Every constellation is a rectangular grid of Mi x Mq points with
Mq >= Mi, spaced 2D apart on odd multiples of D, with D = 128 / Mq.

.. list-table::
   :header-rows: 1

   * - Code
     - Constellation
     - Mi x Mq
     - D
     - b
     - Uncoded bits
   * - 0
     - QPSK
     - 2 x 2
     - 64
     - 1
     - 0
   * - 1
     - 8-QAM
     - 2 x 4
     - 32
     - 2
     - 0
   * - 2
     - 16-QAM
     - 4 x 4
     - 32
     - 3
     - 1
   * - 3
     - 32-QAM
     - 4 x 8
     - 16
     - 4
     - 2
   * - 4
     - 64-QAM
     - 8 x 8
     - 16
     - 5
     - 3
   * - 5
     - 128-QAM
     - 8 x 16
     - 8
     - 6
     - 4

Point (u, v), u in 0 .. Mi - 1 and v in 0 .. Mq - 1, lies at
I = (2u - Mi + 1) D and Q = (2v - Mq + 1) D. Write u = 2p + u0 and
v = 2r + v0. The point belongs to subset j with

* z0 = (u0 + v0) mod 2,
* z1 = u0,
* z2 = (p + r) mod 2,

and its uncoded bits are p (log2(Mi/2) bits) followed by r / 2
(log2(Mq/2) - 1 bits, none when Mq = 2), most significant first. Within a
subset, p and the upper bits of r name the point, since r mod 2 follows from
z2 and p.

Slicer and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~

The soft symbol (x, y) is ``sym_i`` and ``sym_q`` as signed 8-bit integers.
For each subset j = 4 z2 + 2 z1 + z0 the slicer picks one point of the
subset, the nearest to (x, y), by this procedure, which also fixes its ties.

#. The subset's points have u0 = z1 and v0 = z0 xor z1. On the I axis the
   candidates are u = u0, u0 + 2, ... up to Mi - 1. Let ua be the candidate
   nearest to x, the smaller u on a tie, and ub the neighbour of ua (ua - 2 or
   ua + 2) nearer to x, the smaller on a tie, or none if ua has no neighbour.
   Take va and vb on the Q axis in the same way.
#. If (ua / 2 + va / 2) mod 2 = z2 (integer division), the point is
   (ua, va).
#. Otherwise let dI = (x - I(ub))^2 - (x - I(ua))^2 and
   dQ = (y - Q(vb))^2 - (y - Q(va))^2, an axis without a neighbour counting as
   infinite. The point is (ub, va) if dI <= dQ, else (ua, vb).
#. If neither axis has a neighbour, the subset is empty (QPSK, z2 = 1).

The branch metric of the chosen point (I, Q) is::

    ex = min(15, floor(4 |x - I| / D))
    ey = min(15, floor(4 |y - Q| / D))
    bm[j] = min(31, floor((ex*ex + ey*ey) / 4))

and 31 for an empty subset. The subset's uncoded bits u_bits[j] are those of
the chosen point.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics pm[s] are 8-bit unsigned and wrap modulo 256. Metric a is
smaller than metric b when (a - b) mod 256 >= 128. Branch metrics are at most
31 and every state is reached from every other in three steps, so from the
third symbol of a burst live metrics never spread by more than 93. In the
first three symbols the start metrics widen the spread to at most 126. Both
stay below 128, so the wrapped comparison is exact.

At a burst start pm[0] = 0 and pm[s] = 64 for s = 1 .. 7. For each next state
s' = (a', b', c') the candidates are the four inputs (x1, x2), taken in the
order i = 2 x2 + x1, with predecessor s = (b' xor x2, c' xor x1, a') and
subset j = 4 x2 + 2 x1 + a'. For QPSK only i = 0 and 1 are candidates. The
candidate metric is (pm[s] + bm[j]) mod 256. The winner is the smallest
candidate metric, and among equals the lowest i. The whole recursion
completes in one cycle.

Survivors and release
~~~~~~~~~~~~~~~~~~~~~

Each state keeps a register-exchange survivor of D_S = 16 entries. An entry
holds x1, x2 and the four uncoded-bit positions of the winning branch's
subset (unused positions are 0), six bits in all. When symbol t is decided,
state s' takes the survivor of its winning predecessor, shifted by one entry,
with the new entry for symbol t at the front. Let v be the number of
symbols of the burst decided so far, at most 16.

After symbol t of a burst has been decided, if v = 16 the oldest entry
(symbol t - 15) of the state with the smallest metric is released, lowest
state index first among equals. At the burst's end, after its last symbol,
the entries not yet released (15 if v = 16, else v) of the state with the
smallest metric are released, oldest first, so every symbol of the burst is released exactly
once and in order. A released entry gives its symbol's b bits in the order of
the encoder section.

Descrambler
-----------

The scrambler of the DOCSIS 2.0 upstream (polynomial x^15 + x^14 + 1) is a
15-bit register r, loaded with the profile's seed at the burst start. For
each bit in order::

    p = r[14] xor r[13]
    out = in xor p           (when the profile's scrambler bit is set; else out = in)
    r = {r[13:0], p}

The register advances for every bit when the scrambler is enabled. Bits are
packed most significant first into bytes, and the last S x b mod 8 bits of a
burst are discarded.

Reed-Solomon code
-----------------

The code is over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
and primitive element alpha = 0x02. The generator is
g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^(2T-1)). A codeword of n
bytes is sent highest-degree coefficient first: the first byte is the
coefficient of x^(n-1), and the last 2T bytes are the parity. A shortened
codeword is the full-length codeword with its leading 255 - n coefficients
zero.

The decoder is a bounded-distance decoder. It computes the syndromes
S_i = r(alpha^i), i = 0 .. 2T - 1, and then works as follows.

#. If every syndrome is zero, the k information bytes leave unchanged with
   ``out_corrected`` = 0.
#. An inversionless Berlekamp-Massey solver gives the error locator and L, the
   length of the shortest linear feedback shift register that generates the
   syndromes. If L > T the codeword is uncorrectable, and its k information
   bytes leave unchanged.
#. Otherwise the Chien search visits the n positions in the order in which
   the bytes were received, and every information byte at a root of the
   locator is XORed, as it leaves, with the error value of Forney's formula,
   e = X Omega(X^-1) / Lambda'(X^-1) for X = alpha^position and
   Omega = S Lambda mod x^2T. Where Lambda'(X^-1) = 0 the error value is 0,
   which happens only in a codeword that ends uncorrectable. The search goes on through the parity
   positions. If it finds exactly L roots the codeword is corrected, with
   ``out_corrected`` = L. Otherwise it is uncorrectable, with
   ``out_corrected`` = 0, and the bytes that already left keep the values
   that they left with.

The status fields are valid on the codeword's last byte, which leaves once
the search has passed the last parity position. The search takes information
positions one per cycle and parity positions two per cycle, since at parity
positions it only counts roots, which keeps a one-byte codeword at T = 16
within the latency rule. A codeword within distance T
of a codeword of the shortened code is always corrected, and any other is
flagged, so the flag equals the bounded-distance rule. At T = 0 the bytes
pass unchanged with both fields zero.

Solver fold
~~~~~~~~~~~

The solver works on 33 coefficient positions, the 17 of the error locator
and the 16 of the error evaluator Omega, each with the matching coefficient
of its auxiliary polynomial. They are held in E elements, each a GF(256)
multiply-add unit. The evaluator follows the locator's recursion from 0,
with x^-1 as its auxiliary polynomial, so both are complete after the last
iteration. The fold is F = ceil(33 / E) and
one iteration of the key equation takes F cycles, so the solver takes 2T x F
cycles. The discrepancy is one GF(256) sum over all elements in a cycle. E is
11 (F = 3, 96 cycles at T = 16). At F = 4 the solver alone takes 128 of the
150 cycles, so E stays between 11 and 17.

The solver scales each syndrome S_i by alpha^(-i(n-1)) as it enters the
iterations, which gives the locator and evaluator of a search that starts at
the first received byte. The search therefore takes them as they are. A
codeword holds the solver for 2T x F + 1 cycles. Its load is the first cycle
of the iterations, and one more cycle hands the result to the search. At
T = 0 no iteration runs, and a codeword holds the solver for 2 cycles. The
next codeword's last byte can enter the syndrome unit in the cycle of the
hand-over.

Latency rule
~~~~~~~~~~~~

Bytes from the descrambler are written into the codeword buffer at once and
queue there ahead of the syndrome unit, which is the decoder's entry. The
syndrome unit accepts a codeword's last byte only when that codeword's first
corrected byte can leave within 150 cycles, which it cannot do while a
longer codeword ahead of it is still being read out. A codeword's first
corrected byte therefore leaves at most 150 cycles after its last byte enters
the decoder, with ``out_ready`` held high.

Burst and frame context
-----------------------

A burst may run from the end of a channel's frame into its next frame, which
drains about one frame period later. At the end of a frame inside a burst the
sequencer waits until the decoder has passed the frame's released bits into
the codeword buffer and saves the channel's state. It restores that state
when the channel's next frame starts, so a burst decodes exactly as if its
frames had been drained back to back.

.. list-table:: Context store words, 8 per channel at word 8c + w
   :header-rows: 1

   * - w
     - Bits
     - Contents
   * - 0
     - 8s+7 .. 8s
     - path metric of state s
   * - 1
     - 14..0
     - scrambler register
   * -
     - 32..15
     - burst bytes still to be framed
   * -
     - 40..33
     - bytes still to come in the current codeword
   * -
     - 48..41
     - burst mini-slots still to drain
   * -
     - 53..49
     - survivor entries in use (v)
   * - 2
     - 7..0
     - bytes of the unfinished codeword parked in pages 78 and 79
   * - 3 to 5
     -
     - reserved, written as 0
   * - 6
     - 41..0
     - the burst's profile fields and table index, as in ``PROFILE``
   * -
     - 45..42
     - frame number of the frame that saved the context
   * -
     - 46
     - set when a codeword of the burst was unfinished or still to come at
       the save
   * - 7
     - 6..0, 9..7
     - the byte packer's residue bits and their count

The survivor registers of all eight states, 8 x 16 x 6 = 768 bits, are saved
as 12 words at page 77, words 16c to 16c + 11 of that page. The unfinished
codeword's bytes are parked in pages 78 and 79, 32 words a channel, eight
bytes a word with the first byte in bits 63..56. The partial syndromes are
not saved. The parked bytes re-enter the codeword buffer ahead of the
channel's next bytes and pass through the syndrome unit again.

Because the burst's profile travels in word 6, a rewrite of the profile table
never reaches a burst under way.

A per-channel valid flag, cleared by a core reset, says whether the context
holds a burst. It is set by a save and cleared when the channel's next frame
starts. That frame restores the context only if its frame number is the
saved one plus 1 (mod 16) and the channel lost no frame in between, since the
number alone repeats every 16 frames. A rejected frame counts as lost, and so
does clearing the channel's enable. So does a symbol of the channel dropped in
hunt.
Clearing the enable under a burst that runs into the next frame therefore
ends that burst when the channel's next frame drains.

A burst that is not restored is dropped. Its parked bytes are discarded, and
the frame is drained from its own descriptors. If a codeword of the burst is
unfinished or still to come, one byte of value 0 is sent for it with
``out_last``, ``out_burst_end`` and ``out_uncorrectable`` set and
``out_corrected`` = 0, and ``IRQ_STATUS.ctx_drop`` is set. A burst whose last
codeword has already left, or which is too short for any codeword, is dropped
without a byte. The lost-burst byte is not a codeword. It leaves after every
byte of earlier frames and before any byte of its own frame, and it counts in
neither ``CNT_CODEWORDS`` nor ``CNT_UNCORRECTABLE``. A core reset clears the
flags, so a context saved before it is dropped without a lost-burst byte.
When two frames of one channel drain back to back, the restore waits until
the save is written.

Rates and latencies
-------------------

Eight channels at 5.12 Msym/s deliver 41 Msym/s against a core clock of
106 MHz, so ingress runs at 39% of its peak. The drain reads one symbol a
cycle, so a full frame of 4,096 symbols takes 4,096 cycles plus its overheads,
which must stay under 304 cycles to keep the drain under 4,400 cycles. A
frame of 64 one-mini-slot bursts spends at most 4 cycles at each boundary
when the next descriptor is already queued (256 cycles), because the
sequencer reads the next profile during the current burst. The context
restore and save take 8 cycles each of the 64x64 store. A frame that parks
or unparks an unfinished codeword also moves 12 survivor words and up to 32
codeword words, and the codeword buffer takes 4 bytes a cycle, which costs
about 70 cycles each way. Ingress writes that meet the reader on a buffer
cost nothing, because a read whose read-ahead has run low goes before the
write. The drain and boundary figures therefore hold at any ingress load up
to one symbol a cycle, with the codes of each spreading interval in any order
and the channels interleaved in any way. Each read serves two to four symbols
of a mini-slot, and the reader never takes a buffer twice in a row against
the same write. Ingress thus keeps at least half of its peak while it writes
into the buffer being read, against the 39% that eight channels need.
The survivor and park moves are different, since they move one word for each
access of u_fb9: ingress filling pages 72 to 76 at full rate leaves them only
its gaps, which delays the park but loses nothing.
A frame that must first send a lost-burst byte waits until the decoder is empty.

A codeword holds the solver for 2T x 3 + 1 cycles and the search for
n - T + 3 cycles, and each takes the next codeword as soon as it is free. At
128-QAM the descrambler delivers 0.75 bytes a cycle, so the n bytes of a
codeword arrive in 4n/3 cycles. A codeword holds back the drain only where
its bytes arrive in fewer cycles than the solver or the search needs for it.
At T = 16 these are the codewords shorter than 73 bytes, and at T = 0 those
shorter than 9 bytes. At T = 16 the first corrected byte of a codeword leaves
103 cycles after its last byte when the search is free, 96 of them in the
solver, which leaves 47 of the 150 cycles for the search of the codewords
ahead.

Resets
------

Each domain has its own active-low reset port, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each is synchronized in its own domain by two
flip-flops and then used as a synchronous reset.

A core reset clears every register of the ``clk`` domain except the staged
``PROFILE_LO`` half: channel settings, frame states, page tables, the free set
(all pages free), the completion queue, the descriptor queue, the context
valid flags, counters, interrupt status and enables, and every pipeline. The
SRAM contents are kept but never read as valid. While the core is in reset,
``sym_ready``, ``desc_ready``, ``desc_req_valid`` and ``out_valid`` are low.
An APB access to a core register or table completes with PSLVERR and has no
effect.

An APB reset alone leaves decoding running with the configuration it has. It
clears the pclk half of the register bridge and ``irq``.

APB crossing
~~~~~~~~~~~~

Requests cross into the core by a four-phase handshake with held data. The
core half holds a reset flag that its reset sets, with a phase bit that each
reset cycle sets opposite to the acknowledge of the pclk half. The flag is
cleared only when the acknowledge, through a synchronizer, returns that
phase, so an acknowledge given before the flag rose never clears it. The pclk
half watches the synchronized flag in every cycle of an access and ends the
access with PSLVERR when the flag is set, also when it was already set as the
access began. With no request out and the core reset over, it returns the
phase of the set flag. The core half accepts no request until its flag is
clear and it has seen the request low, so a request present at the reset is
never performed, however short the reset, and never performed twice. A 64-bit
profile entry is staged on the core side and written in one SRAM access, so
no reader sees half of it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.43 ns (106 MHz)
     - the data path and every SRAM
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - the APB4 slave and the pclk half of the bridge

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0
     - ``clk`` 9.43 ns, ``pclk`` 20 ns
   * - ``shift``
     - ``scan_en`` = 1
     - ``clk`` and ``pclk`` 40 ns (25 MHz)

Every crossing has a set_max_delay of at most 9.43 ns. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``.
Every flip-flop is a scan flip-flop, in eight chains balanced within 10%, and
no chain mixes the two clocks except through a lockup latch.

Floorplan
---------

The outline is a rectangle 1.6 wide to 1 tall whose core gives 49%
utilization, counted as standard cells and macros over the core. It was fixed
at RTL freeze from the routed layout r12 of the frozen RTL, whose 13 macros take
2,990,703 um2 and whose standard cells, with scan, clock tree, repair buffers,
ties and antenna diodes but without fill, take 1,302,596 um2. Their sum of
4,293,299 um2 at 49% asks for a core of 8,761,835 um2, which at 1.6 to 1 is
3,744.2 um wide. Rounded up to whole sites and rows, the core is 7,801 sites
of 0.48 um by 620 rows of 3.78 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 3,744.48
     - 2,343.60
     - 8,775,566
   * - Die
     - 3,784.80
     - 2,386.44
     - 9,032,198

The core is 1.598 to 1, and r12's cells and macros fill 48.9% of it. The die
starts at the origin and leaves 20.16 um on the west, east and north sides
and 22.68 um on the south side, where the core's corner meets the row grid.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
     - Size
   * - West band
     - free for the ingress, its pin registers and the write fan-out
     - 120 um along the west edge
   * - Frame-buffer bank
     - u_fb0 to u_fb9 in two columns of five, rows in MX and R0 so that
       facing pairs open their pins onto three horizontal channels
     - 1,589 um wide, 2,012 um tall
   * - Channels
     - each buffer's input and capture registers in a 30 um strip against
       its pins, each column's merge register in a 20 um strip in the middle
     - 100 um tall
   * - East mouths
     - each channel's word register, then the three-way multiplexer and the
       reader
     - 120 um wide
   * - North edge
     - u_profile and u_context, pins facing south, near the descriptor and
       APB pins
     -
   * - South-east corner
     - u_cwbuf, pins facing north toward the decoder
     -

The west pins lie in a 600 um span around the middle channel's mouth. North
and south pins lie west of the strip that the reduced outline gives away, and
east pins face the output stage. Regions hold each group of channel registers
in place, and the legalizer keeps every other cell out of them, so the
channels carry only wires between their own registers and the two mouths.
Each capture register sits right below its data pin, because the 1024x64
gives read data about 7.8 ns after its clock at the slow corner, leaving
about 0.5 ns of wire.

Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with
Metal5 straps across each SRAM's Metal4 supply pins and the block's supply
pins on TopMetal1. TopMetal2 is left to the chip.

The reduced outline keeps the netlist, constraints and clocks and narrows the
core by a strip along the east edge, sized so that its own final layout
fills about 55.25% of the narrower core, within the configuration's 55.0 to
55.5%. The area comes from a trial of the reduced outline itself, with the
new netlist, its spares, hold buffers and tree: A = standard cells + spares
+ macros of its final layout, core width = A / (0.5525 x 2,343.60 um),
strip = (3,744.48 um - core width) / 0.48 um, rounded to whole sites. Release
1.1 took A from a base layout without spares or hold buffers and aimed at
exactly 55%; the final layouts then lifted it to 55.23%, but taken from a
final layout the same rule lands near 54.9%, and so it is no longer used.
In release 1.4 the trial with 1.1's strip (r27b) left 4,280,406 um2, which
asks for 914.0 sites: the strip is 914 sites (438.72 um), the core
3,305.76 x 2,343.60 um and the die 3,346.08 x 2,386.44 um, and the final
layout fills 55.14% (run r28r). In release 1.6 the final layout of the new
netlist with that strip filled 55.54%, over the configuration's band, and left
4,302,170 um2, which asks for 879.0 sites: the strip is 879 sites
(421.92 um), the core 3,322.56 x 2,343.60 um and the die 3,362.88 x
2,386.44 um, and the final layout fills 55.04% (run r32r). Every pin keeps
its place but the east ones,
which move west with the edge in their order and spacing, and every scan
chain keeps its order. The codeword buffer moves with the east edge, and the
profile table and context store move 85.92 and 85.44 um west (run r32r),
since the context store no longer fits east of the table. The floorplan note gives the
figures of both outlines.

Spare cells
~~~~~~~~~~~

Spare cells let a fix found after the base layers are taped out be made in
metal. They are added in the placement stage, after the timing repair and
ahead of legalization, so the synthesized netlist has none. Each group holds
the cells that a metal fix usually needs, abutted in one row.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Inputs tied to
   * - ``sg13g2_inv_2``
     - inverter
     - first tie
   * - ``sg13g2_buf_2``
     - buffer
     - first tie
   * - ``sg13g2_nand2_2``
     - two-input NAND
     - first tie
   * - ``sg13g2_nor2_2``
     - two-input NOR
     - first tie
   * - ``sg13g2_mux2_1``
     - two-input multiplexer
     - first tie (data), second tie (select)
   * - ``sg13g2_xor2_1``
     - two-input XOR
     - second tie
   * - ``sg13g2_sdfrbpq_1``
     - scan flip-flop with reset
     - second tie (D, SCD, SCE, RESET_B); clock on ``clk``
   * - ``sg13g2_tielo`` (two)
     - tie cells
     -

Every input is tied low through the group's two ``sg13g2_tielo`` cells, no
more than eight pins on each, and every output is left open. The flip-flop
is held in reset, so its output is 0 from power-up. Its clock pin is on
``clk`` like any register's, because a register with a tied clock is
unclocked to the timing checks, which count that as a constraint fault. It
is a sink of the clock tree, so a fix that uses it needs no new clock wire,
and it is left out of the scan chains. The spares are named
``spare_NNN_KIND`` and placed fixed, and every spare but the flip-flop is
marked dont_touch, so repair and the legalizer leave them as they are. The
flip-flop stays free for the clock tree builder, which hangs its clock pin
on a leaf.

There are 107 groups, 749 spare gates and flip-flops and 214 ties, about 1%
of the 77,736 standard cells of release 1.0's routed base layout (r20). The pitch follows the
logic's density. Those cells fill about 4.3 mm2 of core outside the macros'
halos and the channel regions, about 0.018 cells per um2, so a group for
every 700 cells (one spare of each kind per 700) asks for 39,000 um2 a group,
a square of about 200 um. The grid is centred on the core, and a point is
dropped where its group would touch a macro's halo, a placement region or a
row end. Within the grid no point lies farther than 200 um from a group
(Manhattan), or about 140 um in a straight line. The grid does not reach the
west band or the frame-buffer bank's channels, which the macros' halos and
the channel regions fill, so the cells there have no group nearby. In
release 1.1's base layout 9,642 of the 78,704 standard cells lie farther than
200 um from a group, the farthest 1,865 um, and the farthest point of cell
area is 1,962 um from one (``flow/spare_fix_cost.py``). A metal fix there
needs a long detour or new base layers. The reduced outline places the
same 107 groups under the same names on its own grid, whose pitch is the one
nearest 200 um that gives 107 points (187.1 um), so the frozen check finds
the same logic in both.

Since release 1.4 both 106 MHz outlines also carry 64 groups for reach,
numbered 107 to 170, by the grade's rule (The 125 MHz grade, Spare reach):
after the first legal placement each outline searches places for them, in
the west band, inside the channels' strips as members of their regions and
beside the macros, until every standard cell and every sampled point of
free row area lies within 200 um of a group. Since the reduced outline's
frozen check holds its logic to the base outline's, both carry the same
number under the same names: 64, the number that the base outline's search
needed (trial r27a). An outline that would need more stops, and one that
needs fewer puts the rest at the free places farthest from any group. A
cell that the tree's or the ECO's repair puts beyond the reach later is
moved within it by the ECO (trial r27d). In release 1.6 every standard cell lies within
200 um of a group: the farthest 198.3 um in the base outline (r32) and
198.0 um in the reduced (r32r), where release 1.1's base layout left 9,642
of 78,704 farther. A one-gate fix from 200 um costs at most 0.685 ns (an
XOR2; 0.326 ns for an inverter), inside the 0.80 ns of setup kept at
106 MHz, and on the five worst paths of r32 at most 0.541 ns from
146.1 um (``flow/spare_fix_cost.py``). The spare flip-flops
stay on ``clk``, since a tied clock pin is an unclocked register to
sign-off: in r32 the 171 spare flip-flops and their share of the tree draw
1.84 mW of 41.1 mW (``flow/power_breakdown.py``; 0.68 mW for 107 in
release 1.1).

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fb0`` to ``u_fb9``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - frame buffers
   * - ``u_profile``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - burst profiles
   * - ``u_context``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - channel context
   * - ``u_cwbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - codewords during correction

Each macro sits in a wrapper at the top level, with the BIST inputs tied off
and A_DLY tied to 1. The macro inside each wrapper is named ``u_sram``. At the
slow corner the 1024x64 gives read data 7.3 ns after its clock, so read data
is registered in flip-flops at each macro's pin edge and every multiplexer
follows that register.

The 125 MHz grade
-----------------

The 125 MHz grade is the base outline laid out again for chips whose core
clock runs at 125 MHz. It keeps the RTL of the 106 MHz outlines, and with
it every cycle figure of this specification, and the base outline's die, macro places, pins
and spare groups, to which it adds groups of its own (Spare reach below). It
has its own netlist, synthesized at 8.0 ns with clock gates (Clock gating
below), its own
constraints (``constraints/scdma_fec_125.sdc``) and its own sign-off level,
``scdma_fec_125``. The reduced outline has no such grade and runs at
106 MHz only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0
     - ``clk`` 8.0 ns (125 MHz), ``pclk`` 20 ns
   * - ``shift``
     - ``scan_en`` = 1
     - ``clk`` and ``pclk`` 40 ns

Uncertainty is 0.3 ns for setup and 0.05 ns for hold, with 5% OCV, as in
the base outline. Every crossing has a set_max_delay of at most 8.0 ns. Port
groups keep their shares of their own clock, which gives these budgets in
``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Input or output delay
     - Left to the block
   * - ``sym_*`` (west)
     - 65% of ``clk``
     - 5.20 ns
     - 2.80 ns
   * - ``desc_*`` (north)
     - 45% of ``clk``
     - 3.60 ns
     - 4.40 ns
   * - ``out_*`` (east)
     - 40% of ``clk``
     - 3.20 ns
     - 4.80 ns
   * - ``scan_*`` (south)
     - 50% of ``clk``
     - 4.00 ns
     - 4.00 ns
   * - ``apb_*``, ``irq`` (north)
     - 40% of ``pclk``
     - 8.00 ns
     - 12.00 ns

Transition limit
~~~~~~~~~~~~~~~~

The grade's constraints hold every net, data and clock alike, to a
transition of 0.64 ns in both modes. The 106 MHz constraints set none, so
repair there keeps the Liberty limit of 2.507 ns, and release 1.1's worst
setup path had an ``sg13g2_nand4_1`` driving 67 fF with a 1.22 ns edge.
The cells' delay tables are characterized at input transitions that about
double from 0.019 ns to 0.64 ns and then step to 1.26 and 2.51 ns, so a
limit of 0.64 ns keeps every delay on the tables' fine points instead of on
the coarse steps above. It also bounds the input edge of a spare gate used in a metal fix,
which the cost below is worked out at.

The limit reaches nets on which the flow's timer finds no edge, since a tie
cell or the case-held scan enable drives them, while sign-off times them
from the driver's output. The grade's flow therefore keeps tie nets out of
the placer's buffering, so that each reset pin of a flip-flop without reset
gets a tie of its own, builds the scan enable tree of ``sg13g2_buf_8`` and
``sg13g2_buf_16``, and drives the clock port's net with an ``sg13g2_buf_16``
of its own beside the pin.

West pin registers
~~~~~~~~~~~~~~~~~~

The 33 pin registers of the west inputs (``u_ingress.in_valid``, ``in_i``,
``in_q``, ``in_chan``, ``in_code`` and ``in_si``) and the ``sym_ready``
flip-flop take the pins with no logic in front, so they belong beside the
pins. In the grade they are members of a placement region 30 um wide against
the west edge, over the 600 um span of the west pins. The 106 MHz layouts
placed them by timing alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Place of the 33 registers (um)
     - Distance to the pin, Manhattan (um)
   * - Base outline, release 1.1
     - x 123 to 733, y 1,761 to 2,056, above the bank's north-west corner
     - 696 to 1,534
   * - Reduced outline, release 1.1
     - x 20 to 99, y 1,160 to 1,346
     - 21 to 209
   * - 125 MHz grade
     - x 20 to 33, y 1,119 to 1,274, in the region against the west edge
     - 26 to 92

A register beside its pin sees the input almost at once, so the hold check
of a zero minimum input delay is met with a chain of hold buffers in front
of it, paid out of the 2.80 ns that the budget leaves at the slow corner.

Setup reserve
~~~~~~~~~~~~~

The grade keeps at least 0.40 ns of setup slack at the slow corner for a
late change made in metal. Its cost is that of one spare gate put into a
path, taken from the spare group nearest the change. The path's driver then
also drives a wire out to the group and the gate's input, and the gate
drives the wire back and the original load. ``flow/spare_fix_cost.py``
works the cost out from the slow-corner Liberty and the Metal2 wire (the
worse of Metal2 and Metal3, 2.84 ohm and 0.189 fF per um with 12% added
for the slow extraction). The driver is an ``sg13g2_buf_2`` with a 0.64 ns
input edge, the load back is one ``sg13g2_nand2_1`` input, and the spare's
own input edge follows from its driver and the wire. Within the spare grid
no point is more than one pitch, 200 um, from a group (Manhattan).

.. list-table::
   :header-rows: 1

   * - Spare gate
     - Cost at 100 um (ns)
     - Cost at 200 um (ns)
   * - ``sg13g2_inv_2``
     - 0.176
     - 0.326
   * - ``sg13g2_buf_2``
     - 0.240
     - 0.378
   * - ``sg13g2_nand2_2``
     - 0.232
     - 0.399
   * - ``sg13g2_nor2_2``
     - 0.262
     - 0.442
   * - ``sg13g2_mux2_1``
     - 0.424
     - 0.588
   * - ``sg13g2_xor2_1``
     - 0.420
     - 0.685

So 0.40 ns covers an inverter, a buffer or a NAND2 from anywhere in the
grid, and any of the six kinds within 80 um of a group (0.389 ns for the
MUX2 there). It does not cover a NOR2, MUX2 or XOR2 at the grid's farthest
points. The grid has no group in the west band or in the bank's channels,
where the macros' halos and the channel regions leave no place for one; the
grade adds groups there (Spare reach below). In release 1.6 (run r32g)
the cells of the grade's five worst setup paths lie at most 166.1 um from a
group, where a fix costs 0.272 ns (inverter), 0.330 ns (buffer), 0.340 ns
(NAND2), 0.380 ns (NOR2), 0.531 ns (MUX2) and 0.594 ns (XOR2), and the
farthest standard cell lies 206.6 um from one, where the costs are 0.337 ns
(inverter), 0.387 ns (buffer), 0.410 ns (NAND2) and up to 0.703 ns (XOR2).
So 0.40 ns covers an inverter or buffer fix anywhere in the block and a
NAND2 fix everywhere but at that cell, and the worst path's own slack of
+0.659 ns covers every kind on the five worst paths.

1024x64 reads at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 gives read data about 7.3 ns after its clock at the slow corner,
so a read captured one 8.0 ns cycle later meets setup only because the SRAM
clocks lead the registers. The clock tree gives each SRAM its own buffer on a
branch of the clock root and delays the register trunk until every SRAM
leads the registers' mean arrival by at least 0.8 ns at slow and 0.4 ns at
fast, as in the base outline. The grade's leads and the worst read path of
each SRAM are listed in the floorplan note.

Clock gating
~~~~~~~~~~~~

Nearly all of the grade's power went into clock edges at registers whose
value did not change: in release 1.2, 49.3 of 79.1 mW lay in flip-flops and
21.8 mW in the clock tree, and only the registers behind the rtl's 14 clock
gates saw a gated clock; release 1.1's base outline drew 67.7 mW, 42.0 of
it in registers and 19.2 in the clock tree. The grade's synthesis (release
1.3) and that of the 106 MHz outlines (release 1.4) therefore turn the
registers' enables into clock gates. Both 106 MHz outlines are built from one
such netlist, synthesized at 9.43 ns.

Gate cell
    ``sg13g2_slgcp_1``, the kit's integrated clock gate with a test enable,
    the cell that the rtl's gates use. The kit's flow lists it as not to be
    used, so the synthesis and layout settings of every level allow it by
    name and no other gate. A gate without a test enable is never used.
Test enable
    Synthesis ties the test enable of the gates that it inserts. The scan
    step connects every gate's test enable (``SCE``) to the scan enable
    tree, so that every gate is open in ``shift`` and every register shifts.
    ``flow/check_gate_enables.py`` traces each test enable of the final
    netlist through buffers to ``scan_en``, and ``make scan-sim`` (both
    106 MHz outlines) and ``make scan-sim-125`` shift every chain through.
Grouping
    Registers that share an enable share a gate, at most eight to a gate,
    the Liberty fanout limit, so that a gate drives its registers without a
    buffer of its own tree and stands beside them; a larger set of registers
    is split over several gates. A set of fewer than two bits keeps its
    multiplexer.
Fewest bits, and busy registers
    A gate of n bits with duty d (its gated clock's toggles against the
    clock's on the workload) pays where n (1 - d) P_register > P_gate. On
    sign-off's workload at typical in trial r25a a register on the full
    clock drew 4.75 uW and a gate 2.15 uW on average, so one bit pays up to a
    duty of 0.55, two bits up to 0.77, four up to 0.89 and eight up to 0.94.
    A single bit saves at most 2.6 uW for an added clock sink and a cell of
    30.8 um2 in place of a multiplexer of about 10 um2, so the fewest bits
    are two. The gates' duty had a median of 0.0002; 80% of them opened in
    at most one clock in ten. The registers of the gates that ran above
    their bound keep their multiplexer: ``u_ingress.head`` and
    ``head_sel``, the Chien-Forney stage registers ``err3``, ``data3``,
    ``flags3``, ``inv2``, ``omg2``, ``data2``, ``flags2``, ``pair2``,
    ``pair3``, ``root2`` and ``root3``, all at a duty of 0.999 to 1.0
    (trials r25a and r25e). The solver's ``step`` register stood in the list
    until release 1.4. The solver of release 1.5 has no such register, and
    holds a codeword for only 2T x 3 + 1 cycles.

    At 106 MHz symbols arrive in about 39% of the clocks against 33% at
    125 MHz. On sign-off's workload at typical in trial r27d (base outline)
    a register on the full clock drew 4.08 uW and a gate 1.78 uW, so one bit
    pays up to a duty of 0.56, two bits 0.78, four 0.89 and eight 0.95, and
    the fewest bits stay two. The gates' duty had a median of 0.0002 and
    81.2% of them opened in at most one clock in ten; the busiest opened in
    0.907 of the clocks with five bits, whose bound is 0.913. A trial with
    no busy list (r27e, release 1.4's netlist) gated the busy registers too:
    its 13 gates above their bound were exactly those of the list above with
    the solver's ``step``, each at a duty of 0.999 or 1.000, so the 106 MHz
    synthesis keeps the same list.
Lead of a gate's clock pin
    The tree balances each gate's registers against the ungated ones, so a
    gate's clock pin leads its registers by its own delay and whatever it
    drives. Synthesis reads the grade's constraints with a clock latency of
    2.5 ns (``constraints/scdma_fec_125_synth.sdc``, which nothing else
    reads) and a tree of 0.73 ns behind each gate, the largest lead measured
    in trial r25c (0.196 to 0.727 ns at slow). The 106 MHz synthesis reads
    ``constraints/scdma_fec_synth.sdc``, a latency of 3.0 ns (the layouts'
    insertion is 2.75 to 3.35 ns at slow), and a tree of 0.82 ns behind
    each gate, the largest lead measured on the 106 MHz trees (0.175 to
    0.829 ns at slow, trials r27a and r27d). An enable that would arrive
    inside that lead keeps its multiplexer; none did at either clock.
Hold in shift
    The flow times ``func``, where no scan input is selected. Scan links
    from ungated into gated registers are bare wires, so the grade repairs
    hold a second time with ``scan_en`` held at 1, after the tree, on the
    global routes and in the ECO; the 106 MHz flows do the same.

In release 1.3 (run r26) synthesis built 883 gates for 6,622 register bits
beside the rtl's 14 (the rtl's ``u_poly_gate`` clocks 33 of them), so 7,646
of the 10,881 registers see a gated clock. Of the 3,235 ungated registers,
2,396 have no enable and load in every clock, 96 are the busy registers
above, 88 lie in sets of one bit, none has a late enable, and 655 keep
their multiplexer without a reason that synthesis reports: 448 of them are
the channels' page registers ``u_ingress.chan[*].pages``, and 81 are
registers that the constraints' crossing exceptions name (the APB bridge's
held request and the status read back). Every gate of synthesis pays on
that run's workload: the busiest opens in 0.907 of the clocks with five
bits, whose bound is 0.912. ``make gating-report`` lists the gates, the
registers behind them and the ungated ones by class
(``tools/gating_report.py``).

In release 1.4 (run r28) the 106 MHz synthesis built the same: 883 gates
for 6,622 bits beside the rtl's 14, 7,646 registers behind a gate, and of
the 3,235 ungated registers 2,396 without an enable, 96 busy, 88 in sets of
one bit, none late, and 655 kept with their multiplexer, 448 of them
``u_ingress.chan[*].pages`` and 81 named by the crossing exceptions. Its cell
count fell from release 1.1's 65,105 to 51,325 in synthesis' log
(51,312 by sign-off's count). The page registers stay
ungated in both netlists, and their cause was not found. Synthesis gives no
message for them: its note on clock gates counts none of the 655 as late or
untimed, the constraints' exceptions name none of them, and 577 other
registers with the same synchronous clear (the core reset synchronizer's
``rst``) and an enable are gated. Each channel's ``pages`` holds eight
7-bit slots, and each slot loads ``alloc_page``, the pool's free-page
search, when the channel opens a frame (slot 0) or steps to a new page
(the slot of ``ch_slot``), so a gate would take seven bits that load
only at a frame's opening or a page step. No setting of the 106 MHz synthesis that gates them was
found in the trials of release 1.4; they stay an open item for all levels.

In release 1.6 (run r32) the 106 MHz synthesis of the repaired RTL built 849
gates for 6,384 bits beside the rtl's 14, whose registers number 1,544, so
7,928 of the 11,170 registers see a gated clock. Of the 3,242 ungated
registers 2,403 have no enable, 91 are busy, 85 lie in sets below the
fewest bits, none has a late enable, and 663 keep their multiplexer, 448 of
them ``u_ingress.chan[*].pages`` and 81 named by the crossing exceptions.
Two gates run above their bound on the workload, both on the solver's
control registers: ``iter`` and ``first_iter`` (seven bits, duty 0.961) and
``t_q`` (five bits, 0.941). The busy list was not measured again for the
new solver, so they stay gated.

Spare reach
~~~~~~~~~~~

The spare grid stands clear of the bank, so in release 1.2 12,495 of the
grade's 91,848 cells lay farther than 200 um from a group, the farthest
point 1,962 um away. After the first legal placement the grade adds a group
where a standard cell, or a sampled point of free row area (where the clock
tree and repair put cells later), lies farther than 200 um from every group.
Starting from the farthest such cell or point, each new group takes the
legal place within 185 um of it that brings the most of them within 185 um:
in the west band, inside a channel's strip as a member of that strip's
region while the region keeps four times a group's area free, and beside
the macros. The cells are then legalized again around the new groups. In release 1.6
(run r32g) 61 groups were added to the grid's 107: 13 in the west band, 20
inside the channels' strips and 28 beside the macros and along the core's
edges (floorplan note). In release 1.6 all but one of the 81,206 standard
cells lie within 200 um of a group (``flow/spare_fix_cost.py --reach 200``,
run on r32g's routed DEF after its release run). The one left, the inverter
``_057077_`` at (136.3, 801.4) um in the west band, lies 206.6 um from
``spare_152``. The tool's farthest point of cell area, at (710.2, 22.7) um,
lies 558.7 um from a group, with no standard cell near it.
