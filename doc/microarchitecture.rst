scdma_fec microarchitecture
===========================

The RTL is Verilog-2005, one module per file in ``rtl/``, named as the
module. Every register of the ``clk`` domain is reset by ``rst``, the
synchronized core reset, active high and synchronous. Every register of the
``pclk`` domain is reset by ``prst`` in the same way. Registers that only
carry data (SRAM staging, pipeline payloads) may go without reset. Streams
between units are valid/ready, with the payload held while valid is high and
ready low.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance in ``scdma_fec``
     - Module
     - Role
   * - ``u_rst_core``, ``u_rst_apb``
     - ``reset_sync``
     - two-flop reset synchronizers for ``rst_n`` and ``presetn``
   * - ``u_apb``
     - ``apb_slave``
     - APB4 protocol and the ``pclk`` half of the bridge
   * - ``u_bridge``
     - ``apb_bridge_core``
     - ``clk`` half of the bridge, with the reset flag
   * - ``u_csr``
     - ``csr_block``
     - core registers, counters and interrupt status
   * - ``u_ingress``
     - ``sym_ingress``
     - west port, framing, page translation
   * - ``u_pool``
     - ``frame_pool``
     - free pages, completion queue, frame buffer ports and read capture
   * - ``u_reader``
     - ``frame_reader``
     - mini-slot order reads
   * - ``u_seq``
     - ``burst_sequencer``
     - descriptors, profiles, burst walk, context moves
   * - ``u_viterbi``
     - ``tcm_viterbi``
     - slicer, ACS, survivors
   * - ``u_descr``
     - ``descrambler``
     - descrambler, byte packer, codeword framer
   * - ``u_rs``
     - ``rs_decoder``
     - codeword queue, syndromes, solver, Chien and Forney
   * - ``u_out``
     - ``out_stage``
     - east port skid buffer and status
   * - ``u_fb0`` .. ``u_fb9``
     - ``sram_sp_1024x64``
     - frame buffers
   * - ``u_profile``
     - ``sram_sp_512x64``
     - profile table
   * - ``u_context``
     - ``sram_sp_64x64``
     - context store
   * - ``u_cwbuf``
     - ``sram_dp_512x32``
     - codeword buffer

Inside ``rs_decoder``: ``rs_syndrome``, ``rs_solver``, ``rs_chien_forney``
and ``gf_mul`` (combinational GF(256) multiplier). Every SRAM wrapper names
its macro ``u_sram``. ``clock_gate`` wraps ``sg13g2_slgcp_1`` (GATE = enable,
SCE = ``scan_en``), and ``sync_bit`` is a two-flop synchronizer for one
level signal.

SRAM wrappers
-------------

``sram_sp_*`` ports: ``clk``, ``men``, ``wen``, ``ren``, ``addr``, ``din``,
``bm`` (write bit mask, 1 = write), ``dout``. ``dout`` is valid after the
clock edge of the read and holds until the next read. ``sram_dp_512x32``
writes on port A (``wr_en``, ``wr_addr``, ``wr_data``) and reads on port B
(``rd_en``, ``rd_addr``, ``rd_data``). The BIST inputs are tied to 0 and
A_DLY and B_DLY to 1.

Unit interfaces
---------------

Widths in brackets. ``K1`` is K - 1 (5 bits), ``CM`` is log2 Cm (3 bits),
a page table is eight 7-bit page numbers, entry e in bits 7e+6..7e.

csr_block
~~~~~~~~~

* Bridge side: ``req``, ``write``, ``addr[12:0]``, ``wdata[31:0]`` in;
  ``ack`` (one-cycle pulse), ``rdata[31:0]``, ``err`` out. ``req`` is a level
  held until ``ack``; the bridge drops it after ``ack``.
* To ``sym_ingress``: ``cfg_en[7:0]``, ``cfg_k1[39:0]``, ``cfg_cm[23:0]``,
  ``fn_load[7:0]`` (one-cycle pulse per channel) with ``fn_value[3:0]``; from
  it ``fn_count[31:0]``.
* To ``burst_sequencer`` for the profile table: ``prof_req``, ``prof_we``,
  ``prof_addr[8:0]``, ``prof_wdata[63:0]`` out; ``prof_ack`` (pulse),
  ``prof_rdata[63:0]`` in.
* Event pulses in: ``ev_sym_drop``, ``ev_frame_drop``, ``ev_desc_discard``,
  ``ev_ctx_drop``, ``ev_codeword`` with ``ev_corrected`` and
  ``ev_uncorrectable``. Status in: ``free_pages[6:0]``, ``queued[4:0]``,
  ``draining``, ``perf_drain[15:0]``, ``perf_boundary[15:0]`` (each a new
  sample with a one-cycle ``*_valid``), ``perf_rs_latency[15:0]`` with
  ``perf_rs_latency_valid``. The block keeps the maxima.
* Out: ``irq_level`` (registered).

sym_ingress
~~~~~~~~~~~

* West port pins, registered at the input.
* Pool write: ``wr_valid``, ``wr_page[6:0]``, ``wr_word[6:0]``,
  ``wr_lane[1:0]``, ``wr_data[15:0]`` (``sym_i`` in 15:8), and
  ``wr_stall`` in. A write that loses its buffer is held in the pool, which
  raises ``wr_stall`` for the next cycle, never for two in a row, and the
  head symbol waits while it is high.
* Page allocation: ``alloc_avail``, ``alloc_page[6:0]`` in; ``alloc_take``
  out. A take in one cycle may be followed by another in the next.
* Completion: ``done_valid``, ``done_chan[2:0]``, ``done_frame[3:0]``,
  ``done_k1[4:0]``, ``done_cm[2:0]``, ``done_pages[55:0]``, ``done_gap`` out,
  ``done_ready`` in. ``done_gap`` is set when the channel rejected a frame,
  dropped a symbol in hunt or had its enable cleared since its last completed
  frame.
* Rejection: ``rej_valid``, ``rej_pages[55:0]``, ``rej_count[3:0]`` out,
  one cycle after the rejection. The filling frames' page tables live here.
* Settings and events as under ``csr_block``.

frame_pool
~~~~~~~~~~

* Ingress write and allocation as above; ``rej_*`` and the sequencer's
  ``ret_valid``, ``ret_pages[55:0]``, ``ret_count[3:0]`` return pages.
* Completion queue, 16 entries: head ``cq_valid``, ``cq_chan``,
  ``cq_frame``, ``cq_k1``, ``cq_cm``, ``cq_pages``, ``cq_gap`` and second entry
  ``cq1_valid``, ``cq1_chan``, ``cq1_frame``; ``cq_pop`` in.
* Drain-side port: ``dr_valid``, ``dr_ready``, ``dr_urgent``, ``dr_we``,
  ``dr_page[6:0]``, ``dr_word[6:0]``, ``dr_wdata[63:0]`` in; read data
  returns in request order, exactly 6 cycles after the accepted request, as
  ``dr_rvalid`` and ``dr_rdata[63:0]``, the whole word. ``dr_ready`` is low
  in a cycle in which the ingress write goes to the same buffer. The write
  goes first unless ``dr_urgent`` is high on a read and the write was not
  already held back in the previous cycle.
* Buffer pins: ``fb_men[9:0]``, ``fb_wen[9:0]``, ``fb_ren[9:0]``,
  ``fb_addr[99:0]``, ``fb_din[639:0]``, ``fb_bm[639:0]``, ``fb_dout[639:0]``.
* Read capture: each buffer's ``dout`` is registered at the buffer. The
  buffers form three groups that share a channel of the floorplan (fb0 to
  fb3, fb4 to fb7, fb8 and fb9). In each column of a channel the two
  facing buffers are merged into a registered 64-bit word, the two columns'
  words are merged at the channel's east mouth, and a three-way multiplexer
  follows, so a channel carries at most two 64-bit words east. The
  reader takes one word for every four codes of a mini-slot (two for a
  2-code mini-slot) and hands out one lane a cycle, so it needs the port at
  most half the time and makes up a read lost to an ingress write.
* Status: ``free_pages``, ``queued``.

frame_reader
~~~~~~~~~~~~

* Frame setup from the sequencer: ``frm_load`` pulse with ``frm_pages[55:0]``,
  ``frm_k1``, ``frm_cm``.
* Mini-slot commands: ``ms_valid``, ``ms_ready``, ``ms_index[5:0]``,
  ``ms_first`` (the mini-slot's first symbol starts a burst), ``ms_last``
  (its last symbol ends the burst).
* Drain-side port to ``frame_pool`` (reads only). ``dr_urgent`` is high
  with a request when at most four words held a credit in the cycle before
  (six in a 2-code mini-slot), so that the words ahead cover the eight
  cycles of a read and a cycle lost to a held write.
* Symbol stream: ``rd_valid``, ``rd_ready``, ``rd_i[7:0]``, ``rd_q[7:0]``,
  ``rd_first``, ``rd_last``.
* ``idle``: no command or read in flight.

burst_sequencer
~~~~~~~~~~~~~~~

* Completion queue, page return and reader as above.
* North ports ``desc_req_*`` and ``desc_*``, with the 16-entry descriptor
  queue.
* Profile table ``u_profile`` and context store ``u_context`` pins; the
  ``csr_block`` profile port.
* Burst headers to ``tcm_viterbi``: ``hdr_valid``, ``hdr_ready``,
  ``hdr_chan[2:0]``, ``hdr_const[2:0]``, ``hdr_t[4:0]``, ``hdr_k[7:0]``,
  ``hdr_shorten``, ``hdr_seed[14:0]``, ``hdr_scramble``,
  ``hdr_bytes[17:0]`` (B of the burst). One header per burst, in burst order,
  taken by the Viterbi decoder with the burst's first symbol.
* Context of ``tcm_viterbi``: ``vit_idle``, ``vit_pm[63:0]``,
  ``vit_v[4:0]``, ``vit_const[2:0]``, ``vit_surv_sel[3:0]`` and
  ``vit_surv_rdata[63:0]`` (survivor word), ``vit_load`` with ``vit_pm_in``,
  ``vit_v_in``, ``vit_const_in``, ``vit_surv_we`` with ``vit_surv_sel`` and
  ``vit_surv_wdata``.
* Context of ``descrambler``: ``dsc_idle``, ``dsc_state[127:0]`` out of it,
  ``dsc_load`` with ``dsc_state_in[127:0]``. The state holds the scrambler
  register, the bytes still to frame, the bytes still to come in the current
  codeword, the packer residue and its count, and the burst's header fields.
* Park and unpark with ``rs_decoder``: ``park_req`` (pulse), then
  ``park_valid``, ``park_ready``, ``park_data[63:0]`` words, and
  ``park_done`` (pulse) with ``park_count[7:0]``; ``unpark_req`` (pulse) with
  ``unpark_count[7:0]``, then ``unpark_valid``, ``unpark_ready``,
  ``unpark_data[63:0]``, with the codeword's ``unpark_n``, ``unpark_t`` and
  ``unpark_chan``. ``rs_in_idle``: every byte given to the decoder is in the
  codeword buffer. ``rs_idle``: nothing waits to be written and no codeword
  is queued, in correction or being read out. The lost-burst byte is
  requested only once the Viterbi decoder, the descrambler and the decoder
  are idle, so it never overtakes the old burst's codewords.
* To ``out_stage``: ``lost_valid``, ``lost_chan[2:0]``, ``lost_ready``.
* Events and perf samples to ``csr_block``.

tcm_viterbi
~~~~~~~~~~~

* Symbols from the reader, headers from the sequencer, context port as
  above.
* Out: ``vo_valid``, ``vo_ready``, ``vo_bits[5:0]`` (first bit in bit 5),
  ``vo_nbits[2:0]``, ``vo_first`` (first symbol of a burst, with the header
  fields ``vo_chan``, ``vo_t``, ``vo_k``, ``vo_shorten``, ``vo_seed``,
  ``vo_scramble``, ``vo_bytes``), ``vo_last`` (last symbol of the burst).
* At a burst's end the best state's survivor is copied into a release
  register that drains one entry a cycle, while the next burst's symbols
  enter the ACS. The input stalls only when a burst ends before the release
  register of the previous one is empty.
* A burst that has released nothing when its frame ends sends its header
  alone, on a transfer with ``vo_first`` and ``vo_nbits`` = 0, so that
  ``vit_idle`` can rise and the header is not lost at the save.

descrambler
~~~~~~~~~~~

* In: the Viterbi output. Out to ``rs_decoder``: ``do_valid``, ``do_ready``,
  ``do_data[7:0]``, ``do_first`` with ``do_chan[2:0]``, ``do_n[7:0]``,
  ``do_t[4:0]``, ``do_last``, ``do_burst_end``. Padding is dropped here.

rs_decoder
~~~~~~~~~~

* In: the descrambler's stream; park and unpark as above; ``u_cwbuf`` pins.
* Out: ``ro_valid``, ``ro_ready``, ``ro_data[7:0]``, ``ro_chan[2:0]``,
  ``ro_last``, ``ro_burst_end``, ``ro_corrected[4:0]``,
  ``ro_uncorrectable``.
* ``perf_rs_latency`` samples, counted from the cycle in which the syndrome
  unit takes a codeword's last byte to the cycle in which its first byte is
  taken by ``out_stage``, plus 1 for the output register.

out_stage
~~~~~~~~~

* In: the decoder's stream and the sequencer's lost-burst request, which is
  taken only between codewords. Out: the east port, from flip-flops, and the
  codeword events to ``csr_block``.
