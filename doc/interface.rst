scdma_fec interface
===================

This is what the block shows at its ports and registers. Every rule here can
be checked from the ports alone. The function behind it is given in the
specification.

Ports
-----

All ``sym_``, ``desc_`` and ``out_`` ports and the scan ports are timed by
``clk``. The ``apb_`` ports and ``irq`` are timed by ``pclk``. Every output is
driven straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 106 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``sym_valid``
     - in
     - 1
     - a soft symbol is offered
   * - ``sym_ready``
     - out
     - 1
     - the block takes the symbol at this edge
   * - ``sym_i``, ``sym_q``
     - in
     - 8 each
     - in-phase and quadrature soft values, two's complement
   * - ``sym_chan``
     - in
     - 3
     - channel 0 to 7
   * - ``sym_code``
     - in
     - 7
     - spreading code 0 to 127
   * - ``sym_si``
     - in
     - 5
     - spreading interval within the frame, 0 to K - 1
   * - ``desc_req_valid``
     - out
     - 1
     - a descriptor request is offered
   * - ``desc_req_ready``
     - in
     - 1
     - the MAP processor takes the request
   * - ``desc_req_chan``
     - out
     - 3
     - channel of the requested frame
   * - ``desc_req_frame``
     - out
     - 4
     - frame number of the requested frame
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the block takes the descriptor
   * - ``desc_data``
     - in
     - 32
     - descriptor, see below
   * - ``out_valid``
     - out
     - 1
     - a decoded byte is offered
   * - ``out_ready``
     - in
     - 1
     - the burst assembler takes the byte
   * - ``out_data``
     - out
     - 8
     - information byte
   * - ``out_chan``
     - out
     - 3
     - channel of the byte
   * - ``out_last``
     - out
     - 1
     - last information byte of a codeword
   * - ``out_burst_end``
     - out
     - 1
     - with ``out_last``: the burst's last codeword
   * - ``out_corrected``
     - out
     - 5
     - with ``out_last``: bytes corrected in the codeword, 0 to 16
   * - ``out_uncorrectable``
     - out
     - 1
     - with ``out_last``: the codeword could not be corrected
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 13
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error, with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Streams
-------

The four ``clk`` streams transfer on a rising edge of ``clk`` at which both
valid and ready are high. A valid stream holds its payload until the
transfer. Ready may rise and fall in any cycle and never waits for valid.
While the core is in reset, and in the first cycle after its reset ends,
``sym_ready``, ``desc_ready``, ``desc_req_valid`` and ``out_valid`` are low.

West symbols
~~~~~~~~~~~~

One symbol a cycle is taken while space lasts. ``sym_ready`` falls when the
skid buffer is full, which happens only when the symbol at its head waits for
a free page or a completion-queue entry, or for one cycle after an ingress
write lost its frame buffer to the reader. Such cycles never follow each
other, so ingress keeps at least half of its rate. Symbols that the framing
rules of the specification drop are still taken, and counted in
``CNT_SYM_DROP``.

North descriptors
~~~~~~~~~~~~~~~~~

``desc_req_valid`` rises for each completed frame, in completion order, with
``desc_req_chan`` and ``desc_req_frame``. The MAP processor answers each
request, in order, with the frame's descriptors on ``desc_*``.

.. list-table:: ``desc_data``
   :header-rows: 1

   * - Bits
     - Burst descriptor (kind 0)
     - End of frame (kind 1)
   * - 31:30
     - kind = 0
     - kind = 1
   * - 29:27
     - channel
     - channel
   * - 26:23
     - frame number
     - frame number
   * - 22:14
     - profile index
     - 0
   * - 13:8
     - start mini-slot
     - 0
   * - 7:0
     - length L in mini-slots, 1 to 255
     - 0

Kinds 2 and 3 are reserved. A descriptor with a reserved kind, another
channel or frame number than the frame being drained, a start mini-slot
below the current position or of 128 / Cm or more, or L = 0 is
discarded and counted in ``CNT_DESC_DISCARD``, and sets
``IRQ_STATUS.desc_discard``. The current position is the mini-slot after the
last burst accepted in the frame, or after the continuation of an earlier
burst, and 0 at the frame's start. The descriptor queue holds 16 entries, and
``desc_ready`` is high while it has room.

East bytes
~~~~~~~~~~

Information bytes leave in the order in which their codewords complete. A
burst's codewords leave in order, and a channel's bursts leave in the order of
their start. ``out_corrected``, ``out_uncorrectable`` and ``out_burst_end``
are valid only with ``out_last``, and are 0 on other bytes. A codeword that
is uncorrectable sets ``IRQ_STATUS.uncorrectable``. A burst that loses its
channel's next frame, or its channel's enable, while a codeword of it is
unfinished or still to come ends with one byte of value 0 with ``out_last``,
``out_burst_end`` and ``out_uncorrectable`` set. That byte is
not a codeword, and sets only ``IRQ_STATUS.ctx_drop``.

APB4 slave
----------

Every access takes at least two wait states. An access to an address that is
not listed, a write with ``apb_pstrb`` other than 4'b1111 at any address
(``ID`` and ``STATUS`` included), and any access to a core register or the
profile table while the core is in reset, completes with ``apb_pslverr``
high and has no effect. A read then returns 0.

Every register except ``ID`` lives in the ``clk`` domain and is reached
through the bridge, in about 12 ``pclk`` cycles. An APB reset in the middle
of an access abandons it. The core half then either performs the access once
or not at all, and never performs it after a later core reset. An access that
meets a core reset ends with PSLVERR, or with its answer where the core gave
that before the reset began. It may have been performed once before the
reset, for example a profile write whose acknowledge was still on its way,
but it is never performed during or after the reset. While the bridge then clears
its reset flag, an access whose setup phase begins less than 12 ``pclk``
cycles after ``rst_n`` rises may also end with PSLVERR and no effect, and one
that begins later is performed. The bound allows one extra cycle at every
synchronizer and a request that was waiting for its answer when a reset of
one or two ``clk`` cycles began. A write to a read-only register completes
without error and has no effect. An address that is not a multiple of 4
counts as unlisted. Bits that no field names read as 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CDF_0100
     - block and revision
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_004D
     - 6:0 free frame pages (77 after reset), 12:8 frames in the completion
       queue, 16 a frame is draining
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``frame_drop``, 1 ``sym_drop``, 2 ``desc_discard``,
       3 ``uncorrectable``, 4 ``ctx_drop``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x010
     - ``CNT_SYM_DROP``
     - RO, write clears
     - 0
     - 15:0 symbols dropped, saturating
   * - 0x014
     - ``CNT_FRAME_DROP``
     - RO, write clears
     - 0
     - 15:0 frames rejected, saturating
   * - 0x018
     - ``CNT_DESC_DISCARD``
     - RO, write clears
     - 0
     - 15:0 descriptors discarded, saturating
   * - 0x01C
     - ``CNT_CODEWORDS``
     - RO, write clears
     - 0
     - 15:0 codewords decoded, saturating
   * - 0x020
     - ``CNT_CORRECTED``
     - RO, write clears
     - 0
     - 15:0 codewords corrected with ``out_corrected`` above 0, saturating
   * - 0x024
     - ``CNT_UNCORRECTABLE``
     - RO, write clears
     - 0
     - 15:0 uncorrectable codewords, saturating
   * - 0x030
     - ``PERF_DRAIN_MAX``
     - RO, write clears
     - 0
     - 15:0 longest drain, in cycles, of a frame of 32 spreading intervals
   * - 0x034
     - ``PERF_RS_LATENCY_MAX``
     - RO, write clears
     - 0
     - 15:0 longest time, in cycles, from a codeword's last byte into the
       syndrome unit to its first byte on ``out_data``
   * - 0x038
     - ``PERF_BOUNDARY_MAX``
     - RO, write clears
     - 0
     - 15:0 most idle drain cycles at one burst boundary
   * - 0x100 + 4c
     - ``CHAN_CFG`` c = 0 to 7
     - RW
     - 0
     - 0 enable, 5:1 K - 1 (K from 2 to 32), 8:6 log2 Cm (1 to 5; 0 acts as
       1, and 6 and 7 as 5), 15:12 frame number; a read returns the
       channel's current frame count
   * - 0x1000 + 8i
     - ``PROFILE_LO`` i = 0 to 511
     - RW
     - none
     - bits 31:0 of profile entry i
   * - 0x1004 + 8i
     - ``PROFILE_HI`` i = 0 to 511
     - RW
     - none
     - bits 63:32 of profile entry i

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It follows a set or a clear of a bit of either register
within five ``pclk`` cycles, and is low during either reset.

A frame's drain counts from the cycle in which the sequencer takes it from the
completion queue to the cycle in which its pages return. The sequencer takes
a frame once the previous drain has ended and the frame's request has been
taken, so the drain includes the wait for its descriptors. An idle cycle at a
burst boundary is a cycle in which the reader sends no symbol between the last
symbol of one burst and the first of the next burst of the same frame.

Profile entries
~~~~~~~~~~~~~~~

A write to ``PROFILE_LO`` is staged in the core. A write to ``PROFILE_HI``
writes the whole entry, the staged low half with the new high half, in one
SRAM access. A read of either half reads the whole entry and returns that
half. The table is not reset, and its contents are undefined until written.
A core reset leaves the staged half as it is.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - constellation: 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM,
       5 128-QAM (6 and 7 act as 5)
   * - 7:3
     - T, 0 to 16 (above 16 acts as 16)
   * - 15:8
     - k, information bytes per codeword (0 acts as 1; k + 2T above 255 acts
       as 255)
   * - 16
     - ``shorten``: the last codeword of a burst may be shortened
   * - 31:17
     - scrambler seed
   * - 32
     - scrambler enable
   * - 63:33
     - reserved, stored and returned

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - An APB access and the sequencer's profile read in the same cycle
     - The sequencer reads first. The APB access waits one cycle. A burst
       whose profile is read in the cycle of a ``PROFILE_HI`` write to its
       entry gets the old entry, and a burst whose profile is read later
       gets the new one.
   * - An ingress write and a drain-side access to the same frame buffer
     - The write goes first and the drain-side access repeats in the next
       cycle, unless the access is a frame read and the reader's read-ahead
       has run low. That read goes first, and the write follows in the next
       cycle. No symbol or read is lost, and the reader's output never waits
       for a write.
   * - A context save and a context restore of the same channel
     - The restore waits until the save is written.
   * - A context save of one channel and a restore of another
     - The save of the frame that ends goes first.
   * - A descriptor request and an answer for an earlier request
     - Independent. Answers are matched to frames in request order.
   * - ``CHAN_CFG`` written while a frame of that channel fills
     - The frame number and enable take effect at once, K and Cm at the next
       frame opening. Clearing the enable rejects the filling frame.
   * - A ``CHAN_CFG`` write whose frame number F is loaded into the frame
       count in the cycle in which a tag wrap opens a frame of that channel
     - The frame numbers come out as for a write one cycle after the wrap.
       The frame opened takes the old count plus 1, and the count is then
       loaded with F, so the following frame takes F + 1. The write's enable,
       K and Cm reach the channel a cycle ahead of its frame number, so the
       frame opened already takes them.
   * - A counter written in the cycle in which it counts
     - The write wins, and the count of that cycle is lost.
   * - An ``IRQ_STATUS`` bit cleared in the cycle in which it is set again
     - The bit stays set.
