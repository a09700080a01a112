Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. Each finding is a failing case worked through the plan step by step. The plan and the Specification carry every fix below, and each case names the testbench run or flow run that covers it. Testbench runs are named by their plusargs, as the sign-off command names them, and test cases by their names in the test vectors.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Bit 15 of a beat taken as its first bit. AXI4-Stream puts the earlier NAND byte on bits 7:0, so a sector encoded in NAND byte order left 24 nonzero remainders and 4,260 wrong output bits, and every clean sector was reported dirty.
     - high
     - The byte-lane order and the bit order within a byte are stated once, with a worked example (Interface, Code and bit order).
     - ``test=cases,seed=1``, cases ``clean`` (clean verdicts, exact output) and ``single`` (byte 0 bit 7, and the worked example with byte 0 bit 4). The reference model encodes in NAND byte order and packs by lanes.
   * - R2
     - All sectors dirty at full input rate. The verdict was reduced from a hold register that stalled the last beat when full, so verdicts came 86 and then 498 edges late against a limit of 5.
     - high
     - The zero flags come from the remainders' next state at the edge of the last update, and the verdict never waits for the queue, the solver or the host.
     - ``test=workload`` (every sector dirty, at least 20 at full rate, figure ``verdict_latency`` as the worst over all sectors, limit 5).
   * - R3
     - Host stalled and eight sectors sent back to back. Sectors waited in the output, a list slot, the locator hold, the solver and a single hold register, so the sixth closing beat stalled with two buffers free and only six SRAMs ever held data.
     - high
     - The hold register became a remainder queue, deep enough that the input stalls only when no buffer is free (see S1 for the depth).
     - ``test=stall`` (``hs_tready`` low, eight frames closed with verdicts, exactly eight started, the ninth only after the first sector has left).
   * - R4
     - ``fs_tlast`` on beat 532 or 534, ``fs_tlast`` missing, or ``core_rst_n`` at beat 300. Framing by count shifted every later frame, and the last frame waited for its verdict for ever.
     - high
     - A frame closes at beat 533 or at ``fs_tlast``, whichever is first. A mismatched frame gets a dirty verdict, the uncorrectable flag and a sticky framing error (see S3 for beat 534).
     - ``test=framing``, cases ``framing_short``, ``framing_long``, ``framing_notlast`` and ``framing_one``, each followed by four good sectors. ``test=core_reset`` resets the core at beat 300.
   * - R5
     - P of 9 to 12. The last search cycle also tested parity positions, so an error at position 330 was counted twice and a correctable sector flagged. At P = 9 a word spans five groups, so a fifth error in one word was counted but not inverted.
     - medium
     - The RTL is correct at every P from 8 to 12. The last cycle masks positions below 336, and every list entry is compared with every group that one word can span (five at P = 9).
     - ``test=cases,seed=1``, cases ``parity`` (errors at 330 and 335) and ``dense`` (data bit indices 35, 36, 45, 54 and 63). These run only at the chosen P.
   * - R6
     - ``core_rst_n`` alone falls while the acknowledge of a counter snapshot is in the ``reg_clk`` synchronizer, so ``rp_ack`` returned 0 or a mix of old and new bits.
     - medium
     - A reset of either domain in the middle of an access completes it with the true value or drops it with a defined response, stated for every cycle of the handshake (Interface, Resets).
     - ``test=core_reset`` (``core_rst_n`` alone in every core cycle of a counter read) and ``test=reg_reset`` (``reg_rst_n`` alone in every cycle of a CTRL write), each with an access in the first cycle after release.
   * - R7
     - Enables crossed bit by bit and acted on arrival, so a write or a ``reg_rst_n`` in mid-sector corrected words 0 to 99 and not 100 to 255 while the count claimed all.
     - medium
     - A core copy of CTRL is loaded whole through the write handshake and latched per sector at its first beat.
     - ``test=enables`` (CORRECT_EN toggled throughout traffic, each sector checked under one setting) and ``test=reg_reset`` (a sector started before the write stays under the old setting).
   * - R8
     - At the estimated area the northwest quarter was 678 um tall, and the bank with two 80 um channels, default margins and a 40 um halo needed 710 um.
     - medium
     - Margins, halos and channel width are stated, and the bank must fit with 20 um to spare, or the aspect or the bank changes and the choice is recorded (Specification, SRAM bank).
     - The floorplan check in CI (``make check-floorplan``) reports the bank's spare height and fails below 20 um, and the macro placement script stops at the same bound. The first floorplan leaves 107.18 um.
   * - R9
     - SRAM inputs need 0.89 ns of hold at the slow corner. A register beside the pins left -0.61 ns on 576 pins, which takes about 600 to 1,150 delay cells not counted in the area.
     - medium
     - Write address, data and mask are shared per channel from registers at the channel mouth, and about 600 delay cells are budgeted.
     - Hold report on every SRAM input at both corners in both modes, with the delay-cell count (``make own-sram-hold``). On the signed-off base of the frozen RTL all 600 pins meet hold, the worst by +0.072 ns at the fast corner, with 119 delay cells (record Sign-off of the routed database, section Signed-off base and revision).
   * - R10
     - A register at the search's multiplier outputs would add 2,688 scan flip-flops (171,000 um2), 31% over the estimate, and the area used 49 um2 flip-flops instead of 63.5 um2 scan flip-flops.
     - low
     - The pipeline register follows the 25-term sums (112 flip-flops at P = 8), and the area is restated with scan flip-flops (700,000 um2 and a 2.40 mm2 L).
     - Area by module against the estimate in the run record Area by module. The measured standard-cell area at the floorplan is 957,424 um2, 37% over the estimate (see Changes after the review).
   * - R11
     - The keep-up limit of 1,098 cycles had been rounded up, and a 133 MT/s part moves one transfer per 7.5 ns, which allows 1,095 cycles.
     - low
     - The limit is 1,095 cycles.
     - ``test=workload`` (figure ``sector_cycles`` against the goal of 1,095).

The review also recomputed points that held. The polynomial is primitive and has 24 distinct minimal polynomials of degree 14. The SRAM read path keeps about 1.2 ns at 7.3 ns with the read register beside the pins. The remainder loop has at most 16 inputs to each bit. A long host stall causes no deadlock.

Second review
-------------

A second reading of the plan, after the fixes above, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A remainder queue of three or four entries overflows when the search limits the rate. With P = 8, the host always ready and every sector dirty, the eight buffers hold the sector being searched, the one in the holding register, the one in the solver and five more that have been received.
     - high
     - The queue has five entries, and between frames the input holds ``fs_tready`` low while all five are reserved (Specification, Remainder queue).
     - ``test=workload`` and ``test=stall``. Both fail if ``fs_tready`` is low between frames while fewer than eight buffers hold sectors, and ``remainder_queue`` asserts that no write finds it full.
   * - S2
     - An asynchronous reset of one domain corrupts a word that the other domain is capturing. The core's enable register resets while the core captures it, or ``core_rst_n`` clears a counter snapshot while ``reg_clk`` captures it. Zero-delay simulation shows only whole words, and timing analysis does not cover these paths.
     - medium
     - Every crossing passes through payload registers that have no reset and are loaded only while their handshake is idle. The minimum reset length lets the receiver finish its capture before the sending domain leaves reset (Interface, Resets).
     - ``test=reset_min,seed=1`` and ``test=reset_min,seed=2`` (each reset at its minimum length, alone and together, from a random start state, in every core cycle of a CTRL write, a counter read and a counter clear). Zero-delay simulation shows only whole words, so the runs check the outcome and not the capture itself.
   * - S3
     - An overlong frame (``fs_tlast`` on beat 534) created an extra verdict and an extra host sector, so every later verdict and sector was matched to the wrong sector.
     - high
     - A short frame that directly follows a frame closed at beat 533 without ``fs_tlast`` is a fragment and is discarded with no verdict and no output (Interface, Flash-side stream).
     - ``test=framing``, case ``framing_long`` (``fs_tlast`` on beat 534, then four good sectors).

Changes after the review
------------------------

Placed timing of the first full netlist missed 7.6 ns by up to 8.3 ns, so several units were pipelined further. The changes below alter the plan's figures. Their own review follows the table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - effect on the plan
   * - Each position sum of the search is registered as three partial sums before the zero detectors, and the roots are registered before counting.
     - 336 flip-flops after the sums at P = 8 instead of the 112 of R10, and one more cycle per dirty sector (1,028 against the 1,095 limit).
   * - The solver reads every multiplier operand from its own register and takes its update decision a step ahead.
     - 188 cycles per sector instead of 163, still under the 200 of the plan and hidden behind the search.
   * - The head of the remainder queue is a register.
     - A sector reaches the solver one cycle later; the verdict stays at 3 edges.
   * - Output events are registered before the counters.
     - ERROR_BITS and UNCORRECTABLE count two edges after the last word is taken (Interface, Register port).

Review of the changes
---------------------

The four changes above were reviewed by a reviewer who had no part in them and was given the requirements, the Specification with the Interface, the table above and the RTL of the units that the changes touched. The cases were worked through cycle by cycle: ordinary traffic, then a core reset in mid-sector, the fragment rule, a full queue with a stalled host, a clean sector right behind a dirty one, the last search cycle's parity mask and CORRECT_EN changed between sectors, then the budgets. No fault was found in the changes themselves. The dirty sector time (1,028 cycles), the verdict (3 edges), the solver (188 cycles), the queue head and the counting edges of ERROR_BITS and UNCORRECTABLE were counted again from the RTL and held. The faults below lie in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - ``core_rst_n`` pulsed while beat 200 of a sector is on the bus, after which the flash side sends beats 200 to 532 with ``fs_tlast``. The block takes these 333 beats as a new short frame, with a dirty verdict, a flagged host sector and counts in SECTORS, DIRTY, FRAME_ERRORS and UNCORRECTABLE, while the Interface said only that every sector in flight is dropped and gave no outcome for the beats that follow.
     - medium
     - The Interface states the outcome (Interface, Resets): the first beat after the release starts a new frame, so the rest of a cut sector is framed as a sector of its own. The design is unchanged, because the block cannot tell the rest of a cut sector from a new short frame, and discarding it would also discard a short first frame.
     - ``test=core_reset``: a reset at beat 200 with the rest of the sector sent after the release (one dirty verdict, a flagged sector of the 333 beats and 0, the counters and STATUS), and a reset between two frames (no extra verdict or output), each followed by a sector decoded normally.
   * - P2
     - A SECTORS read whose core action falls on the edge after the one that launches the verdict returns the old count. The Interface said that SECTORS, DIRTY and FRAME_ERRORS count at the verdict edge, which read with the convention of ERROR_BITS is one edge early, and at the closing edge for a fragment, also one edge early.
     - low
     - The Interface gives the edge after the verdict edge, and the edge after the closing edge for a fragment (Interface, Register port). The design is unchanged.
     - The testbench's counter model puts these events at the corrected edges, and every counter read of every run is checked against the values that the counter can hold within the read's access window. That window spans several core edges, so no run tells one edge from the next, and the corrected edges rest on this review's reading of the RTL.
   * - P3
     - The Specification described the search registers as loaded with lambda_j alpha^(-8527 j). The RTL loads lambda_j and folds the start position into the constants. Nothing changes at the ports.
     - low
     - The Specification follows the RTL (Specification, Search).
     - ``test=cases,seed=1`` and ``test=workload`` check every corrected bit against the reference model.


Review of the clock gating
--------------------------

The clock gates added for power after release 1.0 were reviewed by a reviewer who had no part in them and was given the requirements, the Specification, the Interface and the changed RTL. The cases were worked through cycle by cycle: a counter read in the cycle in which the counter counts, a list entry or result written in the cycle in which the output releases slot 0, the flip mask against the returning word, a core reset in mid-sector, CORRECT_EN changed between sectors, a search part whose coefficients are all zero, a host that holds ``hs_tready`` low with the output and skid registers full, ``rp_rdata`` around the acknowledge, the SRAM read registers and ``rd_data``, the remainder loop, scan shift, the enable paths and their reset values. In each of them the ports see the same values in every cycle as before the change. Every gate's test enable is ``scan_en``, and every enable comes from a flip-flop with a reset or from register-port inputs of its own clock. The budgets were not counted again, because no handshake or cycle count changed; the testbench still measures 1,028 cycles per dirty sector and a verdict after 3 edges. No serious fault was found. The findings below are low.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The Specification still said that each SRAM read register loads at every edge, listed clock gates in two units only and gave release 1.0's sizes. The Interface said that every register-port input is sampled by a flip-flop, while ``rp_req``, ``rp_write`` and ``rp_addr`` now also reach the enable of the gate in front of ``rp_rdata``.
     - low
     - The Specification (Clock gating, SRAM read path, Search, Sizing) and the Interface (Ports) follow the RTL.
     - Slack of the SRAM read registers and the gating checks of every gate at both corners in the sign-off run's ``slack`` check (record Sign-off of the routed database, section Release 1.1).
   * - G2
     - The four-state simulation sends one short frame, which passes the solver and the search as a clean token, so the search's term and sum registers, which have no reset and are now clocked only for a search, are never exercised from an unknown start there.
     - low
     - None in the four-state run. The sign-off command's gate-level simulation runs every testbench run on the final netlist from three random starts and from all ones, including sectors that are searched.
     - ``gatesim`` in the sign-off run.
   * - G3
     - With the host stalled and the list full, a locator waits and the search's term and held registers are clocked in every cycle of the wait, since their enable is a waiting locator rather than the late accept.
     - low
     - None. Function is unchanged, and the accept is known too late in the cycle for a gate enable. The cost appears only while the host stalls, which the workload does not do.
     - ``make enables`` gives the rates on the workload.

Review of revision A1
---------------------

Revision A1 was reviewed by a reviewer who had no part in it and was given the requirements, the Interface and Specification sections on A1 and on the spare cells, A1's RTL and the physical patch (the spare cells, the script that takes them into use and the logic comparison). The reviewer read the RTL and the scripts and ran no simulation or timing. The cases were worked through cycle by cycle: REFRESH_LEVEL written while a transfer is in flight and resent after either reset, a W1C clear of STATUS bit 1 at the edge that sets it, the counting edge with COUNT_EN and CORRECT_EN at 0 and with a stalled host, uncorrectable sectors and fragments, a core or register reset in mid-sector, the scan path through the spare flip-flops that A1 takes into use, and spare inputs left open or still tied. The RTL held in every case. One serious finding lies in the constraints and two medium ones in the physical patch and its base.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1-1
     - The five REFRESH_LEVEL bits of the request payload cross from ``reg_clk`` to ``core_clk``, but the payload's maximum delay in the constraints names only the base's payload registers. In A1 these paths were timed as synchronous paths between a 25 ns and a 7.3 ns clock, whose nearest edges lie 0.1 ns apart, so setup would fail and a hold check would apply that the rest of the payload does not have.
     - serious
     - A1's constraints (``eco/a1_func.sdc``, ``eco/a1_shift.sdc``) add the same bound and hold exception for ``u_reg_port/request_refresh_level*``. The spare flip-flops that A1 takes into use are renamed after their registers, so that the constraints and the crossing entry find them.
     - ``make a1-crossing`` checks that each of the five paths into ``core_clk`` ends on the payload bound with no hold check, and that the same check fails with the timing revision's constraints alone. On the routed A1 of the scratch runs (record Revision A1, section Port buffers and the routing layers) the five paths ended on the payload bound with 6.43 to 6.45 ns of slack and no hold check, and with the timing revision's constraints alone the check failed on each of them, as a synchronous path with a hold check.
   * - A1-2
     - A ``reg_clk`` spare group's one tie-high cell already drives its eight ``RESET_B`` pins, the Liberty fanout limit. A group whose flip-flops all keep their tie-high reset, such as one that holds only payload bits, had no tie-high with room left for its clock gate's enable, and the patch stage would stop.
     - medium
     - A constant comes from a tie cell of the spare's own group if it has room, else from the nearest group's.
     - The patch stage of ``make a1``, run on a trial base (record Revision A1), and ``make own-spares``, which fails on an open spare input.
   * - A1-3
     - Releases 1.0 and 1.1 have no spare cells, so A1 cannot be a metal-only change of either. Spares change the base layers, the clock tree and the power.
     - medium
     - The base and the timing revision are rebuilt with spares and signed off again, and A1's ``[frozen]`` table starts from the rebuilt timing revision.
     - The clean-checkout run of the spare base (record Sign-off of the routed database, section Spare base).
   * - A1-4
     - The patch runs on size-1 spare gates taken from groups 245 um apart and on long new wires, and a metal-only change cannot add hold buffers, so setup, hold and transitions of the patch are not known until its layout is timed.
     - low
     - None in the patch stage. A violation would be mended in metal with spares.
     - ``slack`` and ``electrical`` of A1's sign-off run. On the routed A1 of the scratch runs both fail: setup -3.084 ns at the slow corner and 223 pins over the slew limit, with capacitance and fanout misses (record Revision A1, section Sign-off of the routed patch). On the base with register-port groups the estimates before routing leave about 33 pins over the slew limit, and that patch has no routed sign-off yet (record Revision A1, section Patch on the register-port base). The finding stands and is open.
