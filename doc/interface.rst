Veranda-LZD interface
=====================

Veranda-LZD (level ``lzd``) decodes independent LZ4 blocks of up to 16,384 bytes. You send each
compressed block on a 128-bit AXI4-Stream and receive the decoded bytes as one frame on a 256-bit
AXI4-Stream. Configuration, statistics and memory BIST are reached over APB on ``apb_clk`` and
over an IEEE 1149.1 TAP on ``tck``. The accelerator's result ring passes through the block in two
register stages.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in the scan modes)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_in_data``, ``ring_in_ctrl``
     - in
     - 512, 64
     - ``core_clk``
     - result ring from the western neighbour
   * - ``ring_out_data``, ``ring_out_ctrl``
     - out
     - 512, 64
     - ``core_clk``
     - result ring to the eastern neighbour
   * - ``s_axis_tdata``
     - in
     - 128
     - ``core_clk``
     - compressed bytes, byte ``i`` in bits ``[8i+7:8i]``
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``core_clk``
     - byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - handshake
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - decoded bytes, byte ``i`` in bits ``[8i+7:8i]``
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a frame
   * - ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - set on the last beat of a block that failed to decode
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - handshake
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits ``[1:0]`` are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``apb_clk``
     - write data and byte strobes
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - ``apb_clk``
     - APB4 response
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port; ``trst_n`` is asynchronous
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable; hold at 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``core_clk``
     - scan chain ends; ``scan_out`` is 0 in the RTL and is connected by scan insertion

All three clocks are asynchronous to each other in mission mode.

Compressed input stream
-----------------------

A block is the sequence of beats up to and including the beat with ``s_axis_tlast`` set. Its
bytes are the kept bytes of those beats, in order. Every beat but the last must have
``s_axis_tkeep`` all ones. The last beat's ``s_axis_tkeep`` must be contiguous from byte 0, and
it may be zero. A block holds at most 16,384 decoded bytes and any number of compressed bytes.
The block format is the LZ4 block format: a token, optional extra literal-length bytes, the
literals, a two-byte little-endian offset and optional extra match-length bytes, repeated.

The block ends without error in either of these cases:

- The input ends right after a sequence's literals. The match-length field of that token is
  ignored.
- The input ends right after a complete match. No literals-only sequence is needed.

The block is aborted, with the error code in the ``ERROR`` register, in the first of these cases
that the parser meets:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Case
   * - 1
     - ``OFFSET_ZERO``
     - a match has offset 0
   * - 2
     - ``OFFSET_RANGE``
     - a match's offset is larger than its destination, the number of bytes decoded before it
   * - 3
     - ``OVERRUN``
     - a literal run or a match would end past byte 16,384
   * - 4
     - ``TRUNCATED``
     - the input ends inside extra length bytes, inside literals, or inside an offset

A length is checked once it is complete, so input that ends inside its extra bytes is
``TRUNCATED``. An empty block (one beat, ``s_axis_tkeep`` zero, ``s_axis_tlast`` set) decodes to
zero bytes. The bytes of an aborted block after the fault are read and discarded up to
``s_axis_tlast``.

Output stream
-------------

Every input block produces exactly one output frame, in input order. A frame of ``N`` decoded
bytes has ``ceil(N / 32)`` beats. Each beat carries 32 bytes in order, except the last, which
carries ``N mod 32`` bytes in its low lanes when that is not zero. ``m_axis_tkeep`` marks the
valid bytes and ``m_axis_tlast`` marks the last beat. ``m_axis_tuser`` is 0 on every beat of a
decoded frame.

Two frames have no data:

.. list-table::
   :header-rows: 1

   * - Frame
     - Beats
     - ``m_axis_tkeep``
     - ``m_axis_tlast``
     - ``m_axis_tuser``
   * - empty block, or any block that decodes to no bytes
     - 1
     - 0
     - 1
     - 0
   * - aborted block
     - 1
     - 0
     - 1
     - 1

``m_axis_tdata`` is 0 on both. You can stall the output at any time with ``m_axis_tready``. The
block holds ``m_axis_tvalid`` and the beat stable until the beat is taken. Between beats, while
``m_axis_tvalid`` is low, ``m_axis_tdata`` holds the last beat's data until a core reset, after
which it is undefined until the next beat.

Decoding of the next block overlaps the output of the current one. Up to two decoded blocks are
held inside the block, one being written and one being sent, so the input stalls only when the
output is more than one block behind.

Result ring
-----------

``ring_out_data`` and ``ring_out_ctrl`` equal ``ring_in_data`` and ``ring_in_ctrl`` delayed by
exactly two ``core_clk`` cycles, bit for bit. The ring registers have no reset and keep passing
data while the core is in reset.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are synchronized into their domains by two flip-flops, so each
takes effect on the second rising edge of its clock after the change. A domain is in reset while
its synchronized reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first cycle of the reset. Every
       block inside the core is lost, including beats already accepted. An output frame in
       progress is cut: its remaining beats, including the beat with ``m_axis_tlast``, are never
       sent, so the receiver must drop a partial frame when it sees the core reset. After the
       reset ends, the next input beat starts a new block and the next output beat starts a new
       frame. Core registers, counters and BIST status return to their reset values. A BIST run
       in progress stops. The APB front end, the TAP and the ring are not affected.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` is low during the reset. An access that is in progress is abandoned. If it
       had already been handed to the core, a write may still take effect. The core and its
       registers are not affected. The first access after the reset ends completes normally,
       with the extra cycles given under APB registers.
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset at once. The instruction becomes ``IDCODE`` and
       ``SCAN_CFG`` becomes 0. A shift that starts on the first ``tck`` rising edge after
       ``trst_n`` rises is served.

APB accesses that start while the core is in reset, as seen on ``apb_clk`` through a two-flop
synchronizer, end with ``apb_pslverr`` set after two cycles (setup and one access cycle), or three
right after an access that reached the core, read 0 and have no effect. Because of the
synchronizer, an access whose setup phase falls within two ``apb_clk`` edges after the core reset
ends can still be refused this way, and an access that starts up to two edges after the core reset
starts can still be handed to the core. An access
already handed to the core when its reset starts is performed again after the reset ends, so a
write takes effect on the reset values and a read returns either the value from before the
reset or the reset value.

APB registers
-------------

An access takes five ``apb_clk`` cycles from its setup phase after an idle bus, and six back to
back, because each crosses into the core domain and back. The first access after an APB reset
takes up to three more. Except for the counters, which are cleared whole, a write changes only the
fields in byte lanes whose ``apb_pstrb`` bit is set. A write to a read-only register is ignored
and ends without ``apb_pslverr``. An access to an address not listed ends with ``apb_pslverr`` set,
reads 0 and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C5A_0001
   * - 0x004
     - ``STATUS``
     - RO
     - [0] decoder idle: no input beat held, no block decoding, no frame waiting or being sent,
       [1] BIST running
   * - 0x008
     - ``ERROR``
     - RW1C
     - [0] an abort was recorded (write 1 to clear), [6:4] code of the latest abort
   * - 0x00C
     - ``BLOCKS``
     - RW
     - frames sent, decoded and aborted; a write with any ``apb_pstrb`` bit set clears it
   * - 0x010
     - ``ERRORS``
     - RW
     - aborted frames sent; a write with any ``apb_pstrb`` bit set clears it
   * - 0x014
     - ``BYTES``
     - RW
     - decoded bytes sent, modulo 2\ :sup:`32`; a write with any ``apb_pstrb`` bit set clears it
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - [0] write 1 to start BIST; reads 0
   * - 0x024
     - ``BIST_STATUS``
     - RO, W1C
     - [0] running, [1] done, [2] pass, [3] refused (write 1 to clear), [4] source of the last
       accepted start (0 APB, 1 TAP), [27:16] fail flag of macro 0 to 11
   * - 0x040 + 4 i
     - ``BIST_FAIL_ADDR`` i
     - RO
     - [7:0] first failing address of macro i (i = 0 to 11), valid when its fail flag is set

``BLOCKS`` and ``ERRORS`` count a frame when its last beat is taken, and ``BYTES`` adds each beat's
bytes when the beat is taken. The counters wrap. Where a write and a core update meet in the same
cycle:

- ``ERROR``: an abort recorded in the same cycle as a clearing write sets bit 0 again and writes
  its code, so no abort is lost.
- ``BLOCKS``, ``ERRORS``, ``BYTES``: the write clears the counter and a count in the same cycle is
  added to the cleared value.
- ``BIST_STATUS``: a refusal in the same cycle as a clearing write sets bit 3 again.

Memory BIST
-----------

BIST runs March C- on all 12 macros at once at the core clock: up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0). Each word is written with all zeros or all ones. Macros are
numbered as follows.

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
     - Words
   * - 0 to 3
     - history set 0, banks 0 to 3
     - 256
   * - 4 to 7
     - history set 1, banks 0 to 3
     - 256
   * - 8, 9
     - descriptor FIFO, even and odd entries
     - 128
   * - 10, 11
     - input buffer, low and high 64 bits
     - 64

A start comes from a write of 1 to ``BIST_CTRL`` bit 0 or from the TAP's ``BIST_CTRL`` register.
It is accepted only while the decoder is idle (``STATUS`` bit 0) and no run is in progress.
Otherwise it is refused: bit 3 of ``BIST_STATUS`` is set and nothing else changes. Starts from
both ports in the same core cycle are one start, accepted or refused together, and, when
accepted, the source bit reads 0.

An accepted start clears done, pass, the fail flags and the failing addresses and sets running.
While BIST runs, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and the history contents are
lost. The run takes about 2,600 core cycles. At its end running falls and done rises, with pass
set when no macro failed. Each macro's first failing address is the address of its first read
that returned a wrong bit, and its fail flag stays set until the next accepted start.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. ``tms`` and ``tdi`` are sampled on the rising
edge of ``tck``, and ``tdo`` changes on the falling edge. Data and instructions shift least
significant bit first. The instruction register has 4 bits and captures 0b0001. There is no
boundary-scan register, so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not provided.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Register
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x14C5_A001, selected in Test-Logic-Reset
   * - 0x8
     - ``SCAN_CFG``
     - 1
     - [0] ``test_mode``; Update-DR loads it, Capture-DR reads it back
   * - 0x9
     - ``BIST_CTRL``
     - 1
     - Update-DR with bit 0 set requests a BIST start; captures 0
   * - 0xA
     - ``BIST_STATUS``
     - 112
     - read only: [0] running, [1] done, [2] pass, [3] refused, [15:4] fail flags of macros
       0 to 11, [16 + 8 i + 7 : 16 + 8 i] first failing address of macro i
   * - 0xF and every other code
     - ``BYPASS``
     - 1
     - captures 0

``BIST_STATUS`` is captured from a copy on ``tck`` that follows the core's BIST status within
eight ``tck`` cycles. Set ``test_mode`` before you shift scan chains. In ``test_mode`` the core
and APB resets follow ``core_rst_n`` and ``apb_rst_n`` directly, without their synchronizers.

Internal ordering rules
-----------------------

These rules govern resources that several requests can reach in one cycle. They are not visible
at the ports except through throughput.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - merge-buffer entry of one 16-byte word
     - the parser's literal write and one or two copies write different bytes of the word
     - every byte is written once, so the writes merge in any order; the entry is flushed once
       all 16 bytes are valid
   * - history bank
     - a copy read and a merge-buffer flush
     - the read wins, unless the flush has waited four cycles, in which case the next read of
       that bank is held back one cycle
   * - history set
     - decoding and draining
     - never the same set: a block starts only in a set that the output has released
   * - BIST start
     - a start from APB and one from the TAP in the same core cycle
     - one start, as described under Memory BIST
   * - ``ERROR``, counters, ``BIST_STATUS``
     - an APB write and a core update in the same cycle
     - as listed under APB registers
