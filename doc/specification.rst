Specification
=============

Jinsha-BCH corrects up to 24 bit errors in each 1 KB sector read from one NAND channel of an SSD controller. It sits between the flash sequencer, which sends each sector as it is read, and the host side of the controller, which takes the corrected data. The controller carries two copies of the block, one per channel.

The block is built in IHP SG13G2 as one flat level, ``jinsha_bch``, with eight 256x32 single-port SRAMs and about 55,000 standard cells at P = 8, against a first estimate of about 32,000 (see Sizing). The base database runs ``core_clk`` at 7.6 ns (131.6 MHz). A timing ECO on the routed base database raises the clock to 7.3 ns (137 MHz), at which a channel with errors in every sector keeps up with a 133 MT/s NAND part. Both revisions are delivered. Revision A1 adds a read-refresh flag to the ECO revision in metal and via layers alone, on spare cells that the base carries (see Spare cells and Revision A1).

What is seen at the ports and registers is specified, cycle by cycle, in Interface.

Code
----

The code is a binary BCH code over GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1 and t = 24. The generator is the product of the minimal polynomials of alpha^1, alpha^3, ..., alpha^47. These are 24 distinct polynomials of degree 14, so 8,192 data bits carry 336 parity bits and a codeword has 8,528 bits, sent as 533 beats of 16 bits.

The first bit sent is the coefficient of x^8527. Data bits hold positions 8527 down to 336 and parity bits positions 335 down to 0. Bytes follow the AXI4-Stream lane order, with the earlier byte of a beat on ``fs_tdata[7:0]`` and bit 7 of each byte as its higher-degree coefficient. Interface, section Code and bit order, gives the position of every bit with a worked example, and the reference model and the testbench follow it.

Pipeline
--------

Sectors pass the stages below in order, so the host receives sectors in the order in which the flash side sent them. The cycle counts are for one sector with ``fs_tvalid`` and ``hs_tready`` held at 1.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - stage
     - module
     - work
     - cycles per sector
   * - input
     - ``stream_in``
     - accepts the beats, closes the frame, writes the 512 data beats into a sector buffer
     - 533
   * - syndrome
     - ``syndrome_unit``
     - divides the stream by the 24 minimal polynomials as it arrives, gives the verdict, queues the remainders and maps them to the odd syndromes
     - runs with the input, verdict 3 cycles after the closing beat
   * - solver
     - ``bm_solver``
     - finds the error locator and its register length L
     - at most 200
   * - search
     - ``chien_search``
     - tests the data positions, P per cycle, and the parity positions, one per cycle
     - 8192/P (1,024 at P = 8)
   * - error list
     - ``error_list``
     - holds the located error groups of two sectors
     -
   * - output
     - ``stream_out``
     - reads the sector back, inverts the located bits, sends 256 words with the sector status
     - 256

Two further units serve the whole pipeline. ``sector_buffers`` holds the data of eight sectors, and ``reg_port`` holds the enables and counters on ``reg_clk``.

A clean sector, and a sector with a framing error, passes the solver and the search as a token in a few cycles. A sector with errors is solved while the previous sector is searched, and its locator waits in a holding register until the search is free.

Throughput
~~~~~~~~~~

A stream of clean sectors runs at the input rate of 533 cycles per sector. In a stream in which every sector has errors the search sets the rate, and each sector takes 8192/P + h cycles. Here h is the handover from the holding register to the search together with the search's result stages, 4 cycles in the RTL, so a sector takes 1,028 cycles at P = 8, which is also what the testbench's workload run measures. A mixed stream lies between the two. A clean sector takes an error-list slot like a dirty one, so a dirty sector that follows a clean sector behind a dirty one can wait about 266 cycles for the first sector's words to leave. The clean sector brings 1,095 cycles of NAND time of its own, so the stream still keeps up.

.. list-table::
   :header-rows: 1

   * - P
     - search cycles per sector
     - data positions in the last search cycle
   * - 8
     - 1,024
     - 8 of 8
   * - 9
     - 911
     - 2 of 9
   * - 10
     - 820
     - 2 of 10
   * - 11
     - 745
     - 8 of 11
   * - 12
     - 683
     - 8 of 12

Keep-up limit
~~~~~~~~~~~~~

The NAND part moves one byte per transfer, and a sector is 1,066 bytes (1,024 of data and 42 of parity). At 133 MT/s one transfer takes 7.5 ns, so the part can deliver a sector every 7,995 ns. That is 1,095 cycles of 7.3 ns, rounded down. A channel with errors in every sector therefore keeps up when 8192/P + h is at most 1,095 cycles. P = 7 would need 1,171 search cycles, so P must be 8 or more. At P = 8 the margin is 67 cycles. The limit applies to the ECO revision. At 7.6 ns the same sector time is 1,052 cycles, which P = 8 also meets. A flash side that sends a sector every 1,095 cycles at 7.3 ns, or every 1,052 at 7.6 ns, with the host ready, never sees ``fs_tready`` fall between frames, whether every sector has errors or only some.

Latency
~~~~~~~

The verdict is launched 3 edges after the edge that accepts the closing beat, against a limit of 5 (see Timing budgets). In an empty pipeline the first word of a sector with errors leaves after the verdict stages, the solver, the search and about 10 cycles of list and read pipeline, about 3 + 188 + 1,028 + 10 = 1,229 cycles after the closing beat at P = 8. This figure is counted from the RTL and has not been measured. Only the order of sectors, not this latency, is part of the interface.

Units
-----

The units below are described as far as the interface and the pipeline fix them. Their internal structure is documented in the RTL. Every module is in its own file under ``rtl/``, and the shared constants, the sector tag and the GF(2^14) constant functions are in ``bch_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - module
     - instantiated in
     - function
   * - ``jinsha_bch``
     -
     - top level, reset synchronizers and unit wiring
   * - ``stream_in``
     - ``jinsha_bch``
     - input register, framing, buffer allocation and queue reservations
   * - ``syndrome_unit``
     - ``jinsha_bch``
     - copy registers, verdict and odd syndromes
   * - ``remainder_unit``
     - ``syndrome_unit``
     - one 14-bit remainder, 24 instances
   * - ``remainder_queue``
     - ``syndrome_unit``
     - five remainder entries
   * - ``bm_solver``
     - ``jinsha_bch``
     - error locator and its holding register
   * - ``gf_multiplier``
     - ``bm_solver``
     - GF(2^14) multiplier of two variables
   * - ``chien_search``
     - ``jinsha_bch``
     - data positions, roots and sector result
   * - ``chien_parity``
     - ``chien_search``
     - parity positions
   * - ``gf_const_mul``
     - ``chien_search``, ``chien_parity``
     - multiplication by constants with shared partial products
   * - ``error_list``
     - ``jinsha_bch``
     - two slots of error groups and the flip mask of each word
   * - ``stream_out``
     - ``jinsha_bch``
     - read-ahead, correction and host stream
   * - ``sector_buffers``
     - ``jinsha_bch``
     - channel-mouth registers, read registers and selection
   * - ``sram_256x32``
     - ``sector_buffers``
     - wrapper of one SRAM macro
   * - ``reg_port``
     - ``jinsha_bch``
     - register port, CTRL copy, STATUS and counters
   * - ``saturating_counter``
     - ``reg_port``
     - 32-bit counter that stops at its maximum
   * - ``sync_2ff``
     - ``reg_port``
     - two-flop synchronizer
   * - ``reset_sync``
     - ``jinsha_bch``
     - reset synchronizer with the scan bypass
   * - ``clock_gate``
     - ``syndrome_unit``, ``remainder_queue``, ``bm_solver``, ``chien_search``, ``chien_parity``, ``error_list``, ``stream_out``, ``sector_buffers``, ``reg_port``
     - wrapper of ``sg13g2_slgcp_1``

Input and framing
~~~~~~~~~~~~~~~~~

``stream_in`` accepts a beat at each edge at which ``fs_tvalid`` and ``fs_tready`` are both 1 and registers it in the input register. A frame closes at its 533rd beat or at an earlier beat with ``fs_tlast``, whichever comes first. A frame that closes early, or closes at beat 533 without ``fs_tlast``, is a framing error, and a short frame that directly follows a frame closed at beat 533 without ``fs_tlast`` is a fragment. The outcome of each case is given in Interface, section Flash-side stream. The fragment rule keeps the sector count aligned with the flash side when a frame has an extra beat.

At the first beat of a frame the unit takes a free sector buffer and latches the core copy of CTRL into the sector tag, which travels with the sector to its last output word. The tag holds the buffer number, the framing error bit, the number of data half-words received, and the latched CORRECT_EN and COUNT_EN.

Beats 0 to 511 are written into the buffer as 16-bit half-words, two to a word, with beat 2w in the lower half of word w. The parity beats 512 to 532 go to the syndrome unit only.

Syndrome unit
~~~~~~~~~~~~~

``syndrome_unit`` holds 24 remainder units, one for each minimal polynomial. Each keeps a 14-bit remainder and replaces it in one cycle by the remainder of (old remainder times x^16 plus the 16 new bits) divided by its polynomial. The new bits enter in order of decreasing degree, ``fs_tdata[7]`` down to ``fs_tdata[0]`` and then ``fs_tdata[15]`` down to ``fs_tdata[8]``. The update is a one-cycle loop that cannot be pipelined, and every next-state bit is an XOR of at most 16 inputs.

Each of the 16 beat bits has about 170 loads across the 24 units. The accepted beat is therefore copied from the input register into four copy registers, each driving a group of six units placed around it. The remainders of a group are clocked through a clock gate whose enable is the copy register's valid bit, so they change only for a beat and no hold multiplexer enters the one-cycle loop.

At the closing beat the next-state remainders are written into the remainder queue at the same edge, and the units restart from zero, so frames can arrive back to back. The 24 zero flags of the same next state are registered at that edge and reduced to the verdict at the next. The verdict does not wait for the queue, the solver or the host. ``fs_verdict_dirty`` is 1 when any remainder is nonzero or the frame had a framing error.

The odd syndromes S1, S3, ..., S47 are computed from the head of the queue, each as S_j = r_j(alpha^j) through a fixed 14x14 GF(2) matrix. The solver forms the even syndromes by squaring.

Remainder queue
~~~~~~~~~~~~~~~

The queue (``remainder_queue``) holds the remainders of sectors that have been received but not yet taken by the solver. It has five entries, each of 336 remainder bits, the sector tag and the clean bit. The entries have no reset and each is clocked through its own clock gate only when it is written or moved. Entry 0 is the head, so the syndrome maps start at flip-flops. When the solver takes the head, the entries move down one place at the next edge, and the head reads as empty in that cycle. The clean bit is taken from the registered zero flags one edge after the remainders are written, and an entry is not shown at the head before it has its clean bit. A frame reserves an entry at its first beat. The reservation ends one edge after the solver takes the entry, or when the frame closes as a fragment. A write into a full queue is therefore impossible, and the RTL asserts this. Ending the reservation one edge after the pop, which is known late in the cycle, keeps the pop off the path to ``fs_tready``, at the cost of ``fs_tready`` staying low at most one cycle longer.

The depth follows from the case in which the search limits the rate, with P = 8, the host always ready and every sector dirty. Each sector then takes 533 cycles to receive and 1,028 to search. The output sends sector n-1 in 256 cycles once its search has ended, so its buffer is freed about 260 cycles into the search of sector n, and the input refills that buffer at once. At that moment the eight buffers hold these sectors:

.. list-table::
   :header-rows: 1

   * - sector
     - place
   * - n
     - search
   * - n+1
     - holding register of the solver
   * - n+2
     - solver
   * - n+3 to n+7
     - remainder queue, n+7 being received

So five entries are needed. With the host stalled the output and the error list hold sectors as well, and fewer entries are in use.

Between frames ``fs_tready`` is 1 only when a buffer is free and fewer than five entries are reserved. Full-length frames take 533 cycles each to arrive, longer than the solver needs, so the queue can fill only while the solver waits behind a full holding register and a busy search. The three sectors there and the five in the queue then take all eight buffers. Only a burst of short frames can make the queue guard hold ``fs_tready`` low while a buffer is free. Inside a frame ``fs_tready`` stays at 1, because the frame already holds its buffer and its entry.

Solver
~~~~~~

``bm_solver`` runs a folded, inversion-free Berlekamp-Massey algorithm over the 48 syndromes, forming the even syndromes by squaring. A binary code needs 24 iterations, and the fold keeps the solver to about a dozen GF(2^14) multipliers (about 400 cells each) within 200 cycles per sector. The RTL uses 12 multipliers and 8 cycles an iteration. Five cycles form the discrepancy and scale lambda by gamma, one decides the update, and two add the correction. Every multiplier reads its own operand registers, which are loaded one cycle ahead, so no selection lies between a register and a multiplier. The window and the syndrome store are loaded straight from the syndrome maps when the solver takes a sector. A sector occupies the solver for 188 cycles: the cycle of the take, an init cycle, a cycle that loads the first operands, 23 iterations of 8 cycles, and a final cycle that loads the holding register. Its working registers are separate from the holding register that passes the locator to the search, so the solver takes the next sector while the holding register waits. A clean sector or one with a framing error goes straight to the holding register as a token. The locator coefficients lambda_0 to lambda_24 may carry any nonzero scale. L is the register length that the algorithm gives for the locator, and an L above 24 makes the sector uncorrectable.

Search
~~~~~~

``chien_search`` tests the data positions from 8527 downward, P per cycle, so errors are found in output order. Search cycle g tests positions 8527 - gP - p for p = 0 to P-1, and a found root sets bit p of the cycle's mask. In the last cycle, positions below 336 are masked off because the parity evaluator owns them.

The search keeps one register per locator coefficient lambda_j. While a locator waits in the holding register and the search is idle, the register follows lambda_j, so it holds lambda_j itself when the locator is taken. Every search cycle multiplies it by alpha^(P j), and in search cycle g it holds lambda_j alpha^(gP j). Position p of the cycle uses the register times the constant alpha^((p - 8527) j), which folds the start at position 8527 into the constants and saves a multiply at the load. The P + 1 constants of one coefficient share a single multiplier block, in which the operand is cut into groups of 4 bits and the XOR of every subset of a group is formed once for all of the constants. The first search cycle follows the edge that takes the locator. Each of the P sums of 25 terms of 14 bits is registered as three partial sums of eight products (336 flip-flops at P = 8) before the P zero detectors, because one tree that gathers from all 24 multiplier blocks is too deep for a cycle, and only the register update is a loop. The zero detectors add the partial sums and lambda_0, and their results are registered once more before the roots are counted and listed. The multiplier outputs are not registered, as that would cost 24 x P x 14 flip-flops (2,688 at P = 8).

The coefficient registers and the partial sums are clocked in three parts of eight coefficients (lambda_1 to lambda_8, lambda_9 to lambda_16 and lambda_17 to lambda_24), each part through its own two clock gates. A part whose eight coefficients are all zero stays zero through the search, so a flag taken with the locator marks it as not live, and its registers are not clocked during the search. Its partial sums are clocked in the first search cycle only, which clears them. The registers of lambda_0, the degree and the tag also follow the holding register only while a locator waits, through a clock gate of their own.

The parity evaluator (``chien_parity``) has its own 24 registers, in the same three parts, and tests the 336 parity positions one per cycle, upward from position 0, while the data positions are searched. Its registers load when the search takes a locator and then step only in the live parts. Only its root count is used, so the direction does not matter. It finishes within the search at every P up to 12, since 336 is below 683.

A sector is uncorrectable when L is above 24, when the roots found in the data and parity positions together differ in number from L, or when its frame had a framing error. The error count of a correctable sector is the number of roots in the data positions, and 0 otherwise. Without the parity evaluator, every sector with an error in its parity field would be reported uncorrectable.

Error list
~~~~~~~~~~

``error_list`` has two slots, one written by the search and one read by the output. An entry is the search cycle (the group) and the P-bit mask of that cycle, so any number of roots in one cycle takes one entry. The locator held has degree 24 at most, so a slot never needs more than 24 entries, and the search writes no more than 24. The entries are held in flip-flops. Each slot is clocked through its own clock gate only at the edges that write it, which for the read slot include the edge at which the output releases it and the write slot moves in.

Words are requested in order, so the list counts the requests itself and compares every entry of the read slot with the groups of the next word one cycle ahead, registering the result. No head pointer has to advance in the cycle of the lookup, and the word index sent by the output is not used. The masks of the matching entries are aligned to the word's first data bit and mapped to byte lanes, and the flip mask is loaded through a clock gate only at the edge that ends the request cycle, ready for the returning word. A word covers 32 data bits, so it spans at most the number of groups in the table.

.. list-table::
   :header-rows: 1

   * - P
     - 8
     - 9
     - 10
     - 11
     - 12
   * - groups spanned by one word, at most
     - 4
     - 5
     - 4
     - 4
     - 4

At P = 8 a group is exactly one byte of a word.

Output
~~~~~~

``stream_out`` starts a sector when its error list slot is complete and reads one word per cycle from the sector buffer. Reads are issued ahead of the host against credit for a return FIFO of eight words, which covers the read latency, so the stream runs at one word per cycle while the host is ready and stops without loss when it is not. It inverts the located bits of a correctable sector whose latched CORRECT_EN is 1, and sends every other sector as stored. Half-words that a short frame did not deliver are sent as 0. The error count and the uncorrectable flag go in ``hs_tuser`` on every word of the sector, and the sector buffer is freed once the last word has been taken.

The words leave through an output register backed by a skid register. The head of the FIFO moves into whichever of the two is empty, so ``hs_tready`` only chooses between them and drives flip-flop enables alone.

Each of the eight FIFO entries is clocked through its own clock gate when it is written. The skid register is clocked only when the FIFO head moves out, and the output register only while a word is offered in it, in the skid register or at the FIFO head. ``hs_tready`` is left out of that gate's enable, so that it still reaches flip-flops alone.

Sector buffers
~~~~~~~~~~~~~~

``sector_buffers`` contains eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros behind the wrapper ``sram_256x32``. Each holds exactly one sector of 256 words, so two 4 KB pages can be in flight. A sector takes a free buffer at its first beat and frees it after its last output word. A buffer is written only while its sector is received and read only while it is sent, so one port is enough. Buffers are taken round robin, starting from the one after the buffer last taken. ``A_DLY`` is tied to 1 and the BIST inputs are tied inactive.

The SRAMs are grouped in two channels of four. All SRAM inputs of a channel are driven from registers at the channel mouth (see SRAM input hold). A half-word write drives the same 16 bits on both halves of ``A_DIN`` and selects the half with ``A_BM``. A read passes four registers, which sets the read latency (``RD_LATENCY``) at 4 cycles.

.. list-table::
   :header-rows: 1

   * - edge after the request
     - register loaded
   * - 1
     - channel-mouth address and enable
   * - 2
     - SRAM access (read data valid about 5.3 ns later at the slow corner)
   * - 3
     - read register beside the SRAM, clocked only for a read of its own macro
   * - 4
     - selection register (``rd_data``) after the 8-to-1 selection, clocked only for a read

Registers
~~~~~~~~~

``reg_port`` serves the request and acknowledge port on ``reg_clk``. Reads of CTRL, ID and the reserved numbers are answered on the ``reg_clk`` side. A CTRL write, and every access to STATUS and the counters, crosses to the core through one four-phase handshake, a request level synchronized into ``core_clk`` and an acknowledge level synchronized back. The core copy of CTRL is loaded whole by that handshake, never bit by bit, and each sector latches the copy at its first beat. After a reset of either side, the register side sends its CTRL value to the core again before it serves the host. A counter read returns a snapshot taken at one core edge. The counters are ``saturating_counter`` instances on one gated clock, which runs only at an edge with an increment or a take. A counter holds at every other edge, and a clear is applied only at a take.

The data of each crossing is held in payload registers that have no reset. The register-side payload (the access type, register number and write data) is loaded only while the handshake is idle, and the core-side payload (the read snapshot) only at the edge at which the core takes the request, through a clock gate. ``rp_rdata`` is also clocked through a gate, only at the edges that begin and end the acknowledge cycle. Each load enable is a single flip-flop, so the asynchronous assertion of a reset cannot cause a partial load. Each side acts on a level from the other only after seeing it at two edges in a row, which filters a pulse cut short by a reset of the sending side. The register map and the outcome of requests that meet on one register are in Interface, section Register port.

Sizing
------

P, the number of positions searched per cycle, is the parameter ``P`` of ``bch_pkg``. It may lie between 8 and 12, and the RTL is correct at every value in the range. A larger P shortens the search and only adds constant multipliers and zero detectors, so the smallest P that keeps the 1,095-cycle limit (see Throughput) gives the fewest cells. That value is 8, and the block is built at P = 8.

The planned size is the measured one. The project's synthesis of the gated RTL gives 55,038 standard cells at P = 8, of which 7,570 are flip-flops and 97 are clock gates (see Clock gating), against the first estimate of about 32,000 cells. Release 1.0's frozen RTL synthesized to 56,316 cells, with 7,566 flip-flops and 58 clock gates. The count falls although 39 gates are added, because several gated banks (the remainders, the error list slots, the return FIFO and the read payload among them) no longer need a hold multiplexer. The synthesis buffers are removed before placement. In release 1.0 the scan swap, the clock tree and the repairs then brought the placed block to about 68,600 instances with fill left out. The table gives release 1.0's synthesized cells by unit, from the run record Area by module, which also explains the difference from the estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ``chien_search`` (with the parity evaluator)
     - 18,623
     - 1,142
   * - ``bm_solver``
     - 14,871
     - 2,054
   * - ``syndrome_unit`` (with the remainder queue)
     - 11,245
     - 2,244
   * - ``error_list``
     - 6,077
     - 995
   * - ``stream_out``
     - 1,977
     - 406
   * - ``reg_port``
     - 1,710
     - 256
   * - ``sector_buffers`` (with the 8 SRAMs)
     - 1,298
     - 386
   * - ``stream_in``
     - 492
     - 79
   * - reset synchronizers and top
     - 23
     - 4
   * - in all, release 1.0
     - 56,316
     - 7,566

The floorplan was first sized from an estimate of 700,000 um2 of standard cells with scan flip-flops (about 5,700 flip-flops at 63.5 um2 and 330,000 um2 of logic) and 8 x 49,488.5 um2 = 395,908 um2 of SRAMs. The outline now follows the measured area (see Floorplan).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift mode
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 7.6 ns, 7.3 ns after the ECO
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``reg_clk``
     - 25 ns, asynchronous to ``core_clk``
     - 40 ns
     - 0.75 ns
     - 0.05 ns

Both clocks enter on the north edge and come from the chip. Each control level that crosses between them goes through a two-flop synchronizer behind the wrapper ``sync_2ff``. The data words cross as payload that the handshake holds still while it is captured (see Registers). Paths between the domains, and paths from a reset pin, are bounded by a maximum delay of one ``core_clk`` period and have no hold check, because the handshake and the reset synchronizers leave at least that time before the value is used.

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and released through a two-stage reset synchronizer (``reset_sync``) in its own domain. What each reset alone does, and the outcome of a reset in every cycle of a register access, is given in Interface, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset, with its derivation from the register port handshake, is given in Interface, section Resets. The payload registers of the crossings have no reset, so the length is what keeps them safe. It lets the side that is not in reset finish every capture of a payload, and return its handshake to idle, before the side in reset can load the payload again.

Clock gating
~~~~~~~~~~~~

Register banks that hold their value for a large share of the cycles are clocked through clock gates, to meet the power goal (see Targets). Every gate is an ``sg13g2_slgcp_1`` cell behind the wrapper ``clock_gate``, with its test enable on ``scan_en``. The 97 gates clock 6,485 of the 7,570 flip-flops, against 58 gates and 3,323 flip-flops in release 1.0. A gate takes the place of a bank's hold multiplexer, so the banks in a one-cycle loop (the remainders) or behind a late arrival (the SRAM read registers) gain no logic at their data inputs.

The enable rates below are the share of cycles with the enable at 1 in the testbench's workload run, 32,618 ``core_clk`` cycles that include the clean-stream tail at its end, as printed by ``make enables``. ``rp_rdata`` is counted in ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - bank
     - gates
     - clocked at an edge
     - enable rate
   * - remainders, one group of six units per copy register
     - 4
     - with a beat in the copy register
     - 58.8%
   * - remainder queue entries
     - 5
     - that writes or moves the entry
     - 0.12 to 0.17%
   * - solver coefficients of lambda
     - 25
     - of the solver steps that load them
     - 1.77% (lambda_0, lambda_1), 3.46%
   * - solver correction coefficients
     - 23
     - of the solver steps that load them
     - 1.77%
   * - solver window, even syndromes, squares and syndrome store
     - 4
     - of the solver steps that load them
     - 0.96 to 1.77%
   * - solver holding register
     - 1
     - that loads a locator
     - 0.11%
   * - search registers of lambda_0, degree and tag
     - 1
     - while a locator waits and the search is idle
     - 0.11%
   * - search term registers, per part
     - 3
     - while a locator waits, or in the search of a live part
     - 75.5, 44.1, 19.0%
   * - search partial sums, per part
     - 3
     - in the search of a live part, and in the first search cycle
     - 75.3, 44.0, 18.9%
   * - parity evaluator terms, per part
     - 3
     - that takes a locator, or in the evaluation of a live part
     - 24.8, 14.5, 6.3%
   * - error list read slot (slot 0)
     - 1
     - that writes the slot or moves the write slot into it
     - 0.78%
   * - error list write slot (slot 1)
     - 1
     - that writes an entry or the result
     - 0.23%
   * - flip mask
     - 1
     - that ends a request cycle
     - 28.3%
   * - return FIFO entries
     - 8
     - that writes the entry
     - 3.5% each
   * - skid register
     - 1
     - that moves the FIFO head out
     - 28.3%
   * - host output registers
     - 1
     - while a word is offered (``hs_tready`` not in the enable)
     - 28.4%
   * - SRAM read registers
     - 8
     - that ends the cycle in which the macro output is valid
     - 3.1 to 3.9%
   * - selection register ``rd_data``
     - 1
     - after a read register is loaded
     - 28.3%
   * - counters
     - 1
     - with an increment or a take
     - 2.58%
   * - read payload
     - 1
     - of a take
     - 2.41%
   * - ``rp_rdata`` (``reg_clk``)
     - 1
     - that begins or ends the acknowledge cycle
     - 15.8%

The banks below stay on the ungated clock. The change rate is the share of workload cycles in which the bank takes a new value, from the same run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - bank
     - flip-flops
     - change rate
     - reason
   * - ``stream_in`` input register
     - 45
     - 84.0%
     - changes in most cycles
   * - search group pipeline
     - 38
     - 75.5%
     - changes in every search cycle
   * - SRAM channel mouths
     - 41 each
     - 40.9%, 35.4%
     - fewer than 32 flip-flops under each enable, and their clock arrival sets the hold at the SRAM inputs (see SRAM input hold)
   * - error list lookup (``selected`` and the word counters)
     - 40
     - 28.3%
     - two groups of 24 and 16 flip-flops

The other free-running flip-flops are control state, synchronizers and banks of fewer than 32 flip-flops, for which a gate saves little.

Modes
~~~~~

The block has two modes, functional (``func``) and scan shift (``shift``), with one set of constraints each. In functional operation ``scan_en`` and ``scan_mode`` are 0. All flip-flops are on scan chains. Every clock gate is open while ``scan_en`` is 1, so the gated banks shift at every edge like the others. Chains 0 to 6 hold the ``core_clk`` flip-flops and chain 7 the ``reg_clk`` flip-flops, and no chain ends on the first stage of a synchronizer. With ``scan_mode`` at 1 the reset pins drive the flip-flops directly, bypassing the reset synchronizers. The chains are stitched during layout.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a rectangle of about 1.6:1 (east-west to north-south) whose southwest quarter is left out for the flash sequencer. The notch has no rows, cells, wires or straps. The core area A follows from the standard-cell area at floorplan (scan flip-flops included, repair buffers not) and the eight macros at a utilization of 46%, which is low because the XOR logic is bound by wiring. With W the width and H the height of the bounding box:

   A = (cell area + 8 x 49,488.5 um2) / 0.46, 0.75 W H = A, W = 1.6 H

With the estimated 700,000 um2 of cells, A = 1,095,908 / 0.46 = 2.38 mm2, taken as 2.40 mm2. Then H = sqrt(A / 1.2) = 1.41 mm and W = 2.26 mm, and each quarter is 1.13 mm wide and 0.71 mm tall.

The outline script computes A in the same way from the synthesized netlist, with the synthesis buffers left out, one tie cell counted for each tied pin and every flip-flop counted as its scan twin. It snaps H to two row heights and W to two site widths. With the first synthesis (918,691 um2 of cells) the core was 2.86 mm2, the box 2.48 mm by 1.55 mm, and each quarter 1.24 mm wide and 0.77 mm tall. Each later synthesis moves these figures, and the run records keep them. The core is kept 10.08 um from the die edge on the east and west and 11.34 um on the north and south. The outline follows the synthesis until RTL freeze and is fixed from then on.

SRAM bank
~~~~~~~~~

The eight SRAMs (416.64 um by 118.78 um, pins along one long edge on Metal2) are placed in the northwest quarter as 2 columns by 4 rows. The rows are paired so that each pair faces a shared pin channel of 80 um, and the channel mouths open to the east. In each pair the upper row keeps its pins on the south edge (orientation R0) and the lower row is mirrored (MX). Each SRAM's read register and the write drivers sit in its channel.

The bank height is built up from the north edge of the core as follows.

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - margin to the north core edge
     - 10
   * - row 1, channel, row 2
     - 118.78 + 80 + 118.78
   * - gap between rows 2 and 3 (back edges, shared halo)
     - 10
   * - row 3, channel, row 4
     - 118.78 + 80 + 118.78
   * - margin above the notch
     - 10
   * - bank
     - 665.12

Each macro has a halo of 10 um on the edges that do not face a channel. Each row is snapped down to the row grid. The bank must fit the quarter with at least 20 um to spare, and the macro placement script stops with an error otherwise. At the estimated height of 707 um the spare is 42 um, and with the first synthesis it is 107.18 um. If a later area leaves less than 20 um, the aspect ratio is moved within about 1.6:1 or the bank is rearranged, and the choice is recorded with the run that forced it. The two columns are separated by 10 um and kept 10 um from the west core edge, so the bank is 853 um wide. That leaves about 270 um of the quarter east of it for the channel-mouth registers at the estimated size, and 387 um with the first synthesis.

Regions
~~~~~~~

Data flows from the inner corner of the L eastward to the host pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - northwest quarter, above the notch
     - the SRAM bank, with each channel's read registers and write drivers
   * - around the inner corner
     - ``stream_in`` and ``syndrome_unit``, fed from the flash pins on both inner edges, with the write bus running west into the bank
   * - north centre
     - ``reg_port``, the synchronizers and the clock entry, under the north pins
   * - east half, centre
     - ``bm_solver``, then ``chien_search`` and ``error_list``
   * - east edge
     - ``stream_out`` and the host pins, fed by the read bus from the channel mouths through one register stage

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - side
     - ports
     - count
   * - notch, north inner edge, near the corner
     - ``fs_tdata[15:0]``, ``fs_tvalid``, ``fs_tlast``, ``fs_tready``
     - 19
   * - notch, east inner edge, near the corner
     - ``fs_verdict_valid``, ``fs_verdict_dirty``
     - 2
   * - east edge
     - ``hs_tdata[31:0]``, ``hs_tvalid``, ``hs_tlast``, ``hs_tuser[5:0]``, ``hs_tready``
     - 41
   * - north edge
     - ``rp_req``, ``rp_write``, ``rp_addr[5:0]``, ``rp_wdata[31:0]``, ``rp_ack``, ``rp_rdata[31:0]``
     - 73
   * - north edge
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - 4
   * - north edge
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18

Pins on the north edge and on the notch's north inner edge are on Metal2, and pins on the east edge and on the notch's east inner edge on Metal3, each 10 routing tracks from the next. The flash stream pins start 20 um west of the inner corner and the verdict pins 20 um south of it. The host pins are centred on the east edge and the register port, clock, reset and scan control pins on the north edge. The pins of scan chains 0 to 6 are spread along the north edge, each pair above the column of the die that its chain covers.

Power grid and layers
---------------------

Signals are allowed on Metal1 to Metal5, and the router uses Metal2 to Metal5, which leaves Metal1 to the cells and rails. The grid has Metal1 rails along the rows, Metal5 straps running east-west and TopMetal1 straps running north-south. The TopMetal1 straps are the block's supply pins (``VDD`` and ``VSS``). TopMetal2 is left to the chip, whose east-west straps cross the block's TopMetal1 pins and feed the block there.

The TopMetal1 straps are 2.2 um wide, with a pair every 75.6 um (20 rows). The Metal5 straps of the core are 1.2 um wide, also a pair every 75.6 um, and each lies midway between two rails, because a wider strap or one over a rail leaves no room for the rail's via stack up to TopMetal1. They take about 5% of the Metal5 tracks, which leaves the rest for signals. Over the SRAMs, Metal5 straps 2.0 um wide every 10 um cross the macros' Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``), which run north-south across each macro, and connect to them by vias. ``VDD!`` and ``VDDARRAY!`` both join ``VDD``. The static drop must stay within 3% of the supply on each rail. It is measured with the supply applied at the block's TopMetal1 pins, where the chip's TopMetal2 straps will cross them.

Spare cells
-----------

The base carries spare cells so that a functional change found after its base masks are made can be wired in metal and via layers alone. They are sized at about 2% of the synthesized cells, with at least 64 spare flip-flops on ``core_clk`` and 16 on ``reg_clk``. The spares are grouped in two mixes. A grid group on ``core_clk`` holds one gate of each kind, four strong buffers and two flip-flops. Beside the register port, two groups hold eight flip-flops each on ``reg_clk`` and two more eight each on ``core_clk``, with three times the gates and twelve strong buffers each: the register port holds the core side of every register too (the copies of CTRL, the flags and the counters), so a change to the register map needs flip-flops of both clocks there, and it lands there whole.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - cell
     - grid group (``core_clk``)
     - register-port group (``reg_clk`` or ``core_clk``)
     - use in a patch
   * - ``sg13g2_inv_1``
     - 1
     - 6
     - inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 6 each
     - decoding
   * - ``sg13g2_nand3_1``
     - 1
     - 3
     - decoding of three terms
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 3 each
     - compares
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 3 each
     - selects, and set and clear terms
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - selects
   * - ``sg13g2_buf_8``
     - 4
     - 12
     - a long or heavily loaded net, and a buffer between a small gate of the base and the loads that a patch adds to it
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 8
     - new state, scan flip-flop with reset
   * - ``sg13g2_slgcp_1``
     - 1
     - 1
     - clock gate of the group's flip-flops
   * - ``sg13g2_tielo``
     - 4
     - 14
     - constant 0 for at most 8 inputs each, all the inputs of one gate on one
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - constant 1 for the flip-flops' ``RESET_B``
   * - cells per group
     - 21
     - 72
     -

The mix follows from what a patch is built from. Inverters, NAND and NOR gates decode, XOR and XNOR gates compare, and the AOI and OAI gates and the multiplexer select. The strong buffers drive a net that a patch has to carry far or to many loads, and take a patch's loads off a small gate of the base. New state needs flip-flops with a reset, and scan flip-flops keep the block fully scanned. The tie cells hold the spare inputs at constants, and a patch can also take 0 and 1 from them. A grid group away from the register port mostly carries signals across the block, so it holds four strong buffers and one gate of each kind: with two, revision A1's patch used every strong buffer of the groups around ``stream_out`` and left some ten nets of size-1 drivers over the slew limit for want of one within reach (record Revision A1). The register-port groups are sized from revision A1's patch (record Revision A1): it took 73 gates, most of them from groups 250 um and more away while each group held one or two gates of a kind, and with six strong buffers a group its buffers for the port's input pins, for the port's small gates that it loads and for its long nets used up every strong buffer within 150 um of the port and left a size-1 decoder of the port over the slew limit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - base
   * - groups on ``core_clk``
     - 47 on the grid, 2 beside the register port
   * - groups on ``reg_clk``
     - 2, beside the register port
   * - spare cells
     - 1,275, 2.3% of the 55,030 synthesized cells (929 gates, buffers and flip-flops, 1.7%, with 295 tie cells and 51 clock gates)
   * - spare flip-flops
     - 110 on ``core_clk`` (16 of them beside the register port), 16 on ``reg_clk``
   * - cell area
     - 23,096 um2

Every input of the spare logic cells is tied low and every output is left open. All the inputs of one gate hang on one tie net: where a gate's inputs lay on two, a patch that routed both tie nets again left spacing violations between them at the gate's own pins (record Revision A1). The flip-flops have ``D`` tied low and ``RESET_B`` tied high, and are clocked through their group's clock gate, whose test enable is ``scan_en`` and whose ``GATE`` is driven by the group's first flip-flop. That flip-flop loads its tied 0 at the first clock edge and closes the gate for good, so in functional operation the spares draw leakage only, and they are clocked again only in scan test. A tie on ``GATE`` would hold the gate off as well, but static timing would then see no clock on the spare flip-flops in functional mode and leave the scan path out of them and the chain outputs behind them unconstrained. The flip-flops are stitched into the scan chains of their clock with the others (chains 0 to 6 for ``core_clk``, chain 7 for ``reg_clk``), so a flip-flop that an ECO takes into use is already scanned.

To take a spare flip-flop into use, an ECO ties its group's ``GATE`` to 1 in place of the first flip-flop's output and connects ``D`` and ``RESET_B``. The other flip-flops of the group are then clocked too and keep loading 0. The ``Q`` net keeps its connection to the chain and gains the new loads, so the scan order does not change.

The ``core_clk`` groups lie on a square grid over the standard-cell rows. The grid starts half a pitch from the southwest corner of the core, and a grid point takes a group if a row covers it with 25 um to either side and no SRAM lies within 20 um. The pitch is the largest, in steps of 5 um down from 400 um, at which the grid holds at least 45 groups. On the block's outline this is 245 um, with 47 groups. The two ``reg_clk`` groups are placed 30 um to the west and to the east of the mean position of the register port's flip-flops, and the two register-port ``core_clk`` groups 30 um south of them. The cells of a group are set side by side along the rows at their point.

The spares are added after global placement, before the scan chains are stitched, and are legalized with the other cells by detailed placement. From then on they are held in place (``FIRM``), so later legalization moves other cells around them. Every spare is marked ``dont_touch``, except the flip-flops and their clock gates, because the clock tree builder must reach them and stops on a ``dont_touch`` sink. Marking them once the tree was built, ahead of the repairs after it, stopped the repair (RSZ-3009, a buffer with no loads to take on a net whose loads include a spare flip-flop's scan input), so they stay unmarked, and a repair may resize one (record Spare cells). The tie nets are left without ``dont_touch``, because the router leaves such nets unrouted. They carry no timing, so no repair changes them. Because the spares are not in the synthesized netlist, the outline, the utilization at floorplan and the counts of sections Sizing and Clock gating leave them out.

A spare gate's output is open in the base, so nothing keeps the router from running Metal2 over it, and a metal-only change that holds every other wire could then not reach the pin. Before global routing each spare gate therefore gets a routing obstruction on Metal2 over the largest part of its output pin that lies 0.36 um clear of its input pins, the Metal2 spacing beside a via pad on an input (``flow/keepouts.tcl``). They are released after detailed routing, so the routed database holds none of them, and a change can drop a via onto the pin. Metal3 is left free: with obstructions on Metal3 over the outputs as well, a tie net jogged around one on Metal3 came out of sign-off's extraction in two parts. The post-route ECO rounds of the base and the timing revision (``flow/eco.tcl``) set the same keep-outs while they route their changes and release them after.

``make own-spares`` lists the spares of a database by type, with those in use, and fails on a spare input left open or a spare flip-flop outside the scan chains.

Timing budgets
--------------

Verdict latency
~~~~~~~~~~~~~~~

The verdict path is counted in rising edges of ``core_clk`` from the edge that accepts the closing beat (edge 0, which loads the input register).

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - input register
   * - 1
     - copy registers of the beat
   * - 2
     - remainders (written into the queue) and the 24 zero flags of their next state
   * - 3
     - ``fs_verdict_valid`` and ``fs_verdict_dirty``

The limit is 5 edges. The RTL uses 3, and the testbench measures 3 in all of its runs. That leaves room for a second level of copy registers and one edge of margin. The reduction over all 336 remainder bits is split between edges 2 and 3. Its first half, the 24 zero flags, follows the remainder update in the same cycle, so the path from the copy registers through the remainder logic to the zero flags is the longest of the syndrome unit.

SRAM read path
~~~~~~~~~~~~~~

The kit's slow view gives the SRAM read data 5.1 ns to 5.4 ns after the clock, depending on slew and load. With the read register beside the pins, at 7.3 ns the path keeps 7.3 - 0.25 (uncertainty) - 5.3 (read) - 0.27 (5% OCV on the read) - about 0.25 (register setup and wire) = about 1.2 ns. At 7.6 ns it keeps about 1.5 ns. Any logic between the SRAM and its read register would eat this margin, so the 8-to-1 selection follows the read registers, and no enable multiplexer lies in front of a read register. Each read register is instead clocked through its own clock gate, enabled from a flip-flop, only at the edge that ends the cycle in which its macro's output is valid. The register then holds that word, and the selection passes it to ``rd_data`` at the next edge. ``rd_data`` is clocked through a gate only at that edge and keeps its last word between reads, which the output unit never takes.

SRAM input hold
~~~~~~~~~~~~~~~

The kit's slow view asks for about 0.9 ns of hold at the SRAM address, data and mask inputs. A register beside the pins would leave about -0.61 ns of hold slack on each of the 576 such pins (8 SRAMs of 8 address, 32 data and 32 mask pins). The write address, data and mask of each channel are therefore shared nets, driven from registers at the channel mouth, and the channel wire with one delay cell a net supplies the hold. Because the half-word is copied to both halves of ``A_DIN`` and the mask comes from one register, a channel drives its 256 data and mask pins from 17 registers, and the address of each SRAM passes one multiplexer between the write and read address. About 600 delay cells are budgeted in the area, which is an upper figure for this structure. The hold at every SRAM input and the number of delay cells are reported at both corners after the clock tree. The hold figures rest on the kit's SRAM timing views and are estimates.

Port budgets
~~~~~~~~~~~~

The share of the period given to the outside of the block is fixed, so the outside delay moves with the clock in the ECO revision.

.. list-table::
   :header-rows: 1

   * - ports
     - share of the period
     - at 7.6 ns
     - at 7.3 ns
   * - ``fs_*``, flash stream and verdict
     - 40%
     - 3.04 ns
     - 2.92 ns
   * - ``hs_*``, host stream and status
     - 50%
     - 3.80 ns
     - 3.65 ns
   * - ``rp_*``, register port
     - 45% of 25 ns
     - 11.25 ns
     - 11.25 ns

Targets
-------

The targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner, in both modes and for both revisions, with nothing relaxed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - figure
     - where it is measured
   * - ``core_clk`` 7.6 ns, then 7.3 ns by ECO
     - setup and hold slack in both modes, slow and fast corners
     - ``signoff run``
   * - ``reg_clk`` 25 ns
     - setup and hold slack
     - ``signoff run``
   * - port budgets of 40%, 50% and 45%
     - constraints and clock checks
     - ``signoff run``
   * - verdict within 5 cycles
     - ``verdict_latency``, the worst over the workload run
     - testbench, goal of ``signoff run``
   * - sector with errors within 1,095 cycles
     - ``sector_cycles``, the mean cycles per sector at steady state in the workload run, every sector with errors, host always ready
     - testbench, goal of ``signoff run``
   * - static IR drop within 3% per rail
     - drop on each supply net
     - ``signoff run``
   * - signals on Metal1 to Metal5
     - top routing layer
     - ``signoff run``
   * - utilization 46% over the L, pin sides, macro orientation, keep-outs, scan chains, routing layers
     - floorplan check
     - ``make check-floorplan``, in CI
   * - bank spare height of 20 um or more
     - spare height
     - ``make check-floorplan``, in CI, and the macro placement script
   * - power on the workload within 54.0 mW
     - power at the typical corner on the workload run, at each revision's own period
     - ``signoff run``
   * - clock skew and insertion delay
     - report
     - ``make own-clocks``
   * - ECO touches at most 5% of instances and is equivalent to the frozen netlist
     - touched instances, equivalence
     - ECO sign-off configuration and the ECO script's record

Revision A1
-----------

Revision A1 is the ECO revision with the read-refresh flag of Interface, section Revision A1, wired in metal and via layers from the spare cells of the base. Its cells are those of the ECO revision, in the same places. The frozen RTL stays unchanged, so make still rebuilds the base and the ECO revision from it. A1's change to ``reg_port`` is the patch ``eco/a1_rtl.patch``, which make applies to a copy of the RTL. The RTL changes after the freeze only for this flag.

The patch adds these registers.

.. list-table::
   :header-rows: 1
   :widths: 24 10 6 8 52

   * - register
     - clock
     - bits
     - reset
     - loaded
   * - ``refresh_level``
     - ``reg_clk``
     - 5
     - 0
     - from ``rp_wdata[12:8]`` by a host write to CTRL, with the register side's CTRL
   * - ``request_refresh_level``
     - ``reg_clk``
     - 5
     - none
     - from ``refresh_level``, with the rest of the request payload
   * - ``refresh_level_copy``
     - ``core_clk``
     - 5
     - 0
     - from the request payload, with the core's copy of CTRL
   * - ``refresh_count``
     - ``core_clk``
     - 5
     - 0
     - at every edge, with the error count of a correctable sector sent to the host, and with 0 otherwise
   * - ``refresh``
     - ``core_clk``
     - 1
     - 0
     - STATUS.REFRESH, set when ``refresh_count`` reaches a nonzero ``refresh_level_copy``, cleared by a STATUS write with bit 1 at 1

``refresh_count`` is loaded at the same edge and from the same sent-sector event as the ERROR_BITS increment, but without COUNT_EN. The flag is therefore set at the edge at which ERROR_BITS counts the sector, whatever COUNT_EN. The comparison reads ``refresh_level_copy`` as it stands at that edge, so the sector tag carries no level. A set has priority over the clear at the same edge. CTRL reads on the register side return ``refresh_level`` in bits 12:8, and the STATUS snapshot takes ``refresh`` into bit 1.

``request_refresh_level`` is loaded in every transfer, while the handshake is idle, and the core reads it only at the edge that takes a CTRL transfer. It crosses under the same bound as the rest of the payload. It must have no reset, for the reason given in Interface, section Crossing to the core, so the spare flip-flops that hold it keep ``RESET_B`` tied high. The other new flip-flops take the reset of their own domain.

The change needs 21 flip-flops, 10 on ``reg_clk`` and 11 on ``core_clk``. The ``reg_clk`` flip-flops are more than one register-port group holds, so both of those groups are taken into use, and the ``core_clk`` ones come from the register-port ``core_clk`` groups and the grid groups near ``stream_out``, whose error count the patch reads.

``rp_wdata[12:8]`` are read by no register in the base, so they have no input buffer there. In A1 each of them gets a spare ``sg13g2_buf_8`` as its buffer, the free one nearest its pin, like every other input that switches. The buffer's gate is also three times that of a size-1 gate, which keeps the wire from the pin, which nothing in the block drives, within the antenna rule.

On the first spare base the patch's nets were routed on Metal2 and Metal3 alone, so that each new net joins its driver on the layer of its longest wire and no long wire hangs on a gate alone while the metal above it is etched, which is what broke the antenna rule on the unbuffered input ports when the patch could use Metal4. With the port buffers and the larger patch of the register-port base, Metal2 and Metal3 alone left the crowded register port without room for the nets that the patch routes again, so the patch was routed on Metal2 to Metal4; there long nets into small gates stayed over the antenna rule, since near the SRAM bank Metal4 is taken by the SRAMs' supply pins and a jumper to the layer above had no room, and fifteen attempts did not route. The patch is therefore routed on Metal2 to Metal5, and a spare on a net over the antenna rule is passed over (record Revision A1). An existing net that the patch loads is routed again whole on those layers too. Cont and the layers from TopVia1 up stay unchanged.

A1 has its own sign-off configuration, ``jinsha_bch-a1``, with the locked limits and a period goal of 7.3 ns, and is held to every target of the ECO revision. Its frozen table compares A1 with the final database of the ECO revision and requires the base layers, the pins, their order, the outline and the two top metals with their vias to be unchanged. A1 is not equivalent to the frozen netlist, so its equivalence is proved against the synthesized netlist of its own RTL.
