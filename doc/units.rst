Unit interfaces
===============

The units of the receiver meet at the streams and memory ports below. Every
unit on core_clk takes ``clk`` and ``rst``, a synchronous active-high reset
from the core reset sequencer. Streams use valid and ready with the AXI4-Stream
rule: a beat moves in a cycle where both are high, and valid never falls
before its beat has moved. Descriptor fields are those of ``psrx_pkg``.

Memories
--------

Every macro sits behind ``psrx_sram_256x256``, ``psrx_sram_256x128`` or
``psrx_sram_2048x39`` (enable, write, address, write_data, read_data). Read
data is valid only in the cycle after a read. Macros that two units use have
one owner, which instantiates the wrapper and a client port for the other
unit:

- The request (``*_en``, ``*_we``, ``*_addr``, ``*_wdata``) is registered
  once inside the owner, and read data (``*_rdata``) appears exactly two
  cycles after the request cycle.
- The owner serves the client port only while the client holds the
  ownership signal. The owner makes no access of its own then.
- A client may form a request from read data in the cycle that the data
  arrives. The dematcher does so for every scatter write and for the copy
  pass, so the path from a staging or LLR macro's read data through the
  dematcher to the owner's request register must close in one core_clk
  cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Owner
     - Client port
     - Ownership signal
   * - RE buffer 0 and 1 (256x256)
     - ingress
     - none
     -
   * - CE memory (256x256)
     - channel estimator
     - staging, ``ce_st_*``, from the dematcher
     - ``staging_own``
   * - IDFT 0 and 1 (256x128)
     - IDFT
     - staging, ``idft_st0_*`` and ``idft_st1_*``, from the dematcher
     - ``staging_own``
   * - LLR A and B (2048x39)
     - turbo decoder
     - load, ``llr_a_*`` and ``llr_b_*``, from the dematcher
     - ``~llr_busy`` (the decoder's own)
   * - Extrinsic X and Y (2048x39)
     - turbo decoder
     - none
     -

LLR A row r holds the systematic LLRs of positions r, r + M, r + 2M, r + 3M
in bits [5:0], [11:6], [17:12], [23:18], and parity 2 of SISO 0 and 1 in
[29:24] and [35:30]. LLR B row r holds parity 1 of the same four positions,
and parity 2 of SISO 2 and 3. Parity 2 of interleaved time s M + t (SISO s,
step t) is stored in row pi(t) mod M, where pi is the QPP interleaver. Bits
[38:36] are 0. LLRs are 6-bit two's complement, positive for a 0.

The staging images use the same rows, split by bit 5 of the row number r so
that the scatter of either transmission spreads over the three macros. With
n = {r[10:6], r[4:0]} (below 768), A row r is in slot n mod 7 of CE memory
row n / 7 when r[5] is 0, and in slot n mod 3 of IDFT memory 0 row n / 3
when it is 1. B row r is in slot n mod 7 of CE memory row 110 + n / 7 when
r[5] is 1, and in slot n mod 3 of IDFT memory 1 row n / 3 when it is 0.
Slot j holds bits [36 j + 35 : 36 j].

Streams
-------

Front-end RE stream, from the front-end port to the ingress
  ``re_valid``, ``re_data[47:0]``, ``re_symbol``, ``re_subframe`` as at the
  port, with no ready (the core side takes one RE a cycle), and
  ``re_abort``, a pulse when the front-end side has entered reset.

Reception context, from the ingress to every reception unit
  ``rx_start`` (a pulse when a subframe strobe takes a descriptor),
  ``rx_desc`` (stable from ``rx_start`` until the next one),
  ``rx_abort`` with ``rx_abort_cause[2:0]`` (a pulse: the subframe in
  reception is dropped).

Equalized samples, from the equalizer to the IDFT
  ``eq_valid``, ``eq_ready``, ``eq_data[31:0]`` (Q in [31:16], I in [15:0]),
  ``eq_first``, ``eq_last``, with ``eq_points[9:0]`` (12 N_PRB) and
  ``eq_symbol[3:0]`` (data symbol 0 to 8) held from ``eq_first`` to
  ``eq_last``, and ``eq_gain[15:0]`` valid in the ``eq_last`` beat. A
  constellation point of unit power has a magnitude of 4096. ``eq_gain`` is
  the symbol's mean MMSE gain mu = ``mean(|h|^2 / (|h|^2 + sigma^2))`` with 65535
  for 1.

Despread samples, from the IDFT to the demapper
  ``td_valid``, ``td_ready``, ``td_data[31:0]``, ``td_first``, ``td_last``,
  ``td_points[9:0]``, ``td_symbol[3:0]``, ``td_gain[15:0]``, and
  ``td_subframe[1:0]``, the number that the ingress gave the symbol's
  subframe (``subframe_id``, which steps at each accepted subframe). The
  demapper passes it on as ``dm_subframe[1:0]`` to the scheduler. The IDFT is
  unitary, so the scale is that of the equalized samples. ``idft_idle`` is
  high when no symbol is held in the IDFT memories.

Soft values, from the demapper to the soft-bit output and the dematcher
  One modulation symbol a beat: ``sb_valid``, ``sb_ready``,
  ``sb_llr[31:0]`` (value b in [8 b + 7 : 8 b], Qm of them), ``sb_qam16``,
  ``sb_symbol[3:0]``, ``sb_cb[1:0]``, ``sb_e[14:0]`` (index of value 0
  within its code block's rate-matched block), ``sb_first`` and ``sb_last``
  (the packet of one code block within one symbol), ``sb_tag[7:0]``,
  ``sb_tx``, and ``sb_end`` (with the subframe's last beat). The demapper
  forks the stream: the soft-bit output takes every beat, and the dematcher
  takes those of code block 0 when the descriptor asks for decoding.

Soft-bit output, core side
  ``so_valid``, ``so_ready``, ``so_data[127:0]``, ``so_keep[15:0]``,
  ``so_last``, ``so_user[15:0]`` as at the port.

Soft-bit input, core side
  ``si_valid``, ``si_ready``, ``si_data[127:0]``, ``si_keep[15:0]``,
  ``si_last``, ``si_user[15:0]`` as at the port.

Decoded blocks, core side
  ``db_valid``, ``db_ready``, ``db_data[63:0]``, ``db_keep[7:0]``,
  ``db_last``, ``db_user[15:0]`` as at the port.

Fabric events
  ``fab_abort`` and ``fe_abort``: pulses in core_clk when the other side of
  a FIFO has entered reset. A core-side packet being written then ends with
  the error bit.

Turbo decoder command
---------------------

From the dematcher's scheduler: ``dec_start`` (a pulse), ``dec_k[12:0]``,
``dec_cb[1:0]``, ``dec_first_cb``, ``dec_last_cb``, ``dec_crc24b`` (several
code blocks), ``dec_tag[7:0]``, ``dec_tail[71:0]`` (the twelve tail LLRs,
d0 then d1 then d2 at positions K to K + 3, six bits each from bit 0), and
``dec_abort`` (a pulse: stop, and end an open output packet with the error
bit). The decoder answers with ``llr_busy`` (A and B in use, from
``dec_start`` to the end of the last half-iteration's reads),
``dec_busy`` (until the code block's packet has been sent), and ``dec_done``
(a pulse with ``dec_cb_crc_ok`` and ``dec_tb_crc_ok``).

Configuration
-------------

From the configuration block to the core: ``cfg_enable``, ``desc_valid``,
``desc_data[255:0]`` (the queue's head) and, back, ``desc_pop`` (a one-cycle
pulse in core_clk). Events from the core: ``ev_tb_done`` with
``ev_tb_status[15:0]`` (TB_STATUS [15:0]), ``ev_overrun``, ``ev_skipped``,
and the levels ``rx_busy`` and ``dec_busy_any``. The front-end port gives
``ev_dropped`` in fe_clk, which the configuration block counts.

Shared modules
--------------

``psrx_sincos`` gives cosine and sine of a phase: inputs ``clk``,
``in_valid``, ``phase[15:0]`` (unsigned, 65536 for one turn); outputs
``out_valid``, ``cos[15:0]`` and ``sin[15:0]`` (two's complement, 16384 for
1), three cycles after the input. The Zadoff-Chu generator and the IDFT's
twiddles use it.

``psrx_clock_gate`` (clk, enable, scan_en, gated_clk) gates a group of
registers that is idle for long periods. A unit that uses it takes
``scan_en``.

``psrx_sync`` (clk, d, q) is a two-flop synchronizer, and
``psrx_async_fifo`` the asynchronous FIFO with its reset handshake.

Unit tops
---------

The top ``psrx`` instantiates one module for each unit: ``psrx_clock_reset``,
``psrx_config``, ``psrx_fe_port``, ``psrx_frontend`` (ingress, channel
estimator, CE memory, equalizer), ``psrx_idft``, ``psrx_backend``
(demapper, descrambler, dematcher, scheduler), ``psrx_turbo_decoder``,
``psrx_softbit_out``, ``psrx_softbit_in`` and ``psrx_decoded_out``. Each unit
top's ports are the streams and signals of this note, named as here.
