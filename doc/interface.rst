Interface
=========

Jinsha-BCH is seen from outside through four groups of ports: the flash-side input stream with its verdict, the host-side output stream, the register port, and the clock, reset and test pins. This chapter states what each port does, cycle by cycle, in enough detail to verify the block from its pins. Sizes and figures that depend on the search width refer to P, the positions searched per cycle (see the Specification, section Sizing). The base and the ECO revision have the same interface. Revision A1 adds a read-refresh flag to two registers and is otherwise the same (section Revision A1).

Ports
-----

All ports except the clocks, the resets and the test pins are synchronous to the clock named in the table. Every output is driven by a flip-flop. Every input of the two streams and of the register port is sampled by a flip-flop, apart from ``hs_tready``, which drives only the flip-flops of the output skid buffer. ``rp_req``, ``rp_write`` and ``rp_addr`` also reach the enable of the clock gate in front of ``rp_rdata``, which is timed like a flip-flop's input.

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
     - core clock, 7.6 ns (7.3 ns in the ECO revision and in revision A1)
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

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. While ``scan_en`` is 1 every clock gate of the block is open, so every flip-flop on a chain shifts at each edge of its clock. Chains 0 to 6 hold the ``core_clk`` flip-flops and chain 7 the ``reg_clk`` flip-flops. The chains are stitched during layout, so the RTL ties ``scan_out`` to 0.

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

Verdict. For each frame that is neither discarded nor dropped by a core reset, ``fs_verdict_valid`` is 1 for exactly one cycle. It is launched by the third rising edge of ``core_clk`` after the edge that accepts the closing beat; the requirement is the fifth edge or earlier. ``fs_verdict_dirty`` is 0 when all 24 remainders of the sector are zero and the frame had no framing error, and 1 otherwise. Verdicts come in the order of the frames and never wait for the solver, the search or the host.

The verdict latency figure of the testbench counts rising edges from the edge that accepts the closing beat to the edge that launches ``fs_verdict_valid``. A monitor that samples both at rising edges sees the closing beat at edge k and ``fs_verdict_valid`` at 1 at edge k + N + 1, where N is the latency.

Host-side stream
----------------

Each sector that is not discarded is sent as 256 words, in the order of the frames, with ``hs_tlast`` on word 255. A word is taken at a rising edge at which ``hs_tvalid`` and ``hs_tready`` are both 1. Once ``hs_tvalid`` is 1 it stays at 1, with the word unchanged, until the word is taken, except in a core reset. From a sector's first word to its last, ``hs_tvalid`` stays at 1 except in a core reset.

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

The register port runs on ``reg_clk``. An access is requested by ``rp_req`` at 1 with ``rp_write``, ``rp_addr`` and ``rp_wdata`` valid, and the host holds them unchanged until it samples ``rp_ack`` at 1. ``rp_ack`` is 1 for exactly one cycle and completes the access, and for a read ``rp_rdata`` carries the data in that cycle, and for a write it is 0. At the edge at which the host samples ``rp_ack`` it may leave ``rp_req`` at 1 and change the other inputs to start the next access. The port does not accept a request at the edge that ends an acknowledge cycle.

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

In revision A1, CTRL and STATUS gain one field each, given in section Revision A1.

The counters are 32 bits wide and stop at 0xFFFF_FFFF. SECTORS, DIRTY and FRAME_ERRORS count at the edge after the one that launches the verdict, which is the edge at which the flash side samples ``fs_verdict_valid`` at 1. For a fragment they count at the edge after the one that accepts its closing beat. ERROR_BITS and UNCORRECTABLE count at the second edge after the one at which the host takes the sector's last word. A counter counts an event only if the sector's latched COUNT_EN is 1. STATUS.FRAME_ERR is set at the edge at which FRAME_ERRORS counts the frame or fragment, regardless of COUNT_EN.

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

Reads of CTRL, ID and the reserved numbers, and writes to ID and the reserved numbers, are answered on the ``reg_clk`` side. Bits of ``rp_wdata`` that no register holds are ignored. A CTRL write updates the register at once for reads and is then sent to the core, and ``rp_ack`` comes only after the core's copy holds the whole new value. Reads and writes of STATUS and the counters cross to ``core_clk``. A read returns a snapshot of the register taken at one core edge, and a write is applied at one core edge.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

CTRL writes and the accesses to STATUS and the counters reach ``core_clk`` through a four-phase handshake of two levels, request and acknowledge, each seen by the other side through a two-flop synchronizer. The register side loads a payload word (write flag, register number and two data bits, and in revision A1 the five REFRESH_LEVEL bits) at the edge that raises the request. Once the core has seen the request at two edges in a row, it acts at one edge: it loads its CTRL copy, applies the write, or loads a snapshot of the register into a read payload word, and it raises the acknowledge. Once the register side has seen the acknowledge at two edges in a row, it launches ``rp_ack`` with the read payload and lowers the request. The core then lowers the acknowledge, and the handshake is idle when the register side has seen it low at two edges.

The two payload words have no reset. Each is loaded only while its handshake is idle, and only by a flip-flop that is 1 for one cycle, so that an asynchronous reset on either side can neither change a word while the other side reads it nor glitch its load enable. Because a level is used only after it has been seen at two edges, a pulse that a reset cuts to less than one cycle is ignored. A payload word that such a pulse might have caught half loaded is therefore never used.

The same handshake carries CTRL to the core when the host has not asked for it. The core holds a flag, cleared by ``core_rst_n``, that is set when its copy is loaded from the register side, and the register side sees it through a third synchronizer, which ``reg_rst_n`` sets to 0. Whenever the handshake is idle and the flag reads 0, the register side sends its current CTRL value, ahead of any waiting host access. This happens after every core reset and at the first edge after every register reset.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - crossing
     - from
     - to
     - scheme
   * - request
     - ``request`` (``reg_clk``)
     - ``request_sync`` (``core_clk``)
     - two-flop synchronizer, then a second sample in ``request_seen``
   * - request payload
     - ``request_write``, ``request_register``, ``request_data`` (``reg_clk``, no reset)
     - CTRL copy, STATUS, counters and the snapshot selection (``core_clk``)
     - held word, read only at the core edge that ``take`` selects, which follows from ``request_sync``
   * - acknowledge
     - ``ack`` (``core_clk``)
     - ``ack_sync`` (``reg_clk``)
     - two-flop synchronizer, then a second sample in ``ack_seen``
   * - read payload
     - ``read_payload`` (``core_clk``, no reset)
     - ``rp_rdata`` (``reg_clk``)
     - held word, captured when ``ack_sync`` and ``ack_seen`` are both 1
   * - copy loaded
     - ``ctrl_loaded`` (``core_clk``)
     - ``ctrl_loaded_sync`` (``reg_clk``)
     - two-flop synchronizer, a status level

The instance names are those inside ``reg_port``. A payload word is loaded at the edge that raises its request or acknowledge and is read at the fourth edge of the reader's clock or later, so its paths are bounded by a maximum delay of one ``core_clk`` period in place of a false path.

Latency
~~~~~~~

Latency is counted in ``reg_clk`` cycles, from the edge that first samples ``rp_req`` at 1 to the edge at which the host samples ``rp_ack`` at 1. A request in the first cycle after ``reg_rst_n`` rises is first sampled while the register side is still held by its reset synchronizer, which releases it two edges later. The figures hold at the functional periods (``core_clk`` 7.6 ns, ``reg_clk`` 25 ns) and at any phase between the clocks. The handshake's function does not depend on the ratio of the two periods, but the block is timed, and these figures hold, at the functional periods only.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - access
     - latency
   * - read of CTRL, ID or a reserved number, write to ID or a reserved number
     - 1
   * - the same, requested in the first cycle after ``reg_rst_n`` is released
     - 3
   * - CTRL write, or read or write of STATUS or a counter, with the handshake idle
     - 7
   * - the same, directly after another such access
     - at most 10
   * - the same, requested in the first cycle after ``reg_rst_n`` is released
     - at most 19
   * - the same, requested in the first cycle after ``core_rst_n`` is released
     - at most 17

The two figures after a reset hold for that reset alone. With both resets, the access completes by the rule below for a transfer that waits for the core.

The core acts at the fourth ``core_clk`` edge after the edge at which its synchronizer first captures the request, or at the fifth where that capture is metastable and resolves to 0. The register side launches ``rp_ack`` at the third ``reg_clk`` edge after the edge at which its synchronizer first captures the acknowledge, or at the fourth where that capture is metastable and resolves to 0. A transfer occupies the handshake for at most 11 ``reg_clk`` cycles from its start to the start of the next, and each transfer ahead of an access adds at most that much. After either reset one CTRL transfer goes ahead of the first access. A transfer that waits for the core to leave reset completes, and any ``rp_ack`` for it is sampled, at most 9 ``core_clk`` cycles plus 5 ``reg_clk`` cycles after ``core_rst_n`` rises.

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain. With ``scan_mode`` at 1 the reset pins drive the flip-flops directly. Each reset must be held low for at least 4 cycles of ``reg_clk`` and at least 8 cycles of ``core_clk``, with both clocks running.

``core_rst_n`` alone clears the core: every sector in flight is dropped with no further verdict or output word, the buffers are freed, the counters and STATUS return to 0, and the core copy of CTRL returns to its reset value. ``fs_tready``, ``hs_tvalid`` and ``fs_verdict_valid`` are 0 from the assertion until the synchronizer releases the core. After the release the register side sends its CTRL value to the core again. When the register side was idle during the reset, the copy holds that value at most 9 ``core_clk`` cycles after ``core_rst_n`` rises, and an access in progress delays it by one transfer. A sector whose first beat is accepted before then uses the reset value 0x0000_0003. A register access that waits on the core is completed once the core is out of reset.

The core keeps no record of a frame that the reset cut, so the first beat accepted after the release starts a new frame. A core reset also ends the fragment rule, so the first frame after the release is never a fragment. If the flash side goes on with the rest of the cut sector, that rest is a frame of its own and is framed by the rules of section Flash-side stream. Ending with ``fs_tlast``, it is a short frame: it gets a dirty verdict, it is sent with the uncorrectable flag, its beats as the first half-words and 0 after them, and it counts in SECTORS, DIRTY, FRAME_ERRORS and UNCORRECTABLE and sets STATUS.FRAME_ERR. A flash side that starts a whole sector after the reset sees no such frame.

``reg_rst_n`` alone clears the register side: CTRL returns to its reset value, an access in progress is dropped without ``rp_ack``, and ``rp_ack`` and ``rp_rdata`` stay 0 until the synchronizer releases the register side. At the first edge after the release the register side starts sending the CTRL reset value to the core. The core's copy holds that value at most 4 ``reg_clk`` cycles plus 6 ``core_clk`` cycles after ``reg_rst_n`` rises. A sector whose first beat is accepted before then may latch the value that the copy held before the reset. Sectors in flight are not disturbed and keep their latched CTRL value. A request that the host still holds at the release is taken as a new access after that transfer.

An access may be requested in the first cycle after either reset is released, and it completes normally.

Minimum length
~~~~~~~~~~~~~~

Two cases set the minimum. A register reset lowers the request at once, but the core can still act on a request it has already sampled at its fourth edge after the assertion, and it lowers its acknowledge at the fifth. The acknowledge synchronizer of the register side restarts at 0 and reads 0 as idle, so the core must be idle before the register side leaves reset. That takes 5 cycles of ``core_clk``. A core reset lowers the acknowledge at once, but the register side may already have sampled it and completes the access up to 2 ``reg_clk`` cycles after the assertion, lowering the request only then. The core's request synchronizer samples again 2 ``core_clk`` cycles after the release, so the core reset must last longer than 2 ``reg_clk`` cycles less 2 ``core_clk`` cycles, or the core would take the old request a second time. Holding each reset for 4 ``reg_clk`` cycles and 8 ``core_clk`` cycles meets both cases with margin at any ratio of the clock periods. At the functional periods the ``reg_clk`` term is the longer, 100 ns.

Reset during an access
~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of a reset asserted in each cycle of an access that crosses to the core. Cycles are counted in ``reg_clk`` from the accepting edge (cycle 0 follows it) and are those of an idle handshake at the functional periods, where the core acts 30 to 46 ns after the request rises, in cycle 2. A write means a CTRL write, a counter clear or a STATUS write. Where both resets are asserted, the ``reg_rst_n`` column applies.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - cycle
     - ``reg_rst_n`` asserted
     - ``core_rst_n`` asserted
   * - 0, payload loaded at its end
     - dropped without ``rp_ack``, not applied
     - the access waits, and the core acts on it after the release: a read returns the value after the reset, a write is applied once
   * - 1 and 2 up to the core's edge that acts, request crossing
     - dropped without ``rp_ack``, and a write is applied once if the core had already seen the request at two edges, otherwise not at all
     - as in cycle 0
   * - 2 after the core has acted, to 5, acknowledge crossing
     - dropped without ``rp_ack``, a write has been applied once
     - if the register side has already seen the acknowledge at two edges, the access completes with the snapshot taken before the reset, otherwise it waits and the core acts again after the release: a read returns the value after the reset, and a write is applied a second time
   * - 6, ``rp_ack`` at 1
     - ``rp_ack`` and ``rp_rdata`` fall at once and the host sees no acknowledge, a write has been applied once
     - complete
   * - 7 to 10, return to idle
     - complete, no effect
     - complete, no effect

A write applied a second time loads the CTRL copy with the same value or clears a register that the reset has already cleared, and it is applied within 9 ``core_clk`` cycles of the release, before any event can reach a counter. A CTRL write that is dropped leaves CTRL at its reset value, which the register side sends to the core after the release, whether or not the core had loaded the written value. A read of CTRL, ID or a reserved number that is cut by ``reg_rst_n`` in its acknowledge cycle also ends without an acknowledge, and ``core_rst_n`` does not affect it. A CTRL transfer that the register side started by itself is started again after a register reset, and waits for the release after a core reset.

Revision A1
-----------

Revision A1 is the ECO revision with a read-refresh flag. The flag tells firmware that a sector needed many corrections, so that the data of its NAND block can be moved before its sectors become uncorrectable, without reading the status of every sector. A1 runs at 7.3 ns. Its ports, the other registers and bits, every other output cycle by cycle, the verdict and the cycle counts are those of the ECO revision, and the rest of this chapter applies to it unchanged. It differs in two registers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 14 46

   * - number
     - name
     - access
     - reset value
     - content in revision A1
   * - 0x00
     - CTRL
     - read, write
     - 0x0000_0003
     - bit 0 CORRECT_EN, bit 1 COUNT_EN, bits 12:8 REFRESH_LEVEL; other bits read 0
   * - 0x01
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 FRAME_ERR, bit 1 REFRESH; other bits read 0

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 8 20 38

   * - register
     - bits
     - field
     - reset
     - base and ECO revision
     - revision A1
   * - CTRL
     - 12:8
     - REFRESH_LEVEL
     - 0
     - read 0, writes ignored
     - read and write, the least error count at which a sector sets REFRESH (0 turns the flag off)
   * - STATUS
     - 1
     - REFRESH
     - 0
     - read 0, writes ignored
     - set by a sector that needed REFRESH_LEVEL or more corrections, cleared by a write of 1

ID reads 0x4243_1808 (P = 8) in every revision. Firmware tells A1 apart by writing a nonzero REFRESH_LEVEL to CTRL and reading CTRL back. A1 returns the level in bits 12:8, while the base and the ECO revision return 0 there.

Read-refresh flag
~~~~~~~~~~~~~~~~~

REFRESH is set by each correctable sector sent to the host whose error count (``hs_tuser[4:0]``) is at least REFRESH_LEVEL, while REFRESH_LEVEL is not 0. It is set at the edge at which ERROR_BITS counts the sector (section Register port), regardless of the sector's COUNT_EN and CORRECT_EN. Uncorrectable sectors, those with a framing error among them, and discarded fragments never set it. No sector reaches a level of 25 to 31, although such a level is held and read back like any other. REFRESH stays 1 until a STATUS write with bit 1 at 1 clears it. Each of FRAME_ERR and REFRESH is cleared only by a 1 in its own bit.

The level that applies is the one that the core's copy of CTRL holds at the edge that sets the flag, not the one latched at the sector's first beat. This is the one exception to the rule of section Host-side stream that a sector uses the CTRL value latched at its first beat, and it avoids storing a level for each sector. The core loads its whole copy of CTRL, REFRESH_LEVEL included, at one edge, and the new level applies to the sectors counted after that edge. A CTRL write is still acknowledged only once the core's copy holds the whole new value, so every sector counted after the host samples ``rp_ack`` is compared with the new level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - REFRESH cleared and set at the same core edge
     - REFRESH stays 1
   * - STATUS read and REFRESH set at the same core edge
     - the read returns the value before the set
   * - core copy of CTRL loaded and a sector counted at the same core edge
     - the sector is compared with the previous level
   * - CTRL write while sectors are in flight
     - CORRECT_EN and COUNT_EN follow section Register port, and each sector is compared with the level that the core's copy holds when the sector is counted

``core_rst_n`` clears REFRESH with the rest of STATUS and returns the core's copy of REFRESH_LEVEL to 0. After the release the register side sends CTRL again, REFRESH_LEVEL included, as in section Resets. ``reg_rst_n`` returns REFRESH_LEVEL to 0 and leaves REFRESH unchanged. The core's copy follows with the CTRL transfer that starts at the first edge after the release, and until that transfer is applied a counted sector is compared with the level that the copy still holds.

In A1 the request payload word of the handshake (section Crossing to the core) also carries the five REFRESH_LEVEL bits (``request_refresh_level``), loaded from the register side's REFRESH_LEVEL at the same edge as the rest of the word in every transfer. The core loads them into its copy together with CORRECT_EN and COUNT_EN and ignores them in other accesses. Like the rest of the payload they have no reset. The handshake, the latencies of section Latency and the outcomes of a reset during an access are those of the base.
