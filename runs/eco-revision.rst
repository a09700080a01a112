ECO revision at 7.3 ns
======================

The revision raises ``core_clk`` from 7.6 ns to 7.3 ns on the signed-off base database. Function, floorplan, SRAM placement, pins, power grid and clock tree stay as built, and the port budgets keep their share of the period, so the flash-side delays become 2.92 ns and the host-side delays 3.65 ns.

Stage
-----

``make signoff`` builds the revision after the base, with the same ECO script (``flow/eco.tcl``) and other variables (``flow/revision.mk``):

.. list-table::
   :header-rows: 1

   * - target
     - work
     - result
   * - ``rev-parasitics``
     - ``signoff run --only parasitics -D variant=signed`` on the signed-off base
     - ``build/signoff/signed/parasitics/CORNER.spef``
   * - ``flow-rev``
     - ``flow/eco.tcl`` in the ORFS variant ``eco``, with ``eco/jinsha_bch_flow.sdc`` at 7.3 ns and the clock-buffer step off
     - ``6_1_fill.odb`` and ``6_1_fill.sdc``
   * - ``flow-rev-final``
     - ORFS ``do-6_report do-gds`` in that variant
     - ``6_final.odb``, ``6_final.gds``
   * - ``signoff-rev``
     - ``signoff run signoff/jinsha_bch_eco.toml`` with every check, and the own checks with the revision's SDC
     -

The round repairs slew with a 20% margin, setup with a margin of 0.1 ns and hold with 0.05 ns, and stops above 5% changed instances. Its log gives the worst setup slack, hold slack and setup TNS at each corner before and after the repair, and the number of inserted, resized, removed and swapped instances. The sign-off configuration of the revision includes the locked limits and the design's part of the base configuration, reads ``eco/jinsha_bch_func.sdc`` in the functional mode, and has a ``[frozen]`` table against the base's ``6_final.odb`` that keeps logic, pins, pin order, outline and clock tree, and the wires and vias of TopMetal1 and TopVia1, which carry only the grid. The SRAM places and every supply wire and via, the Metal5 straps among them, are compared with the base by ``make own-frozen``, which ``signoff-rev`` runs after the own checks and which fails ``make signoff`` on any difference. ``make own-frozen-fault`` plants an SRAM moved by one site and a removed Metal5 strap of ``VDD`` in copies of the base, and passes only if the comparison fails on both. Its ``equiv`` check compares the revision with the frozen netlist of synthesis. The locked clock entry holds the period to at most 7.6 ns, and the first matching entry binds, so a goal holds ``period_core_clk_ns`` to at most 7.3 ns.

Trial on the frozen RTL's first clean run
-----------------------------------------

The stage first ran in the clean checkout of commit d8da5b6 (record Sign-off of the routed database, section Frozen RTL from a clean checkout), on a base that still had four SRAM pins over their slew limit, and without the slew margin. At 7.3 ns that base kept +0.684 ns of setup slack at the slow corner before any change:

.. code-block:: text

   [INFO FLW-0849] Clock tree kept as built, no clock buffers inserted.
   [INFO FLW-0842] repair: 2 inserted, 0 resized, 0 removed, 0 with pins swapped, 2 of 68583 instances changed (0.003%); 4 reconnected, 0 moved
   [INFO FLW-0841] after repair, slow: worst setup 0.692 ns, worst hold 0.218 ns, setup TNS 0.000 ns
   [INFO FLW-0841] after repair, fast: worst setup 2.445 ns, worst hold 0.067 ns, setup TNS 0.000 ns
   SIGNOFF FAIL jinsha_bch-eco (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt, levels, faults, record
   fail period/core_clk: the workload test=workload runs core_clk at 7.6 ns, and the mode func signs it off at 7.3 ns; pass the bench that period in power.workload

The two buffers mended the SRAM pins' slew, and timing, electrical, frozen (no change to logic, pins, pin order, outline or clock tree), equiv, goals, DRC and LVS passed. Power failed because its workload ran the bench at the base period, and the IR drop check, which takes that power, failed with it. The revision's configuration now passes ``+period_ns=7.3`` to the workload run, since the bench takes the first ``+period_ns`` on its command line.

Signed-off revision
-------------------

The stage ran again in the clean-checkout run of record Sign-off of the routed database, section Signed-off base and revision, on the signed-off base with the 20% slew margin. At 7.3 ns that base needed no change:

.. code-block:: text

   [INFO FLW-0841] before, slow: worst setup 0.678 ns, worst hold 0.218 ns, setup TNS 0.000 ns
   [INFO FLW-0841] before, fast: worst setup 2.445 ns, worst hold 0.067 ns, setup TNS 0.000 ns
   [INFO FLW-0849] Clock tree kept as built, no clock buffers inserted.
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0842] repair: 0 inserted, 0 resized, 0 removed, 0 with pins swapped, 0 of 68590 instances changed (0.000%); 0 reconnected, 0 moved
   PASS  frozen       5 of 5 items passed, 182 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jinsha_bch-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``repair_design`` counted 4 nets inside the 20% margin and changed none of them, and sign-off's ``electrical`` check passed on the result. With no instance changed, the detailed router still found 144 violations in its first pass over the database without its fill and mended them, so sign-off counts 97 nets rerouted. The kind of those violations was not read. The stage took 9 minutes with its extraction, and the sign-off run 35, DRC most of it. The own checks passed with the revision's SDC: scan shift through 8 chains and 7,563 flip-flops, no unknown control output, the clock report, SRAM input hold at least +0.072 ns at the fast corner, and 51.1% utilization over the L with fill left out.

.. list-table::
   :header-rows: 1

   * - figure
     - base at 7.6 ns
     - revision at 7.3 ns
   * - setup slack, func, slow, typical and fast corners (ns)
     - +0.978, +2.043, +2.596
     - +0.678, +1.893, +2.446
   * - hold slack, func, slow, typical and fast corners (ns)
     - +0.218, +0.121, +0.067
     - +0.218, +0.121, +0.067
   * - setup TNS (ns)
     - 0
     - 0
   * - clock skew, port skew, slow corner (ns)
     - 0.401, 0.149
     - 0.400, 0.150
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 97
   * - frozen logic, pins, pin order, outline, clock tree
     -
     - 0 changes each
   * - static IR drop, power on the workload
     - 0.16%, 69.7 mW
     - 0.17%, 72.5 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

The layout of the revision differs from the base only in the rerouted wires, so no picture of its own is kept.
