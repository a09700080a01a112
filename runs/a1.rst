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
     - ``scripts/eco_patch.py`` cuts the timing revision's final netlist and A1's netlist at the flip-flops, SRAM outputs, clock gate outputs and ports, matches the flip-flops by name, and finds the endpoints that differ by simulation, with every input combination where a cone has 22 inputs or fewer and random patterns elsewhere. From each such endpoint it walks A1's cone back to the first nets that have an equal net in the database, maps the logic between them onto the spare cell types with Yosys and ABC on a reduced Liberty, and checks the database with the patch against A1's netlist on fresh patterns.
   * - spares and routing
     - ``flow/a1_apply.tcl`` places each patch cell at the mean of its drivers and loads, takes the nearest free spare of its type (the flip-flops of the right clock first), rewires it, renames the spare flip-flops after their registers, ties the enable of each group gate whose flip-flops are taken to 1, and strips the wires of every net whose pins changed. ``flow/eco_route.tcl`` writes the database as DEF, turns every other net into special wiring with its own shapes, routes the changed nets on Metal2 to Metal4 and copies their wires back. ``flow/a1_patch.sh`` passes over the spares whose pins the router could not reach and takes the patch again, up to six times.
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

Open
----

A1 is not yet built from the timing revision and has not been signed off. What stands in its way, as far as these runs show:

- The antenna rule on long new wires, and on existing nets that are routed again whole, into small gates. Passing over the spares did not settle on the trial base. A spare ``sg13g2_buf_8`` beside the far end of such a net, whose larger gate lowers the ratio, is the next step, and the same buffer would serve as the port buffer that ``rp_wdata[12:8]`` lack in the base.
- The slew of new wires up to some 500 um long driven by size-1 spare gates, against the limit of 0.75 ns, which has not yet been timed.
- Spare output pins lie under held wires. Routing keep-outs over the spare outputs in the base, which are no mask and could be removed for an ECO, would give the router a way in.
