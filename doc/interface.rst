Mezdra-PSRX interface
=====================

The receiver takes the frequency-domain resource elements (REs) of one 10 MHz
sidelink carrier from two antennas, decodes the PSSCH transport block that an
allocation descriptor describes, and returns the decoded code blocks on the
fabric. Soft values of every code block leave the block during reception and
come back from the modem's HARQ memory for decoding. This note gives what is
seen at the ports and registers. Sizes and the unit structure are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - 900 MHz. Clocks every unit but the ports.
   * - fe_clk
     - in
     - 122.88 MHz, asynchronous. Clocks the front-end port.
   * - fab_clk
     - in
     - 533 MHz, asynchronous. Clocks the three AXI4-Stream ports.
   * - cfg_clk_out
     - out
     - core_clk divided by two (450 MHz). Clocks the AXI4-Lite port. The
       master uses this clock, and every AXI4-Lite signal of the block is
       timed against it.
   * - scan_clk
     - in
     - 100 MHz, shift mode only.
   * - core_rst_n, fe_rst_n, fab_rst_n, cfg_rst_n
     - in
     - Active-low resets, asserted and released at any time. Each is
       synchronized into its own domain.
   * - scan_mode, scan_en
     - in
     - Held at 0 in functional operation.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - Scan chains. scan_out is 0 in functional operation.

A reset must be held for at least four cycles of its own clock. core_rst_n
must be held for at least 64 core_clk cycles.

Front-end port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - fe_re_valid
     - in
     - One RE in this fe_clk cycle.
   * - fe_re_data[47:0]
     - in
     - Antenna 0 I in [11:0] and Q in [23:12], antenna 1 I in [35:24] and
       Q in [47:36], each two's complement.
   * - fe_re_symbol
     - in
     - Qualified by fe_re_valid. Marks the first RE of an SC-FDMA symbol.
   * - fe_re_subframe
     - in
     - Qualified by fe_re_valid. Marks the first RE of symbol 0 of a subframe,
       together with fe_re_symbol.

The port has no ready. Each symbol carries the 600 subcarriers of the carrier
in ascending order, and a subframe has 14 symbols. REs may be spaced by idle
cycles. Symbol strobes must be at least 1,100 fe_clk cycles apart (the air
interface gives about 8,770). The block is specified for a mean RE power of
512 LSB RMS (12 dB under full scale), the level of the reference model's
vectors. A subframe strobe takes the descriptor at the head of the queue.
With an empty queue, or with CONTROL.enable at 0, the subframe is skipped and
SKIP_COUNT counts it.

Symbols 2, 5, 8 and 11 carry the DMRS, and symbol 13 is the guard, whose
values are not used. The nine data symbols 0, 1, 3, 4, 6, 7, 9, 10 and 12 are
processed in that order. Data symbols 0 to 4 use the estimates of DMRS symbols
2 and 5, symbols 6 and 7 those of 5 and 8, and symbols 9 to 12 those of 8 and
11, by linear interpolation and extrapolation in time.

A subframe ends with the 600th RE of symbol 13. A symbol with other than 600
REs, or a subframe strobe before symbol 13 has ended, ends it with an error,
and it is reported in TB_STATUS with error cause 1, whatever its decode bit.
Values of an ended subframe that are still in the equalizer or the IDFT are
dropped. A data symbol that the demapper has begun is demapped to its end
and sent on fab_so under the subframe's tag, so that no packet is cut short.
None of these values counts towards a later subframe, however long fab_so
holds them. Decoding waits neither for the REs of symbol 12 after the
allocation nor for symbol 13 (Soft-bit input port), so a fault found once
decoding has begun is ignored and the transport block is decoded. Such a
fault can be too few or too many REs in symbol 12 after its allocation, a
guard symbol of other than 600 REs, or a missing symbol 13. A guard symbol
with fewer than 600 REs, or a missing one, keeps STATUS[4] set until the
next symbol or subframe strobe.

REs from the end of a front-end or core reset up to the first subframe
strobe are dropped and counted in DROP_COUNT, except those in the first five
fe_clk cycles after the cfg domain leaves a core reset. A front-end reset
leaves DROP_COUNT as it is. REs of a skipped or ended
subframe, up to the next subframe strobe, are ignored and not counted.

Soft-bit output port (fab_so)
-----------------------------

A 128-bit AXI4-Stream master on fab_clk: fab_so_tvalid, fab_so_tready,
fab_so_tdata[127:0], fab_so_tkeep[15:0], fab_so_tlast and fab_so_tuser[15:0].

Each lane of eight bits, lane j in tdata[8j+7:8j], holds one descrambled soft
value, a two's complement log-likelihood ratio log(P(b=0)/P(b=1)) in
[-127, 127]. Lane 0 carries the earliest value. Only a packet's last beat may
have tkeep below all ones, and its kept lanes are the lowest ones.

.. list-table::
   :header-rows: 1

   * - tuser bits
     - Field
   * - [7:0]
     - Descriptor tag
   * - [9:8]
     - Code block
   * - [10]
     - Transmission: 0 for a first transmission, 1 for a blind
       retransmission (the descriptor's combine bit)
   * - [14:11]
     - Data symbol, 0 to 8 in processing order
   * - [15]
     - Error: the packet was cut short by a reset

Every processed subframe sends all its soft values. A subframe that ends
with an error sends the values of the data symbols whose demapping began
before its end (Front-end port). A packet holds the values of one code block
within one data symbol, so each data symbol gives one packet for each code
block that has values in it, in code block order. Within a packet the values
come in ascending subcarrier order of the despread symbol, and the Qm values
of one modulation symbol in bit order. The codeword is channel-deinterleaved
by position only: the value of modulation symbol k of data symbol s is bit b
of vector k * 9 + s of the codeword, and code block c holds the vectors from
(E_0 + ... + E_(c-1)) / Qm onwards.

Soft-bit input port (fab_si)
----------------------------

A 128-bit AXI4-Stream slave on fab_clk, with the same signals and lanes. The
HARQ memory returns the values that the block sent, for one transmission and
one code block per packet, in the order that they were sent, ending with
tlast. Beats may keep the partial beats of the output stream: a beat's kept
lanes are the lowest ones, and beats with no kept lane are allowed. tuser
[10:8] names the transmission and code block, and [7:0] the tag of the
descriptor that expects the packet, so the HARQ memory gives a first
transmission's packets the retransmission's tag. Bits [15:11] are ignored.

The port holds two beats. fab_si_tready is high whenever one of them is
empty, so tready alone does not show that the block is ready for the next
packet. The block takes a packet's first beat out of the port only once it is
ready for that packet, and later beats as it unpacks them, one value a
core_clk cycle. tready rising again after a packet's second beat therefore
marks the moment at which the block was ready for the packet. Full beats of
the packets of code blocks 1 and later, which go to the staging memories,
pass at one per 16 to 16.5 core_clk cycles over a packet. Those of code
block 0 are scattered into the LLR memories by a read-modify-write at one
value every two core_clk cycles, so they pass at about one per 32.

For each decoded subframe the block expects the following packets, in order.

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Expected packets (transmission, code block)
   * - decode = 1, combine = 0
     - (0, 1) ... (0, C-1)
   * - decode = 1, combine = 1
     - (0, 0), then (0, 1), (1, 1) ... (0, C-1), (1, C-1)
   * - decode = 0
     - none

The packet (0, 0) of a combined subframe may arrive from the subframe strobe
on. Code block 0 is decoded only when the last data symbol has been demapped
and the last value of (0, 0) has been taken, so a late packet delays decoding
and is never lost. Packets for code block 1 are taken once the last data
symbol has been read out of the IDFT memories and the staging memories have
been cleared (256 core_clk cycles). Packets for code block c + 1 are taken
once code block c has been copied out of staging, which happens when both
code block c - 1 has been decoded and the last value of code block c has been
taken, and staging has been cleared again (256 core_clk cycles).

A packet may also be offered while no subframe expects one, for example
before the strobe of the combined subframe that it belongs to, or after a
fabric reset has cut a return. Its first two beats then fill the port, and
tready stays low until a subframe expects a packet. Until then nothing is discarded
and no error is reported. That subframe takes the held packet as if it had
arrived in time, so a packet (0, 0) offered early is combined, and a packet
that is not the one it expects ends its transport block with error cause 2.

The HARQ memory's return latency is bounded as follows. The first packet of
each code block must deliver its first value within 9,600 core_clk cycles of
tready rising again after that packet's second beat, and the code block's
second packet must follow straight after the first. From its first value on, a
packet's beats follow without bubbles (tvalid held high). The HARQ memory may
send two first beats without kept lanes to find that moment. The decode time
at these bounds is given in the Mezdra-PSRX plan (ECO 1: second soft-bit input
entry).

When a combined subframe is dropped before its packet (0, 0) has been taken,
that packet is no longer expected. The HARQ memory finishes a packet that it
has begun and may still begin this one until TB_STATUS reports the drop. The
block takes such a packet to its end and discards its values, also while
another transport block decodes, unless a subframe with the same tag has
started since. This holds for every dropped subframe whose report has not
yet reached TB_STATUS, however many there are. A packet (0, 0) begun after
the report is held like any packet that no subframe expects. After a core
reset the HARQ memory finishes the packet that fab_si was taking, once the
port opens, and sends nothing more of the transport block that the reset
ended; the block discards the rest of that packet.

A packet whose tag or (transmission, code block) is not the expected one ends
the transport block with an error (TB_STATUS error cause 2); its values and
the rest of the block's expected packets are taken and discarded. So is a
packet with more or fewer kept values than the block sent for it.

Decoded-block output port (fab_db)
----------------------------------

A 64-bit AXI4-Stream master on fab_clk: fab_db_tvalid, fab_db_tready,
fab_db_tdata[63:0], fab_db_tkeep[7:0], fab_db_tlast and fab_db_tuser[15:0].

Each decoded code block is one packet of (K - L) / 8 bytes, where L is 24 when
the transport block has several code blocks and 0 when it has one. The
packets of a transport block, in code block order, give its TBS information
bits followed by its 24 CRC24A bits. Byte j of a packet is in lane j mod 8 of
beat j / 8 (lane i in tdata[8i+7:8i]), and holds the packet's bits 8j to
8j + 7 with bit 8j in its most significant place. Only the last beat may have
tkeep below all ones, with the lowest lanes kept.

.. list-table::
   :header-rows: 1

   * - tuser bits
     - Field
   * - [7:0]
     - Descriptor tag
   * - [9:8]
     - Code block
   * - [10]
     - Code block CRC24B passed (last beat; with one code block, the CRC24A
       result)
   * - [11]
     - Transport block CRC24A passed (last beat of the last code block)
   * - [12]
     - Last code block of the transport block
   * - [13]
     - Error: the transport block was aborted and the packet may be short

Decoding always runs eight iterations.

Configuration port
------------------

An AXI4-Lite slave with 32-bit data and a 12-bit address on cfg_clk_out:
cfg_axi_awvalid, cfg_axi_awready, cfg_axi_awaddr[11:0], cfg_axi_wvalid,
cfg_axi_wready, cfg_axi_wdata[31:0], cfg_axi_wstrb[3:0], cfg_axi_bvalid,
cfg_axi_bready, cfg_axi_bresp[1:0], cfg_axi_arvalid, cfg_axi_arready,
cfg_axi_araddr[11:0], cfg_axi_rvalid, cfg_axi_rready, cfg_axi_rdata[31:0],
cfg_axi_rresp[1:0], and the level interrupt cfg_irq.

The slave takes one write and one read at a time. The write address and
data may come in either order. A read and a write in the same cycle are both
taken; a read of the register being written returns the old value. Byte
strobes apply to every writable register. Unmapped addresses read as 0 and
ignore writes.

The response depends on the release:

.. list-table::
   :header-rows: 1

   * - Release
     - bresp and rresp
   * - 1.1 to 1.5 (the 900 MHz part, the 1 GHz grade and its spare cells),
       and the 900 MHz part of release 1.7
     - OKAY (2'b00) to every access
   * - 1.6 (the 1 GHz grade's metal-only ECO) and the grade of release 1.7
     - SLVERR (2'b10) to an access whose word address no register holds,
       OKAY to every other

With SLVERR a word address is mapped when address[11:7] is 0 and either
address[5] is 0 or address[4:2] is 0, that is 0x000 to 0x020 and 0x040 to
0x060; address[1:0] is not decoded. A read of DESC_PUSH and a write to a
read-only register answer OKAY. A read of an unmapped address still returns
0 and a write to one still changes nothing. The write response is decoded
from the address held since its handshake, and the read response is held
from the cycle that the read address is taken until the response is taken.
bresp[0] and rresp[0] are always 0, and both responses are 0 while their
valid is low.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x50535258
     - Block identifier, "PSRX" in ASCII
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] enable: subframe strobes take descriptors
   * - 0x008
     - STATUS
     - RO
     - 0
     - [2:0] descriptors queued (0 to 4), [4] a subframe in the ingress,
       the channel estimator or the equalizer, [5] decoding, from the start
       of code block 0 to the transport block's report. Both can read 0
       while the last symbols are despread and demapped, so a transport
       block has ended only when TB_STATUS reports it
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] transport block finished, with or without an error,
       [1] descriptor refused, [2] overrun,
       [3] transport block error, [4] RE dropped, [5] subframe skipped
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits; cfg_irq is high while any enabled status bit is set
   * - 0x014
     - DROP_COUNT
     - RO
     - 0
     - [15:0] REs dropped, saturating
   * - 0x018
     - SKIP_COUNT
     - RO
     - 0
     - [15:0] subframes skipped, saturating
   * - 0x01C
     - TB_STATUS
     - RO
     - 0
     - Last finished transport block: [7:0] tag, [8] CRC24A passed,
       [11:9] CRC24B passed for code blocks 0 to 2 (with one code block,
       bit 9 holds the CRC24A result, and bits of absent code blocks read
       0), [12] error,
       [15:13] error cause, [31:16] transport blocks finished (wrapping).
       A subframe that ends with an error is reported whatever its decode
       bit; one with decode at 0 that ends without an error is not
   * - 0x020
     - REFUSE_CAUSE
     - RO
     - 0
     - [3:0] cause of the last refused descriptor
   * - 0x040 to 0x05C
     - DESC0 to DESC7
     - RW
     - 0
     - The descriptor being written
   * - 0x060
     - DESC_PUSH
     - WO
     - none
     - Any write queues DESC0 to DESC7 or refuses them, whatever its data
       and byte strobes

Power-up asserts every reset, so every register then reads its reset value.
core_rst_n resets every register, and cfg_rst_n resets CONTROL, IRQ_STATUS,
IRQ_ENABLE and the descriptor words (Resets).

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word and bits
     - Field
     - Description
   * - DESC0 [7:0]
     - tag
     - Returned in every stream's tuser and in TB_STATUS
   * - DESC0 [13:8]
     - first_prb
     - First PRB of the allocation, 0 to 49
   * - DESC0 [19:14]
     - prb_count
     - N_PRB, 3 to 50, a product of powers of 2, 3 and 5
   * - DESC0 [20]
     - qam16
     - 0 for QPSK, 1 for 16QAM
   * - DESC0 [22:21]
     - rv
     - Redundancy version of this transmission
   * - DESC0 [24:23]
     - rv_first
     - Redundancy version of the first transmission (combine = 1)
   * - DESC0 [25]
     - combine
     - This is a blind retransmission, combined with the first, which had
       the same N_PRB, modulation, K, C, E and gamma and the redundancy
       version rv_first
   * - DESC0 [26]
     - decode
     - Decode this subframe; at 0 only the soft values are sent
   * - DESC1 [30:0]
     - c_init
     - Scrambling sequence initialization
   * - DESC2 [12:0]
     - k
     - Code block size K, a QPP interleaver size up to 6144
   * - DESC2 [14:13]
     - code_blocks
     - C, 1 to 3
   * - DESC2 [29:15]
     - e
     - Rate-matched length E of the first C - gamma code blocks; the others
       have E + Qm. E must be a multiple of Qm (TS 36.212)
   * - DESC3 [14:0]
     - tbs
     - Transport block size A in bits
   * - DESC3 [16:15]
     - gamma
     - Number of code blocks with E + Qm
   * - DESC4 [9:0]
     - zc_length
     - N_ZC, the largest prime below 12 N_PRB
   * - DESC4 [13:10]
     - cyclic_shift
     - DMRS cyclic shift n_cs, 0 to 11
   * - DESC4 [14]
     - occ
     - DMRS orthogonal cover: 0 for (1, 1, 1, 1), 1 for (1, -1, 1, -1)
   * - DESC5 [9:0], [19:10], [29:20], DESC6 [9:0]
     - q0 to q3
     - Zadoff-Chu root q of DMRS symbols 2, 5, 8 and 11
   * - DESC7
     - reserved
     - Written as 0

The DMRS of symbol d is w(d) exp(j 2 pi n_cs n / 12) x_q(n mod N_ZC) for
n = 0 to 12 N_PRB - 1 on the allocation's subcarriers, with
x_q(m) = exp(-j pi q m (m + 1) / N_ZC).

A push is refused, and REFUSE_CAUSE set, when the queue holds four
descriptors (cause 1) or when the descriptor breaks a limit (cause 2 for the
allocation, cause 3 for the code blocks: C outside 1 to 3, gamma outside 0
to C - 1, K above 6144 or not a QPP size, C K other than A + 24 + 24 C for C
above 1 or A + 24 for C = 1, or rate-matched lengths that do not add up to
108 N_PRB Qm). Where several causes apply, REFUSE_CAUSE gives the lowest.

A transport block size below the smallest that the LTE tables give for the
allocation is outside the specification. Such heavy repetition can get a
subframe at the shortest symbol spacing dropped with overrun.

Error causes in TB_STATUS: 1 malformed subframe, 2 unexpected soft-bit input
packet, 3 overrun, 4 reset of another domain.

Order where requests meet
-------------------------

- Code block 0 of a combined subframe gets values from the demapper and from
  the soft-bit input during reception. Each position sums its values with
  saturation at 6 bits, in the order in which they arrive, and that order is
  free. Two arrival orders can give different LLRs once a sum saturates, so
  the decoded bits, not the LLRs, are checked.
- Code block 0 values of a new subframe, from either source, wait until the
  previous transport block's last code block has been decoded, and wait
  while the LLR memories are cleared (2,048 core_clk cycles). They are
  cleared in the first cycle after a core reset ends, when a reception that
  has written into them ends with an error, when a transport block's
  decoding is aborted, and when the decoder has read the last code block of
  a decoded transport block for the last time.
- A descriptor push and a subframe strobe in the same cycle: the strobe takes
  the queue's head as it was before the push.
- A register write and an interrupt event on the same IRQ_STATUS bit in the
  same cycle: the event wins and the bit stays set.
- A subframe whose data symbols would overwrite a symbol still pending in the
  RE buffer, or whose DMRS would overwrite staging in use or the estimates
  that its own earlier data symbols still need, is dropped with overrun. An
  example of the last is a DMRS 8 before four data symbols have been
  equalized, as while code block 0 values wait for the LLR memories. The
  subframe is reported in TB_STATUS as a transport block that ends with
  error cause 3, whatever its decode bit, so it sets IRQ_STATUS bits 0, 2
  and 3. The transport block in decoding continues.
- The block holds two reception contexts. A subframe that starts while the
  previous reception is still open (its last symbols being demapped, or
  waiting for its packet (0, 0) or for the LLR memories) waits behind it, and
  its values are taken once that reception has been handed to decoding or
  has ended. A reception that ends with an error frees its context at once,
  even while another transport block decodes, unless two reports already
  wait behind that transport block. It then keeps its context until a
  report leaves. A subframe that starts while two receptions are open,
  neither in error, is dropped with overrun.
- TB_STATUS reports transport blocks in the order their subframes started,
  except that a subframe dropped with overrun is reported when it is
  dropped. A subframe that ends with an error while an earlier transport
  block decodes is reported after that transport block, and up to two such
  reports wait. When more than two subframes end with an error during one
  decode, the order of their reports among themselves and against the
  decoding transport block is free, and none is lost. Every report raises
  the count in TB_STATUS [31:16] by one, however close they follow.

1 GHz speed grade
-----------------

The 1 GHz grade has the ports, registers and behaviour above, with core_clk
at 1 GHz and everything that is counted in core_clk cycles shorter in time.

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz part
     - 1 GHz grade
   * - core_clk
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - cfg_clk_out, AXI4-Lite port
     - 450 MHz (2.222 ns)
     - 500 MHz (2.000 ns)
   * - HARQ memory, first value of a code block's first packet
     - within 9,600 core_clk cycles, 10.67 us
     - within 9,600 core_clk cycles, 9.6 us
   * - Full soft-bit input beats of code blocks 1 and later, taken
     - one every 16 to 16.5 core_clk cycles, 17.8 to 18.3 ns
     - one every 16 to 16.5 core_clk cycles, 16 to 16.5 ns
   * - core_rst_n, shortest assertion
     - 64 core_clk cycles, 71 ns
     - 64 core_clk cycles, 64 ns

fe_clk, fab_clk and scan_clk are unchanged. A HARQ memory that meets the
900 MHz part's bounds in time and no more starts the values of code blocks
1 and 2 later than the grade expects; the decode then takes longer in core
cycles, and the transport block is still decoded correctly.

Resets
------

Each reset acts on its own domain. A port closes before the logic behind it
enters reset, and opens only after every domain that it joins is out of reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Port closing
     - Port opening
   * - fe_rst_n
     - Front-end side of the ingress FIFO. The subframe in reception ends
       with error cause 4; a transport block in decoding continues.
     - REs are ignored from the first fe_clk edge that samples the reset low
       plus 2
     - Within 16 fe_clk cycles of release; REs before the first subframe
       strobe are dropped and counted
   * - fab_rst_n
     - Fabric side of all three FIFOs. The transport block in reception or
       decoding ends with error cause 4; soft values and decoded data in
       flight are lost, and code blocks not yet decoded are never decoded.
       After a transport block cut this way, the LLR memories are cleared
       (2,048 core_clk cycles) before the next code block 0 value is taken,
       and one cut in decoding is reported after that clear. The rest of
       the subframe in reception still leaves on fab_so, from the first
       packet that begins after the port opens.
     - tready and tvalid low within 3 fab_clk cycles
     - Within 32 fab_clk cycles of release
   * - cfg_rst_n
     - The AXI4-Lite slave, CONTROL, IRQ_ENABLE, IRQ_STATUS, the descriptor
       words and the queue. DROP_COUNT, SKIP_COUNT, TB_STATUS and
       REFUSE_CAUSE are kept, and work already taken continues.
     - awready, wready and arready low within 3 cfg_clk cycles
     - Within 8 cfg_clk cycles of release
   * - core_rst_n
     - Everything in core_clk, and the cfg domain. The fabric and front-end
       sides close their ports. A packet open on fab_so or fab_db ends with
       one beat that has no kept lane, tlast and the error bit, after the beat
       on offer, if there is one, has been taken. The AXI4-Lite slave stops
       taking accesses, answers those already taken within 16 cfg_clk cycles
       (later answers are dropped), and its domain is reset. cfg_clk_out stops
       low within 53 core_clk cycles of core_rst_n falling. After the release
       the LLR memories are cleared for 2,048 core_clk cycles before the first
       code block 0 value is taken.
     - AXI4-Lite within 3 cfg_clk cycles; streams within 3 fab_clk cycles
       of the synchronized request
     - cfg_clk_out restarts after release, the cfg domain stays in reset for
       8 cfg_clk cycles, and every port opens within 32 cycles of its clock
