Revision A1
===========

Revision A1 adds the read-refresh flag (Interface, section Revision A1) to the timing revision as a metal-only change. ``make a1`` builds it from committed files in four stages, each redone when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - what it does
   * - synthesis
     - The frozen RTL with ``eco/a1_rtl.patch`` applied to a copy goes through the project's own synthesis as variant ``a1``. Its netlist is the one that A1 is signed off against.
   * - patch
     - ``scripts/eco_patch.py`` cuts the timing revision's final netlist and A1's netlist at the flip-flops, SRAM outputs, clock gate outputs and ports, matches the flip-flops by name, and finds the endpoints that differ by simulation, with every input combination where a cone has 22 inputs or fewer and random patterns elsewhere. From each such endpoint it walks A1's cone back to the first nets that have an equal net in the database, maps the logic between them onto the spare cell types with Yosys and ABC on a reduced Liberty, gives each input port that the database leaves unread a spare buffer, and checks the database with the patch against A1's netlist on fresh patterns.
   * - spares and routing
     - ``flow/a1_apply.tcl`` places each patch cell at the mean of its drivers and loads, takes the nearest free spare of its type (the flip-flops of the right clock first), moves or trades spares where that shortens the patch's wires, rewires it, puts free spare buffers beside base drivers that the patch stretches or overloads, on nets over the fanout limit and as repeaters on long nets, renames the spare flip-flops after their registers, ties the enable of each group gate whose flip-flops are taken to 1, and strips the wires of every net whose pins changed. ``flow/eco_route.tcl`` writes the database as DEF, turns every other net into special wiring with its own shapes, routes the changed nets on Metal2 to Metal5 and copies their wires back. ``flow/a1_patch.sh`` passes over the spares whose pins the router could not reach, the patch spares on a tie net that it could not route again, those on a net over the antenna rule, and a loaded database net whose own pins it could not reach (for a proven equal net), and takes the patch again, up to twenty times.
   * - final
     - The flow's final report and GDS stream of the patched database, as variant ``a1``.

The checks of the stage (``make a1``) verify the routed netlist against A1's with the patch tool, compare every net's wires with the timing revision's (``scripts/route_compare.tcl``, which fails on any wire changed outside the patch), time the REFRESH_LEVEL payload paths (``make a1-crossing``) and run A1's testbench on the timing revision's netlist (``make a1-bench-revision``).

Testbench
---------

A1's testbench is the locked one with ``eco/a1_tb.patch`` applied to a copy. It keeps every check of the locked testbench except the expected values that A1's Interface changes, models REFRESH like FRAME_ERR in every run, and adds the directed tests of the flag to the existing runs, so it still has twelve runs. ``make a1-bench`` passes all twelve on A1's RTL. ``make a1-mutants`` catches all ten mutants of the new logic in ``eco/a1_mutants``. On A1's configuration ``signoff run --only lock,design,bench,coverage,mutants`` passed, with 28 of 30 mutants caught by the testbench alone and the survivor of release 1.1. Its draw placed no mutant in the new lines, which the ten own mutants cover.

``make a1-bench-base`` runs A1's testbench on the unchanged RTL, and ``make a1-bench-revision`` on the timing revision's final netlist (run so far on release 1.1's, on which 7 of the 12 runs failed). Both pass only when the testbench fails, and only in the refresh checks and the CTRL reads of bits 12:8. ``make a1-locked`` runs the locked testbench on A1's RTL, which fails in four runs, and only in reads that A1 changes:

.. list-table::
   :header-rows: 1

   * - run
     - reads that differ from the locked expectation
   * - ``test=registers``
     - CTRL after writing 0xFFFF_FFFC reads 0x0000_1F00 (expected 0) and after 0xFFFF_FFFF reads 0x0000_1F03 (expected 3)
   * - ``test=core_reset``
     - CTRL reads 0x0000_1F03 and 0x0000_0B03 (expected 3), STATUS reads 0x0000_0002 (expected 0)
   * - ``test=reset_min +seed=2``
     - CTRL reads 0x0000_1D02, 0x0000_1E03 and 0x0000_1202
   * - ``test=random +seed=1``
     - STATUS reads 0x0000_0002 and 0x0000_0003, CTRL reads 0x0000_0102

Patch on a trial base
---------------------

The stage was developed on the routed base of a trial build with the spares, before its post-route ECO, standing in for the timing revision. On that database the patch tool compared 16,620 endpoints in 20 s, found 6 that differ (``read_payload[1]`` and ``rp_rdata[12:8]`` of the register port) and 21 new flip-flops, and kept the patch to 94 cells at a logic depth of 6, with 36 database nets reused:

.. list-table::
   :header-rows: 1

   * - cell
     - in the patch
   * - ``sg13g2_sdfrbpq_1``
     - 21 (11 on ``core_clk``, 10 on ``reg_clk``)
   * - ``sg13g2_nand2_1``
     - 17
   * - ``sg13g2_inv_1``
     - 15
   * - ``sg13g2_nor2_1``
     - 10
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 9 each
   * - ``sg13g2_nand3_1``
     - 4

The spares came from nine ``core_clk`` groups and both ``reg_clk`` groups, and about 190 nets changed, with some 44 mm of new wire. In the first attempts the held wires ran over the output pins of some spares, whose outputs are open in the base, so the router could reach them only by a short to a held net. Each attempt passed over the spares named in the router's violations. Three series were run: with 4 router iterations an attempt, with 10, and with 10 while also passing over the spares on nets over the antenna rule and on reused nets with a violation, starting from the spares that the second series had passed over.

.. list-table::
   :header-rows: 1

   * - attempt
     - 4 iterations
     - 10 iterations
     - 10 iterations, antennas passed over too
   * - 1
     - 18 violations
     - 17 violations
     - 5 violations
   * - 2
     - 6 violations
     - 3 violations
     - 2 violations
   * - 3
     - 4 violations
     - 1 violation
     - none, 15 pins over the antenna rule
   * - 4
     - 3 violations, one on a reused reset net and at no spare, which stopped the series
     - none, 12 nets over the antenna rule, which stopped the series
     - 7 violations

With 10 iterations the patch routed without a router violation at the fourth attempt, but 12 of its nets broke the antenna rule. The worst was ``rp_wdata[10]``, an input port that the base leaves unread, run on Metal3 from the die edge to a spare inverter beside the register port (cumulative ratio 260 against 200). A metal-only change cannot add a diode, and ``repair_antennas -jumper_only`` before detailed routing did not hold. Passing over the spares on such nets moved the patch to spares further away, and the third series did not settle in four attempts.

On the timing revision
----------------------

In the clean-checkout run of commit 55b4a19 (record Sign-off of the routed database, section Spare base) the stage ran on the rebuilt timing revision, with 10 router iterations an attempt and passing over only the spares at router violations. The patch again took 94 spares from nine ``core_clk`` groups and both ``reg_clk`` groups and changed 191 to 195 nets.

.. code-block:: text

   attempt 1: 12 violations, 9 spares passed over
   attempt 2: 2 violations, 9 spares passed over
   attempt 3: 3 violations, 2 spares passed over
   attempt 4: [INFO FLW-0876] Patch routing: 0 detailed-route violations, 5 nets over the antenna rules.

The five nets were a new net of the patch, the chain nets of three spare flip-flops taken into use and ``u_reg_port/load_pending``, an existing net that the patch loads and that was routed again whole. Their worst cumulative antenna ratios were 367 to 442 against 200. The stage stopped there, as that commit's stage did on an antenna violation, so A1 has no routed database and ran no sign-off.

Port buffers and the routing layers
-----------------------------------

The next runs took the same timing revision database, that of the clean-checkout run of commit 55b4a19, into a scratch checkout with the stage's files of the time, and ran the stage's apply and route steps by hand (``flow/a1_patch.sh`` with the make recipe's settings).

With the patch routed on Metal2 and Metal3 alone, each new net joins its driver on the layer of its longest wire. The series routed without a router violation at the fourth attempt, and only two nets broke the antenna rule: ``rp_wdata[10]`` and ``rp_wdata[11]``, input ports that the base leaves unread, run on Metal3 from their pins to spare inverters beside the register port (cumulative ratios 266 and 260 against 200). Nothing in the block drives a port's wire, so only a larger gate near the pin helps, and sign-off's electrical check also asks for a buffer at every port that switches. The patch tool now gives each input port that the database leaves unread and the patch reads a spare ``sg13g2_buf_8`` (gate area 0.725 um2, three times an ``sg13g2_inv_1``), and the spare stage takes the free one nearest the pin: ``spare_41_buf_8_0``, 27 um from ``rp_wdata[12:8]``, then those of groups 35 and 42 (about 262 um) and of the two register-port groups (404 and 477 um).

.. code-block:: text

   attempt 1: 21 violations, 13 spares passed over
   attempt 2: 2 violations, 9 spares passed over
   attempt 3: 2 violations, 1 spare passed over
   attempt 4: 2 violations, 1 spare passed over
   attempt 5: [INFO FLW-0876] Patch routing: 0 detailed-route violations, 0 nets over the antenna rules.

The patch took 99 spares (21 flip-flops, 5 port buffers, 73 logic cells) from twelve ``core_clk`` groups and both register-port groups, and changed 196 nets with 61.9 mm of new wire. The patch verification (``eco_patch.py verify``) compared 16,662 endpoints of the patched netlist with A1's on 4,096 fresh patterns and proved 48 over their whole support, without a failure. The wire comparison (``scripts/route_compare.tcl``) found no wire changed outside the patch's nets and no cell moved. The masks that changed:

.. list-table::
   :header-rows: 1

   * - layers
     - nets with changed shapes
   * - Metal1, Via1, Metal2
     - 196
   * - Via2, Metal3
     - 193
   * - Via3, Metal4
     - 5
   * - Via4, Metal5
     - 4
   * - Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
     - none

Metal4, Metal5 and their vias change only by the removal of the wires of five existing nets that the patch loads and that were routed again whole. On that database the comparison first failed twice. It looked up each instance of the timing revision under the same name in A1, where the spare flip-flops taken into use carry their registers' names, and counted those as removed, which was its own fault. It also found seven nets changed that were not in the list it was given, the list of nets to route, which leaves out nets left with one pin: those nets had lost their wires, so that failure was a real change outside the list. It now reads the renames from the spare stage's list and every changed net from ``nets_all.txt``, and then passed.

Sign-off of the routed patch
----------------------------

``signoff run signoff/jinsha_bch_a1.toml -j 6`` on that database (scratch checkout, not a release run, no lock beside it) gave SIGNOFF FAIL:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - result
     - checks
   * - pass
     - size, structure, placement, antenna, crossings, equiv, design, parasitics, corners, grid, frozen (8 of 8, with TopVia1, TopMetal1, TopVia2 and TopMetal2 held), constrained, exceptions, clocks, sdc, bench, coverage, macros, mutants, routing, power, rtl, ir, gatesim, lvs, drc, goals (27 passed)
   * - not applicable
     - lock (no locked folder beside the scratch checkout), rebuilt, levels, faults
   * - error
     - record: ``runs/signoff.csv`` has no row for ``jinsha_bch-a1``, since the scratch run was not a ``--record`` run
   * - fail
     - electrical: 223 pins over the slew limit at the slow corner (worst 2.84 ns against 0.75), 2 over the capacitance limit (``u_reg_port/load_pending`` 387.5 fF against 300), 9 over the fanout limit (13 loads on ``place20750`` and on ``u_reg_port/load_pending``)
   * - fail
     - slack: setup -3.084 ns at the slow corner in the functional mode, from ``refresh_level_copy[3]`` to ``refresh``, the only endpoint of 16,002 that misses

The clean-checkout run of commit 5a8d1b3, with the locked folder beside it, built the same patch from committed files, routed it at the same fifth attempt, and its sign-off of A1 gave the same failures and figures, with ``lock`` and ``drc`` passed and 28 checks passed in all (record Sign-off of the routed database, section Spare base, run of commit 5a8d1b3).

The slew misses lie on 58 nets of the patch, with half perimeters of 180 to 1,300 um, driven by size-1 spares, spare flip-flops and the small gates of ``reg_port`` that the patch loads. Their routed lengths are longer still: the patch's 196 nets hold 61.9 mm of wire, 316 um a net, and the longest is ``u_reg_port/load_pending`` with 1,957 um. At the slow corner an ``sg13g2_inv_1`` reaches the slew limit at about 115 fF, some 400 um of this wire.

The patch is spread by the spare base, not by its logic. A ``core_clk`` group holds two flip-flops and one multiplexer, so the 11 new ``core_clk`` flip-flops take at least six groups 245 um apart, and the nine enable multiplexers of the patch nine groups. The error count comes from ``stream_out``, some 700 um east of the register port, whose side of the patch sits in the two register-port groups. Each spare passed over for an unreachable pin moves the patch to a group further away. The fanout misses lie on database nets, such as those of ``place20750`` and ``u_reg_port/load_pending``, that already had 8 loads and gained the patch's.

Trial: a shorter choice of spares, fanout buffers and repeaters
---------------------------------------------------------------

On the same scratch database, a trial version of ``flow/a1_apply.tcl`` added three steps, none of which is in the stage:

- After the nearest-first choice, each patch cell moved to another free spare of its type, or traded spares with a patch cell of its type, wherever the patch's wire cost fell. A net cost its half perimeter, with each micron beyond 300 um counted five times. The cost fell from 84,290 to 46,904 um in five rounds, and the half perimeters of the nets to route from 55.6 mm (69 nets over 300 um) to 36.3 mm (42 nets over 300 um).
- A database net loaded past the fanout limit of 8 handed the patch's loads, and then its own loads nearest the buffer, to a free spare ``sg13g2_buf_8``: 8 nets, ``u_reg_port/load_pending`` among them.
- A net longer than 350 um got a repeater near its driver, a free ``sg13g2_buf_8``, or an XOR2 or MUX2 whose other inputs stay tied low. Only 9 of about 30 such nets found one: the spare buffers near the register port were taken by the port and fanout buffers.

The first two steps routed clean of router violations at the fourth attempt but left one net over the antenna rule at a gate that is not the patch's (a hold buffer on the chain net of a spare flip-flop, cumulative ratio 228 on Metal2), where the stage stops. With all three, ten attempts each ended with one violation, from the sixth on the same spacing violation between an existing net that the patch loads and a held net, which passing over spares cannot cure.

Both were also timed before routing, on the patched databases, with placement parasitics at the slow corner and the platform's wire resistance and capacitance scaled by 1.4 (at 1.0 the estimate of the patch above read -1.14 ns and 197 pins over the slew limit where sign-off read -3.084 ns and 223):

.. list-table::
   :header-rows: 1

   * - patch
     - worst setup slack
     - pins over slew
     - over fanout
     - over capacitance
   * - as routed and signed above, after the passes over spares of its routing attempts
     - -4.03 ns
     - 273
     - 9
     - 4
   * - with the three trial steps, after the passes over spares of its tenth attempt
     - -3.01 ns
     - 295
     - 0
     - 5

The same trial steps were also timed without any spare passed over, as a base with its spare pins reachable would allow, and on a copy of the timing revision's database with two ``sg13g2_buf_4`` added beside each group's buffer, cells that the base does not have, placed over other cells and tied like the spares, for this estimate only (same parasitics, scale 1.4, repeaters for nets over 350 um):

.. list-table::
   :header-rows: 1

   * - patch, no spare passed over
     - repeaters placed, nets left without one
     - worst setup slack
     - pins over slew
   * - the stage's own choice, on the base as built
     - none (9 nets over fanout, 2 over capacitance)
     - -1.20 ns
     - 233
   * - trial steps on the base as built
     - 9, 20
     - +0.25 ns
     - 175
   * - trial steps with two added ``sg13g2_buf_4`` a group
     - 23, 3
     - +0.67 ns
     - 98, on 30 nets

Passing over spares whose pins the router could not reach cost the patch about 3 ns of setup, by moving it into further groups (-4.03 against -1.20 ns for the stage's choice, -3.01 against +0.25 ns for the trial's). With the added buffers the slew misses left lie on nets of 200 to 670 um from size-1 spares and from small gates of ``reg_port`` that the patch loads (``sg13g2_buf_1``, ``sg13g2_nand4_1``, ``sg13g2_nand3_1``), which no metal change can make stronger. These are estimates of patched databases before routing and no layout was built from them.

With the passes over spares that routing needed, the trial did not bring the patch near its limits. Its worst path runs from the register side's ``request_write`` through ``u_reg_port/_489_``, an ``sg13g2_nand4_1`` that the patch loads with 0.33 pF across three groups (slew 5.9 ns), to ``refresh_level_copy[3]``.

Patch on the register-port base
-------------------------------

The findings above changed the spare base and the patch stage (Specification, Spare cells). These runs are of a development build in the working checkout, with the flow's own stages from placement on; no clean-checkout run has been made of them.

- Beside the register port, two groups of eight ``core_clk`` flip-flops joined the two ``reg_clk`` groups, and all four hold three times the gates of the first mix and six strong buffers. Grid groups hold one gate of each kind and two strong buffers. The base has 1,149 spares, 2.1% of the synthesized cells.
- A Metal2 keep-out over each spare gate's output pin keeps the base's wires off it (``flow/keepouts.tcl``). It is set before global routing and released after detailed routing, and the post-route ECO rounds set it again while they route.
- The patch stage gained four steps after the nearest-first choice of spares: the choice improvement of the trial; a buffer from a free spare beside each base driver whose net the patch stretches by more than 100 um, or whose driver is of size 1 or 2 and gains two loads or 40 um of reach; the fanout buffers of the trial, from the nearest free buffer or pass-through gate; and repeaters within 250 um of the driver of each changed net over 200 um that no strong buffer drives.

The first keep-out base, with register-port ``core_clk`` groups but the first mix, and keep-outs on Metal3 over the outputs as well, routed clean but failed sign-off's ``parasitics`` check on one tie net, ``spare_20_lo_1``: its route jogs on Metal3 around a keep-out, and extraction read it in two parts, whose branches meet at a point that the DEF's order leaves unjoined. Metal3 is now left free.

Estimates before routing, with placement parasitics at the slow corner and wire resistance and capacitance scaled by 1.4 as in the trial, counted the pins over the slew limit that the patch adds to those of the unpatched database. On the first keep-out base the stage with the trial's steps added 112, and 89 with the driver buffers. The larger register-port groups were first tried on a copy of that routed base with the cells added over other cells and tied like the spares, for the estimate only:

.. list-table::
   :header-rows: 1

   * - spare base (estimate)
     - new pins over slew, scale 1.4
   * - first keep-out base, stage with driver buffers
     - 89
   * - three times the gates in the register-port groups
     - 54
   * - and a second strong buffer in each grid group, repeaters from 200 um
     - 62
   * - and six strong buffers in each register-port group
     - 43 (24 on 5 nets at scale 1.1)

On the rebuilt base itself, with the stage as committed, the estimate at scale 1.1 added 33 pins over slew on 9 nets and left the worst setup slack at +0.93 ns, the base's own. The longest were a patch NAND2 on a grid group near ``stream_out`` whose five loads lie in five groups (747 um), and a size-1 buffer of the base with eight loads (427 um).

On that base ``make a1`` took 149 spares (21 flip-flops, 5 port buffers, 73 gates, and 50 buffers beside base drivers, for fanout and as repeaters) and changed 269 nets. Its first routing attempt left 12 violations: shorts on Metal2 between the patch's new nets and held nets named by a repair (``net25335``, ``net26088``), which suggested nets that the base's post-route ECO round had routed over spare pins without keep-outs, and spacing between tie nets of one group that the patch routed again. Two fixes followed. The ECO rounds now set the keep-outs while they route (``flow/eco.tcl``), and an attempt passes over only the one spare of a group or of a loaded net nearest each violation, where it had passed over every patch spare of the group: in the first series one spacing violation on a rerouted tie net of ``spare_port_0`` passed over 27 of its spares, which emptied the register-port group. The same violations came back, at the same places, after the base's ECO round was run again with the keep-outs, so that guess was wrong or not the whole cause; where on the pins the shorts lie, for instance outside the Metal2 keep-out, which is smaller than the pin, has not been looked at. The second series, on the rebuilt base and timing revision with the ECO keep-outs, passed over 7, 9, 1 and 13 spares at 12, 10, 5 and 25 violations in its first four attempts, some nine minutes each, and was stopped there: from the fourth attempt the violations were shorts of register-port nets that the patch loads and that were routed again whole, in the crowded register port, on Metal2 and Metal3 alone. A third series routed the patch up to Metal4 (same database, ``make a1 A1_LAYER=Metal4``), some five minutes an attempt:

.. code-block:: text

   attempt  1 to  5: 10, 5, 5, 5, 3 violations
   attempt  6 to  9: 1 violation each, spacing between two tie nets of one group or a tie net and a held net
   attempt 10: no router violation, 3 changed nets over the antenna rule, 2 spares passed over
   a1: the patch did not route in 10 attempts

The tie-net spacing violations sat at the same places in groups ``spare_31``, ``spare_32`` and ``spare_36`` until the patch left those groups one spare at a time. The stage now routes up to Metal4 with 15 attempts. Its run from scratch has not been made; the third series was continued instead from the 28 spares it had passed over (``flow/a1_patch.sh`` with ``A1_BANNED_START``), which stands for attempts 11 to 15 of the stage if the router repeats itself at a fixed thread count, as it has so far. Attempt 11 first stopped on the stage's own check, a fanout buffer given nine loads (fixed: a net gets as many buffers as it needs). Then:

.. code-block:: text

   attempt 11: no router violation, 3 nets over the antenna rule (a1_c68, a1_rb11, u_stream_out/_0423_, _0426_)
   attempt 12: no router violation, 4 nets over the antenna rule
   attempt 13 to 15: 2, 3, 2 violations
   a1: the patch did not route in 5 attempts

So A1 on this base has no routed database and no sign-off run. The nets over the antenna rule are the long ones between ``stream_out`` and the register port, now partly on Metal4, with size-1 gates at their ends, and each pass over a spare moves the patch, which brings new violations elsewhere.

Patch up to Metal5, with more spare buffers
-------------------------------------------

These runs are of development builds in the working checkout; no clean-checkout run has been made of them.

Routing up to Metal5. On the register-port base above, the stage with its top layer at Metal5 and 30 router iterations left 9, 4 and 3 violations in its first three attempts and no more than one net over the antenna rule, where up to Metal4 it had left long nets over the rule. The violations that stayed were of two kinds: Metal2 spacing between the two tie nets of one spare ``sg13g2_o21ai_1`` (``B1`` on one tie net, ``A1`` and ``A2`` on the next, 0.24 um apart), which the patch routes again whenever it takes another spare off either tie net; and shorts at spare pins between a patch net and a held net of the base routed along the pin's edge. Iterations 11 to 30 took the first attempt from 10 violations to 9. The base now puts all the inputs of one gate on one tie net, and the stage routes up to Metal5 with ten iterations (``flow/a1.mk``).

Strong buffers. On that base the estimate before routing (placement parasitics, wires scaled by 1.1) counted 26 pins over slew on about ten nets, most of them size-1 patch gates near ``stream_out`` with no free strong buffer within reach, since the ten groups around it had given their two each to repeaters and driver buffers. With four in each grid group (base of commit 7fb3d25, 1,251 spares) the same estimate counted 5 pins, all at 0.75 ns, on one net of the register port.

Passing over spares. On that base the stage of commit 7fb3d25 left 17, 10, 5, 3 and 3 violations in five attempts and was stopped: two violations came back at the same places, a spacing and a short at the pin of ``u_stream_out/_0430_``, a database net that the patch loads and routes again whole, where held wires leave its own pin no legal access, and a tie net of ``spare_port_1`` against a held chain net. The stage of commit ad69481 passes over such a loaded net for its proven equal net (``u_stream_out/net21682``), and over every patch spare on a failing tie net. It routed the patch at its sixth attempt (17, 4, 1 and 3 violations, then two nets over the antenna rule, then none), with 149 spares (21 flip-flops, 79 logic cells and 49 ``sg13g2_buf_8``) and 272 nets changed, on Metal1 to Metal5 and Via1 to Via4 (33 nets on Metal5; Cont and TopVia1 to TopMetal2 unchanged, ``route_compare`` passed).

Its sign-off run passed 26 checks, ``lock``, ``equiv``, ``frozen``, ``routing``, ``antenna``, ``lvs``, ``gatesim``, ``power``, ``ir`` and ``mutants`` among them, and ``slack`` failed only on the pending row of A1's setup, which no longer failed: setup slack +0.756 ns at 7.3 ns at the slow corner, hold +0.034 ns at the fast corner, 40.0 mW on the workload. ``drc`` had not ended when the run was stopped. ``electrical`` stayed open on one net: ``u_reg_port/_134_``, driven by an ``sg13g2_nor2b_1`` with two loads of its own, which the patch loads five times 150 to 210 um away, 8 pins at 1.017 ns of slew against 0.75. The stage had found no free strong buffer within 150 um of that driver: the register port's buffers had gone to its input pins, to single loads 42 to 158 um from their drivers and to repeaters, and five of ``spare_reg_1``'s six to one tie net that could not be routed again. The same net read 0.76 ns in the estimate at scale 1.4, so in the crowded register port the estimate reads low.

Two changes followed: the stage hands a base driver's loads to a buffer only for three loads, or two that stretch its net, or more than 100 um of stretch, and to one within 100 um of the loads where none lies beside the driver (commit 8f90512); and each register-port group holds twelve strong buffers in place of six (commit 8c9a206). A run of the stage with the first change and a tie-net rule that passed over one spare at a time, on the base of commit 7fb3d25, left 19, 5, 1, 1, 1 violations, one net over the antenna rule, then 2, 1, 1 and 1 violation, each at a tie net of ``spare_reg_1`` or ``spare_port_1`` whose spares it passed over one an attempt, and was stopped at its eleventh attempt; the rule passes over all of them at once again. Its estimate before routing at scale 1.4 still counted a register-port gate (``u_reg_port/_479_``) at 0.86 ns.

On the base with twelve strong buffers a register-port group (development build of commit 8c9a206, 1,275 spares) the stage of commit 8f90512 routed the patch at its tenth attempt: 1 and 2 violations at tie nets and spare pins in its first three attempts, then one or two nets over the antenna rule in each of the next five, each passing over the spare at the gate, and one violation at the ninth. It took 145 spares (21 flip-flops, 78 logic cells and 46 ``sg13g2_buf_8``), opened 8 clock gates and changed 269 nets, on Metal1 to Metal5 and Via1 to Via4 (26 nets on Metal5, 94 on Metal4; Cont and TopVia1 to TopMetal2 unchanged, ``route_compare`` passed). Its estimate before routing at wire scale 1.4 had counted some 25 pins of the patch over the limit.

.. code-block:: text

   sign-off of A1, development build of commit 8c9a206 (base) with the stage of commit 8f90512
   verdict                         SIGNOFF FAIL: 29 passed (drc, lvs, equiv, frozen, routing,
                                   antenna, gatesim, power, ir, mutants among them), electrical
                                   open, record failed (its setup figure is that of the run of
                                   commit 5a8d1b3, -3.084 ns)
   setup, slow corner, 7.3 ns      +0.787 ns
   hold, fast corner               +0.042 ns
   power on the workload           40.0 mW
   electrical                      6 pins over slew at the slow corner, on two nets:
     u_reg_port/_208_   sg13g2_nand4_1 -> base sg13g2_buf_1 beside it and the isolation buffer
                        spare_port_0_buf_8_9 108 um away: 0.780 ns
     net of u_reg_port/_522_, to spare_port_0_buf_8_10: 0.759 ns

The two misses are base drivers of the register port whose isolation buffer the stage found about 100 um away, the nearest free strong buffer to them: a weak gate such as a NAND4 drives that wire at the limit. The same build's base passed its whole sign-off run (SIGNOFF PASS, 30 checks): setup +1.088 ns, hold +0.052 ns, 38.2 mW, 0.10% drop; ``core_clk`` skew 0.612 ns slow and 0.271 ns fast (``make own-clocks``).

Open
----

A1 on the base on main routed, kept every mask it must keep, met setup and hold, and misses ``electrical`` on two nets of the register port by 0.03 and 0.01 ns of slew (above). No clean-checkout run has been made of A1 on this base, and the sign-off run above is of a development build.

- Small base gates. The register port's own decoders (``sg13g2_nor2b_1``, ``sg13g2_nand4_1``, ``sg13g2_buf_1``) that the patch loads need a strong buffer beside them or beside the loads; the estimate before routing reads low there, so a net near the limit in the estimate can miss it after routing.
- Routing. A tie net that the patch routes again can break spacing at a fixed place until the patch leaves every spare on it; a database net that the patch loads is routed again whole, and its own pins can lose their access among held wires.
- Masks. The patch now changes Metal1 to Metal5 and Via1 to Via4, two masks more than a patch held to Metal4 would, since up to Metal4 it did not route.
