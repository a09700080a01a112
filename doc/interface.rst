Interface
=========

Jinsha-BCH is seen from outside through four groups of ports: the flash-side input stream with its verdict, the host-side output stream, the register port, and the clock, reset and test pins. This chapter states what each port does, cycle by cycle, in enough detail to verify the block from its pins. Sizes and figures that depend on the search width refer to P, the positions searched per cycle (see the Specification, section Sizing).

Ports
-----

All ports except the clocks, the resets and the test pins are synchronous to the clock named in the table. Every output is driven by a flip-flop. Every input of the two streams and of the register port is sampled by a flip-flop, apart from ``hs_tready``, which drives only the flip-flops of the output skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 7.6 ns (7.3 ns in the ECO revision)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``fs_tdata``
     - in
     - 16
     - core
     - flash stream data, one beat of two bytes
   * - ``fs_tvalid``
     - in
     - 1
     - core
     - flash stream valid
   * - ``fs_tlast``
     - in
     - 1
     - core
     - last beat of a sector
   * - ``fs_tready``
     - out
     - 1
     - core
     - flash stream ready
   * - ``fs_verdict_valid``
     - out
     - 1
     - core
     - one-cycle pulse per decoded sector
   * - ``fs_verdict_dirty``
     - out
     - 1
     - core
     - 1 if the sector has errors or a framing error, valid with ``fs_verdict_valid``
   * - ``hs_tdata``
     - out
     - 32
     - core
     - host stream data, one word of four bytes
   * - ``hs_tvalid``
     - out
     - 1
     - core
     - host stream valid
   * - ``hs_tlast``
     - out
     - 1
     - core
     - last word of a sector (word 255)
   * - ``hs_tuser``
     - out
     - 6
     - core
     - sector status, the same on every word of a sector
   * - ``hs_tready``
     - in
     - 1
     - core
     - host stream ready
   * - ``rp_req``
     - in
     - 1
     - reg
     - access request
   * - ``rp_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 6
     - reg
     - register number
   * - ``rp_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``rp_ack``
     - out
     - 1
     - reg
     - one-cycle acknowledge that completes an access
   * - ``rp_rdata``
     - out
     - 32
     - reg
     - read data, valid with ``rp_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: the reset pins drive the flip-flops directly
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. Chains 0 to 6 hold the ``core_clk`` flip-flops and chain 7 the ``reg_clk`` flip-flops. The chains are stitched during layout, so the RTL ties ``scan_out`` to 0.

Outputs are defined in every cycle. While ``hs_tvalid`` is 0, ``hs_tdata``, ``hs_tlast`` and ``hs_tuser`` are 0. While ``fs_verdict_valid`` is 0, ``fs_verdict_dirty`` is 0. While ``rp_ack`` is 0, ``rp_rdata`` is 0.

Code and bit order
------------------

A sector is a codeword of the binary BCH code over GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1. The generator polynomial is the product of the minimal polynomials of alpha^1, alpha^3, ..., alpha^47, which are 24 distinct polynomials of degree 14, so g(x) has degree 336. The code is systematic: 8,192 data bits are followed by 336 parity bits, 8,528 bits in all.

The bit sent first is the coefficient of x^8527 and the bit sent last that of x^0. Data bits hold positions 8527 down to 336 and parity bits positions 335 down to 0. The parity is the remainder of d(x) x^336 divided by g(x), where d(x) is the data polynomial.

The sector is sent in NAND byte order, two bytes per beat and 533 beats per sector. Bit 7 of each byte is the higher-degree coefficient, so it is sent first. The earlier byte of a beat is on ``fs_tdata[7:0]`` and the later one on ``fs_tdata[15:8]``. Beats 0 to 511 carry the 1,024 data bytes and beats 512 to 532 the 42 parity bytes.

Byte n of the sector (n = 0 to 1,065), bit b (b = 7 to 0) has the position

   position = 8527 - 8 n - (7 - b)

so data byte 0 bit 7 is position 8527, data byte 1,023 bit 0 is position 336, and parity byte 41 bit 0 is position 0.

The output carries the 1,024 data bytes as 256 words. Word w holds data bytes 4w to 4w+3, and byte i of the word is on ``hs_tdata[8i+7:8i]``. Parity is not sent to the host.

Worked example. The sector begins with the data bytes 0x12, 0x34, 0x56 and 0x78.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - beat 0, ``fs_tdata``
     - 0x3412
   * - beat 1, ``fs_tdata``
     - 0x7856
   * - positions of byte 0 (0x12 = 0001 0010)
     - bit 7 (0) at 8527 down to bit 0 (0) at 8520; bit 4 is position 8524, bit 1 is position 8521
   * - word 0, ``hs_tdata``
     - 0x78563412
   * - error at position 8524 corrected
     - byte 0 was received as 0x02 and is sent as 0x12

Flash-side stream
-----------------

The flash sequencer sends sectors as AXI4-Stream frames of 533 beats. A beat is accepted at a rising edge of ``core_clk`` at which ``fs_tvalid`` and ``fs_tready`` are both 1. The data and ``fs_tlast`` are sampled at that edge.

``fs_tready`` is a register output. Inside a frame, once its first beat has been accepted, it stays at 1 until the frame closes. Between frames it is 1 when a sector buffer is free and the remainder queue has room for another sector. With the host stalled, eight whole sectors can be received before ``fs_tready`` falls, which is two 4 KB pages. With the host always ready and every sector dirty, ``fs_tready`` falls between frames only when all eight buffers hold sectors.

Framing. A frame closes at its 533rd beat, or at an earlier beat that has ``fs_tlast`` at 1, whichever comes first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - 533 beats, ``fs_tlast`` on beat 533
     - normal sector
   * - ``fs_tlast`` on beat k < 533 (short frame)
     - framing error: dirty verdict, uncorrectable flag, data as received; the half-words that were not received are sent as 0
   * - beat 533 without ``fs_tlast``
     - framing error: dirty verdict, uncorrectable flag, data as received
   * - a short frame that directly follows a frame closed at beat 533 without ``fs_tlast``
     - fragment: discarded with no verdict and no output sector; its buffer is freed; it counts as a framing error

So a sector with an extra beat (``fs_tlast`` on beat 534) gives one flagged sector and one discarded fragment, and the sector count stays aligned with the flash side. A sector that only lacks ``fs_tlast`` is still delivered. Framing recovers at the first ``fs_tlast``.

Verdict. For each frame that is not discarded, ``fs_verdict_valid`` is 1 for exactly one cycle. It is launched by the third rising edge of ``core_clk`` after the edge that accepts the closing beat; the requirement is the fifth edge or earlier. ``fs_verdict_dirty`` is 0 when all 24 remainders of the sector are zero and the frame had no framing error, and 1 otherwise. Verdicts come in the order of the frames and never wait for the solver, the search or the host.

The verdict latency figure of the testbench counts rising edges from the edge that accepts the closing beat to the edge that launches ``fs_verdict_valid``. A monitor that samples both at rising edges sees the closing beat at edge k and ``fs_verdict_valid`` at 1 at edge k + N + 1, where N is the latency.

Host-side stream
----------------

Each sector that is not discarded is sent as 256 words, in the order of the frames, with ``hs_tlast`` on word 255. A word is taken at a rising edge at which ``hs_tvalid`` and ``hs_tready`` are both 1. Once ``hs_tvalid`` is 1 it stays at 1, with the word unchanged, until the word is taken, except in a core reset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``hs_tuser[4:0]``
     - error count
     - number of data bits in error that the decoder located, 0 to 24; 0 for an uncorrectable sector
   * - ``hs_tuser[5]``
     - uncorrectable
     - the sector could not be corrected, or had a framing error

A sector is uncorrectable when L, the register length that Berlekamp-Massey gives for the error locator, exceeds 24, when the roots found in the data and parity positions together differ in number from L, or when its frame had a framing error. An uncorrectable sector is sent as stored, with no bit changed. A correctable sector is sent with every located data bit inverted if its CTRL.CORRECT_EN was 1, and as stored otherwise. The error count does not depend on CORRECT_EN. Errors in the parity field are located and counted toward L but not in the error count, and change no data.

Each sector uses the CTRL value that the core held when the sector's first beat was accepted.

Register port
-------------

The register port runs on ``reg_clk``. An access is requested by ``rp_req`` at 1 with ``rp_write``, ``rp_addr`` and ``rp_wdata`` valid, and the host holds them unchanged until it samples ``rp_ack`` at 1. ``rp_ack`` is 1 for exactly one cycle and completes the access; for a read, ``rp_rdata`` carries the data in that cycle. At the edge at which the host samples ``rp_ack``, it may leave ``rp_req`` at 1 and change the other inputs to start the next access. The port does not accept a request at the edge that ends an acknowledge cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - number
     - name
     - access
     - reset value
     - content
   * - 0x00
     - CTRL
     - read, write
     - 0x0000_0003
     - bit 0 CORRECT_EN: invert located bits; bit 1 COUNT_EN: the counters count this sector's events; other bits read 0
   * - 0x01
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 FRAME_ERR: set by every framing error; other bits read 0
   * - 0x02
     - SECTORS
     - read, write clears
     - 0
     - verdicts given
   * - 0x03
     - DIRTY
     - read, write clears
     - 0
     - dirty verdicts given
   * - 0x04
     - ERROR_BITS
     - read, write clears
     - 0
     - sum of the error counts of correctable sectors sent to the host
   * - 0x05
     - UNCORRECTABLE
     - read, write clears
     - 0
     - sectors sent to the host with the uncorrectable flag
   * - 0x06
     - FRAME_ERRORS
     - read, write clears
     - 0
     - framing errors, discarded fragments included
   * - 0x07
     - ID
     - read
     - 0x4243_18pp
     - 0x4243, then t = 24 (0x18), then P
   * - 0x08 to 0x3F
     -
     - read
     - 0
     - reserved: reads return 0, writes are acknowledged and ignored

The counters are 32 bits wide and stop at 0xFFFF_FFFF. SECTORS, DIRTY and FRAME_ERRORS count at the verdict edge (for a fragment, at the edge that closes it), and ERROR_BITS and UNCORRECTABLE at the edge that sends the sector's last word. A counter counts an event only if the sector's latched COUNT_EN is 1. STATUS.FRAME_ERR is set regardless of COUNT_EN.

Where requests meet on one register:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - counter read and increment at the same core edge
     - the read returns the value before that increment
   * - counter clear and increment at the same core edge
     - the counter holds that increment alone; no event is lost
   * - FRAME_ERR cleared and set at the same core edge
     - FRAME_ERR stays 1
   * - CTRL write during a sector
     - the sector keeps the CTRL value latched at its first beat; the next sector to start after the acknowledge uses the new value

A CTRL write updates the register at once for reads, and the acknowledge comes only after the core's copy holds the whole new value. Reads of CTRL, ID and reserved numbers are answered on the ``reg_clk`` side. Reads and writes of STATUS and the counters cross to ``core_clk`` through a synchronized request and acknowledge, and the read value is a snapshot taken at one core edge.

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain. Each must be held low for at least 4 cycles of ``reg_clk`` and at least 8 cycles of ``core_clk``, with both clocks running, so that every handshake between the domains has returned to idle before either side leaves reset.

``core_rst_n`` alone clears the core: every sector in flight is dropped with no further verdict or output word, the buffers are freed, the counters and STATUS return to 0, and the core copy of CTRL returns to its reset value. ``fs_tready``, ``hs_tvalid`` and ``fs_verdict_valid`` are 0 from the assertion until the synchronizer releases the core. After the release, the register side sends its CTRL value to the core again. A register access that waits on the core is completed once the core is out of reset, and a read then returns the value after the reset.

``reg_rst_n`` alone clears the register side: CTRL returns to its reset value, an access in progress is dropped without ``rp_ack``, and ``rp_ack`` stays 0 until the synchronizer releases the register side. After the release the register side sends the CTRL reset value to the core. Sectors in flight are not disturbed and keep their latched CTRL value.

An access may be requested in the first cycle after either reset is released and completes normally.
