Sign-off of the routed database
===============================

The last routed run of the record Routing was judged by ``signoff run`` with every check, on 4 cores, with the configuration's ``[files]`` pointed at the back end's own work folder. The synthesized netlist was the one that the placement came from. The run took 41 minutes. DRC, with the extra rules, finished last, and LVS was done after 30 minutes.

.. code-block:: text

   SIGNOFF FAIL jinsha_bch (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, slack, sdc, record; not applicable: frozen, rebuilt, levels, faults

The layout checks passed: drc (main and extra rules, no marker), lvs, routing (no router marker, no open or short, no wire above Metal5), antenna, grid, macros, placement and ir. Timing passed hold in both modes at all three corners, the clock and electrical checks, and setup in shift mode and at the fast and typical corners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - -0.410 ns, 19 of 15,736 endpoints, 5.555 ns in all
   * - setup slack, func, typical and fast corners
     - +1.649 ns, +2.338 ns
   * - hold slack, worst (func and shift, fast corner)
     - +0.064 ns
   * - mean ``core_clk`` arrival, slow corner
     - 2.01 ns
   * - clock skew, port skew
     - 0.366 ns, 0.133 ns
   * - clock pin slew, typical corner
     - 139 ps (limit 150 ps)
   * - static IR drop
     - 0.20% (2.45 mV)
   * - power on the workload
     - 70.8 mW
   * - wire, vias
     - 3,847,443 um, 454,870
   * - cell area, utilization
     - 1,190,136 um2, 39.0%

The project's own checks (``make own-checks``) passed on the same database, with the sign-off run's parasitics:

.. code-block:: text

   scan shift: PASS, 8 chains return the pattern, 7539 flip-flops
   xcheck: PASS, no control output unknown in 1205 samples after reset
   clocks func slow_1p08V_125C: PASS, core_clk insertion 1.898-2.282 skew 0.385 slew 0.350 (no limit); reg_clk insertion 0.357-0.362 skew 0.006 slew 0.085 (no limit)
   sram hold func fast_1p32V_m40C: PASS, 600 pins, worst 0.070 ns at u_sector_buffers/channel[0].bank[3].u_sram/u_macro/A_MEN, 0 negative, 0 untimed, 106 delay cells, 0 hold buffers
   sram hold func slow_1p08V_125C: PASS, 600 pins, worst 0.273 ns at u_sector_buffers/channel[0].bank[3].u_sram/u_macro/A_DIN[1], 0 negative, 0 untimed, 104 delay cells, 0 hold buffers

Every SRAM input meets hold at both corners in both modes, with 106 delay cells on the worst hold paths into the SRAMs. The repairs after the tree and after global routing inserted 995 hold buffers in all, against about 600 delay cells in the plan.

Setup
-----

Every setup miss lies in ``bm_solver``, on paths made of long chains of ``sg13g2_buf_1`` fanout buffers:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.40955 ns (at least 0), u_bm_solver/iteration[0]$_DFFE_PN0P_/Q to u_bm_solver/scale_row[0]$_DFF_PN0_/D; 19 of 15736 endpoints miss, by 5.555 ns in all

The flow's final report gave this database +0.043 ns. Sign-off extracts the slow corner at 1.12 times the nominal capacitance, and on these wire-heavy paths that costs about 0.45 ns, partly through the setup time of the capturing flip-flop (0.52 ns at a data slew of 0.59 ns, against 0.35 ns in the flow). The flow now repairs setup with a margin of 0.6 ns after the tree and after global routing (``SETUP_SLACK_MARGIN``).

Other misses
------------

None of the other misses comes from the back end, and each needs an entry in the sign-off configuration or a newer netlist:

- structure: 30 unread inputs (``rp_wdata[10]`` and upward) have no ``[[allow]]`` entry.
- crossings: 794 crossings have no ``[[crossing]]`` entry. The run wrote drafts for them.
- equiv: the scan chains are stitched during layout, and no ``[[inserted]]`` entry holds ``scan_en`` at 0, so 7,524 of 7,539 next states and the 8 ``scan_out`` ports differ.
- rtl: the same cause, and the RTL had changed since this netlist was synthesized.
- sdc: the scan ports in func mode, and every port in shift mode, have no ``[[timing.port]]`` budget.
- record: ``runs/signoff.csv`` has no row yet.

Setup margin of 0.6 ns
----------------------

With ``SETUP_SLACK_MARGIN`` at 0.6 ns the repair after the tree left +0.390 ns and the repair after global routing +0.616 ns, for 7 buffers and 21 larger cells. The final report gave +0.380 ns, and sign-off found two endpoints still short:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.053471 ns (at least 0), u_bm_solver/iteration[2]$_DFFE_PN0P_/Q to u_bm_solver/square_source[5]$_DFF_P_/D; 2 of 15736 endpoints miss, by 0.1036 ns in all
   SIGNOFF OPEN jinsha_bch (not signed off): 23 passed; open: equiv, rtl, structure, crossings, slack, sdc, record; not applicable: frozen, rebuilt, levels, faults

On this path the global route's estimate was 0.67 ns above sign-off. Its nets are fanout trees of ``sg13g2_buf_1`` that each carry 80 to 130 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - no margin
     - margin 0.6 ns
   * - setup slack, func, slow corner (ns)
     - -0.410
     - -0.053
   * - failing endpoints
     - 19
     - 2
   * - setup slack, typical and fast corners (ns)
     - +1.649, +2.338
     - +1.895, +2.488
   * - hold slack, worst (ns)
     - +0.064
     - +0.065
   * - clock pin slew, typical corner (ps)
     - 139
     - 140
   * - cell area (um2)
     - 1,190,136
     - 1,190,397
   * - drc, lvs, routing, antenna, ir
     - pass
     - pass

The own checks passed again on the new database (SRAM input hold at least +0.071 ns, 107 delay cells on the worst paths).

Current netlist from a clean checkout
-------------------------------------

``make signoff`` ran in a clean checkout of commit 53d7aa2, with the one-hot iteration position in ``bm_solver`` and a setup margin of 0.8 ns in the repairs. Synthesis to GDS took 33 minutes on 8 threads and the sign-off run 34, of which DRC took 28.

.. code-block:: text

   [INFO FLW-0815] slow: worst setup 0.932 ns, worst hold 0.290 ns, setup TNS 0.000 ns
   SIGNOFF FAIL jinsha_bch (not signed off): 21 passed; failed: equiv, rtl, structure, slack, clocks, electrical, sdc; open: crossings, record

Setup and hold were met at every corner in both modes. Equiv, rtl, structure, slack and sdc failed only on pending rows left from the earlier netlist, and crossings on the missing ``[[crossing]]`` entries, which were added after the run started (both pass on this netlist with the current configuration). The real misses are electrical and clocks:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 33 pins over; worst u_sector_buffers/channel[1].bank[3].u_sram/u_macro/A_DIN[13] 0.9064 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 158.08 ps (at most 150), u_sector_buffers/channel[0].bank[2].read_data[0]$_DFF_P_/CLK; 1 of 7563 pins over

The worst net, to ``A_DIN[13]`` and ``A_DIN[29]`` of two SRAMs, is driven by one ``sg13g2_buf_1`` that repair inserted and carries 99 fF, 77 fF of it wire. The other SRAM data and mask pins over their limit were not traced one by one. Two more pins (``u_sector_buffers/_1055_``) are over the standard cells' 2.51 ns. The clock pin belongs to one of two flip-flops that the tree left on a net of the seventh level, 820 um from its driver.

The setup slack was +0.009 ns at the slow corner, against +0.932 ns in the flow's final report. The worst path is the SRAM read select into ``rd_data``, where three ``nand2_1`` and ``nor2_1`` gates each drive 90 to 210 fF and take 1.1 to 2.0 ns. These misses and the thin setup slack are what the post-route ECO stage (record Post-route ECO) repairs with the sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow, typical and fast corners
     - +0.009, +2.058, +2.597 ns
   * - hold slack, worst (fast corner)
     - +0.068 ns
   * - clock latency, skew, port skew (slow corner)
     - 2.001 ns, 0.394 ns, 0.146 ns
   * - clock pin slew, typical corner
     - 158 ps (limit 150)
   * - static IR drop
     - 0.12% (1.42 mV)
   * - power on the workload
     - 69.9 mW
   * - cells after synthesis, placed cells, registers
     - 56,250, 68,504, 7,574
   * - cell area, utilization
     - 1,162,207 um2, 38.3%
   * - DRC, router violations
     - 0, 0

The own checks passed on the same database: scan shift through 8 chains and 7,563 flip-flops, no unknown control output in 1,205 samples, and every SRAM input meeting hold with 119 delay cells on the worst paths at the fast corner (worst +0.079 ns at ``A_ADDR[4]`` of ``channel[1].bank[3]``).

Post-route ECO
--------------

The ECO stage (``flow/eco.tcl``) was run on the routed base of the run above, with that run's own parasitics, in a work folder of its own and through the same ORFS call that ``flow/eco.mk`` makes. Its slack before repair equalled sign-off's at every corner.

.. code-block:: text

   [INFO FLW-0841] before, slow: worst setup 0.009 ns, worst hold 0.266 ns, setup TNS 0.000 ns
   [INFO FLW-0841] before, fast: worst setup 2.596 ns, worst hold 0.068 ns, setup TNS 0.000 ns
   [INFO FLW-0848] 2 clock pins over 0.140 ns at the typical corner, 1 clock buffers inserted.
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO FLW-0842] routed: 9 inserted, 2 resized, 0 removed, 0 with pins swapped, 11 of 68512 instances changed (0.016%); 36 reconnected, 0 moved

The two registers left on the seventh level of the tree got a ``sg13g2_buf_8`` between them. ``repair_design`` buffered or resized the nets to the SRAM inputs, and one resized gate on the SRAM read select gave the setup margin. Legalization moved the neighbours of the new cells, so 1,198 nets were rerouted. Detailed routing took 8.5 minutes on 4 threads and left no violation.

``signoff run --only slack,electrical,clocks`` on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - routed base
     - after the ECO
   * - setup slack, slow corner (ns)
     - +0.009
     - +0.916
   * - hold slack, fast corner (ns)
     - +0.068
     - +0.067
   * - SRAM input pins over their slew limit
     - 33
     - 0
   * - clock pins over 150 ps, typical corner
     - 2
     - 0

The picture ``layout.png`` is of this result. It was built by hand from the run above, not by ``make signoff`` in one go, and the whole sign-off run of it is in the next section.

Whole sign-off run of the ECO result
------------------------------------

``signoff run`` with every check, in both modes, on 6 threads, with the configuration's ``[files]`` pointed at the ECO result above and the synthesized netlist of commit 53d7aa2. It took 31 minutes, DRC most of it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1819 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN jinsha_bch (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed except ``record``, which is pending because ``runs/signoff.csv`` has not been written. The project's own checks were not run on this database, and it was not built by one ``make signoff`` from a clean checkout.

Frozen RTL from a clean checkout
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit d8da5b6, whose RTL is the frozen one. Synthesis to the base GDS took 32 minutes on 8 threads, the ECO stage with its extraction 9, and the sign-off run of the ECO result 34, of which DRC took 31. This netlist closed setup far better than the earlier one before any ECO, and its base kept a hold slack under the ECO's margin:

.. code-block:: text

   [INFO FLW-0815] slow: worst setup 0.929 ns, worst hold 0.157 ns, setup TNS 0.000 ns
   [INFO FLW-0841] before, slow: worst setup 1.009 ns, worst hold 0.208 ns, setup TNS 0.000 ns
   [INFO FLW-0841] before, fast: worst setup 2.598 ns, worst hold 0.041 ns, setup TNS 0.000 ns
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   [INFO FLW-0842] routed: 13 inserted, 0 resized, 0 removed, 0 with pins swapped, 13 of 68570 instances changed (0.019%); 41 reconnected, 0 moved
   SIGNOFF FAIL jinsha_bch (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_sector_buffers/channel[1].bank[1].u_sram/u_macro/A_BM[31] 0.6439 ns (at most 0.5952), u_sector_buffers/channel[1].bank[1].u_sram/u_macro/A_BM[30] 0.6439 ns (at most 0.5952)

Every other check passed, setup at +0.992 ns and hold at +0.067 ns among them, and so did the own checks (scan shift through 8 chains and 7,563 flip-flops, no unknown control output in 1,205 samples, SRAM input hold at least +0.072 ns with 119 delay cells at the fast corner).

On the routed base, with its sign-off parasitics, many SRAM data and mask pins were over their limit (``A_DIN[3]`` of ``channel[0].bank[3]`` at 0.729 ns, ``A_BM[31]`` of ``channel[1].bank[1]`` at 0.919 ns). The ECO's ``repair_design`` split those nets, but it times a new net on global-route estimates, and it placed an ``sg13g2_buf_1`` (``wire22232``) 290 um from the two mask pins of ``channel[1].bank[1]`` that it drives. Sign-off extracts that 70 fF net at 0.644 ns. The same happened on ``A_DIN[24]`` of two SRAMs at 0.604 ns.

The ECO stage now repairs slew with a margin of 20% of each limit (``ECO_SLEW_MARGIN``), which covers sign-off's 1.12 times nominal capacitance at the slow corner and some detour. Run on the same routed base and parasitics in a scratch variant, it found 14 nets, inserted 17 buffers and resized 3 cells (23 of 68,570 instances with the hold buffers), and ``signoff run --only parasitics,electrical`` on the result passed, with the worst SRAM pin at 0.543 ns. The runs that follow are of commit f6e4e17, which carries this margin.

Signed-off base and revision
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit f6e4e17, which carries the slew margin. While the base's ECO stage ran, the checkout was moved to commit 415634a, whose only other changes are the revision's power workload and the previous section of this record; no makefile, script, constraint or RTL differs between the two. Synthesis to the base GDS took 47 minutes on 8 threads, with the revision trial of the previous run sharing the machine, the ECO stage with its extraction 17, and the base's sign-off run 31. The revision is in record ECO revision at 7.3 ns.

.. code-block:: text

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 11 nets.
   [INFO FLW-0842] routed: 20 inserted, 3 resized, 0 removed, 0 with pins swapped, 23 of 68570 instances changed (0.034%); 42 reconnected, 0 moved
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  drc          3 of 3 items passed, 1817 s
   SIGNOFF PASS jinsha_bch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. That file is written by ``signoff run --record`` and was committed from this run, with one row set for the base (``jinsha_bch``) and one for the revision (``jinsha_bch-eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow, typical and fast corners
     - +0.978, +2.043, +2.596 ns
   * - hold slack, func, slow, typical and fast corners
     - +0.218, +0.121, +0.067 ns
   * - setup and hold slack, shift, worst
     - +17.263, +0.067 ns
   * - clock latency, skew, port skew (slow corner)
     - 1.997 ns, 0.401 ns, 0.149 ns
   * - clock pin slew, typical corner
     - 121 ps
   * - static IR drop, power on the workload
     - 0.16% (1.90 mV), 69.7 mW
   * - cells after synthesis, placed cells, registers
     - 56,308, 68,582, 7,566
   * - cell area, utilization
     - 1,163,137 um2, 38.3%
   * - DRC, router violations
     - 0, 0

The own checks passed on the same database with the sign-off run's parasitics:

.. code-block:: text

   scan shift: PASS, 8 chains return the pattern, 7563 flip-flops
   xcheck: PASS, no control output unknown in 1205 samples after reset
   clocks func slow_1p08V_125C: PASS, core_clk insertion 1.899-2.320 skew 0.421 slew 0.354 (no limit); reg_clk insertion 0.357-0.365 skew 0.008 slew 0.086 (no limit)
   clocks func fast_1p32V_m40C: PASS, core_clk insertion 0.820-1.051 skew 0.231 slew 0.165 (no limit); reg_clk insertion 0.150-0.158 skew 0.008 slew 0.044 (no limit)
   sram hold func fast_1p32V_m40C: PASS, 600 pins, worst 0.072 ns at u_sector_buffers/channel[0].bank[1].u_sram/u_macro/A_DIN[28], 0 negative, 0 untimed, 119 delay cells, 0 hold buffers
   INFO utilization over the L of build/flow/results/ihp-sg13g2/jinsha_bch/signed/6_final.odb, fill left out, 51.1%
   INFO chain lengths 1072 1074 1074 1073 1073 1073 1073 51

The chains on ``core_clk`` hold 1,072 to 1,074 flip-flops and the chain on ``reg_clk`` 51. The picture ``layout.png`` is of this base.

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 908b9f6, whose RTL is the frozen one, and was followed in the same checkout by ``make release``, which ran ``signoff run --release`` on both revisions, and by ``make handoff`` and ``make handoff-check``. Since the previous section, that commit adds the locked outline goal, the revision's ``[frozen]`` layers and ``make own-frozen``, the counter bench, and the directed cases of the review of the changes in ``test=core_reset``, and it runs the base's sign-off beside the revision's build. Synthesis to the base GDS took 46 minutes on 8 threads, the base's ECO stage with its extraction 18, the revision's build 11, and the two sign-off runs, side by side on 7 threads each, about 35. ``make signoff`` ended after 115 minutes.

The layout came out equal to that of the previous section: the base's ECO round again changed 23 of 68,570 instances, the revision's round none, and every slack, area and power figure of ``runs/signoff.csv`` came out the same, so the file was rewritten unchanged.

.. code-block:: text

   [INFO FLW-0842] routed: 20 inserted, 3 resized, 0 removed, 0 with pins swapped, 23 of 68570 instances changed (0.034%); 42 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [INFO FLW-0842] routed: 0 inserted, 0 resized, 0 removed, 0 with pins swapped, 0 of 68590 instances changed (0.000%); 0 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS jinsha_bch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS jinsha_bch-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a checkout that has no locked folder beside it. ``signoff lock`` in the working checkout, where the folder is present, printed ``LOCK PASS`` with the limits file equal to its locked copy. ``record`` is not applicable in a run that writes ``runs/signoff.csv``, and it passed in both release runs against the file that the recording run had written. The goals passed in every run, among them ``die_area_um2`` at 4,162,378.752 um2 against the locked bounds of 4,162,300 to 4,162,400 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 7.6 ns
     - revision, 7.3 ns
   * - setup slack, func, slow, typical and fast corners
     - +0.978, +2.043, +2.596 ns
     - +0.678, +1.893, +2.446 ns
   * - hold slack, func, slow, typical and fast corners
     - +0.218, +0.121, +0.067 ns
     - +0.218, +0.121, +0.067 ns
   * - setup and hold slack, shift, worst
     - +17.263, +0.067 ns
     - +17.264, +0.067 ns
   * - clock latency, skew, port skew (slow corner)
     - 1.997 ns, 0.401 ns, 0.149 ns
     - 1.997 ns, 0.400 ns, 0.150 ns
   * - clock pin slew, typical corner
     - 121 ps
     - 121 ps
   * - static IR drop, power on the workload
     - 0.16% (1.90 mV), 69.7 mW
     - 0.17% (1.98 mV), 72.5 mW
   * - cells after synthesis, placed cells, registers
     - 56,308, 68,582, 7,566
     - 56,308, 68,582, 7,566
   * - frozen against the base
     -
     - 0 cells added, removed, resized or moved, 97 nets rerouted, TopMetal1 and TopVia1 unchanged
   * - mutants, coverage
     - 29 of 30 and 20 of 20, lines 99.7%, branches 98.4%
     - the same

The own checks passed on both databases with each run's parasitics and each revision's SDC:

.. code-block:: text

   scan shift: PASS, 8 chains return the pattern, 7563 flip-flops
   xcheck: PASS, no control output unknown in 1205 samples after reset
   clocks func slow_1p08V_125C: PASS, core_clk insertion 1.899-2.320 skew 0.421 slew 0.354 (no limit); reg_clk insertion 0.357-0.365 skew 0.008 slew 0.086 (no limit)
   clocks func fast_1p32V_m40C: PASS, core_clk insertion 0.820-1.051 skew 0.231 slew 0.165 (no limit); reg_clk insertion 0.150-0.158 skew 0.008 slew 0.044 (no limit)
   sram hold func fast_1p32V_m40C: PASS, 600 pins, worst 0.072 ns at u_sector_buffers/channel[0].bank[1].u_sram/u_macro/A_DIN[28], 0 negative, 0 untimed, 119 delay cells, 0 hold buffers
   INFO utilization over the L of build/flow/results/ihp-sg13g2/jinsha_bch/signed/6_final.odb, fill left out, 51.1%
   frozen start: 8 SRAMs, 9254 Metal5 and 68 TopMetal1 supply wires, 60087 lines
   frozen final: 8 SRAMs, 9254 Metal5 and 68 TopMetal1 supply wires, 60087 lines
   own-frozen: PASS, SRAM places and supply wiring equal to build/flow/results/ihp-sg13g2/jinsha_bch/signed/6_final.odb
   sram_moved: planted: u_sector_buffers/channel\[0\].bank\[0\].u_sram/u_macro moved east by 0.48 um, own-frozen: FAIL, 2 lines differ
   strap_removed: planted: VDD Metal5 strap at 513980 1022780 removed, own-frozen: FAIL, 1 lines differ
   own-frozen-fault: PASS, the comparison fails on both faults

The lines above are the base's, except the frozen lines, which are the revision's. The revision's clock report reads the same tree within 1 ps. The mutant check left one survivor, bit 21 of the UNCORRECTABLE counter stuck at 0 (Status in the README). ``make release`` took 15 minutes, the two runs side by side, with DRC left to the main rules as the signoff command does at a release of this size (the ordinary runs took the extra rules too, 37 minutes of DRC). ``make handoff`` wrote the views of both revisions in 13 minutes, and ``make handoff-check`` passed on both. The picture ``layout.png`` is of this run's signed-off base.

Release 1.1
-----------

Release 1.1 recovers power at unchanged function, outline, floorplan, SRAM places, pins, grid and targets. Its RTL gates the register banks that hold their value in most cycles (Specification, Clock gating), its tree is built for power with branch balancing and chains ordered by clock gate (record Clock tree, sections Tree for power and Gated branches), and every SDC limits transitions to 0.75 ns.

First clean-checkout run
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 9237e17 built the base and its ECO round, and the base's sign-off run failed one check. The run was stopped while DRC, LVS and the mutants were still running and the revision was being built, so those results and the revision's were not seen.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 227 s
           fail slew/func/slow_1p08V_125C: 20 pins over; worst u_sector_buffers/channel[0].bank[3].u_sram/u_macro/A_DIN[8] 0.8504 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_0_u_reg_port/counter_clock/X 32 (at most 8), clkbuf_0_u_chien_search/sum_clock[0]/X 16 (at most 8)

Every other check that finished passed, among them slack, clocks, power, ir, gatesim, rtl, equiv and crossings. The power check's table of that run added up to 37.7 mW on the workload, against 69.7 mW in release 1.0.

Two causes were found. On ten gated nets whose registers lie close together (the counters, the search's sum and parity term branches and the remainder groups), the tree builder left out the levels between the root buffer and the leaf buffers, so the root drove 16 or 32 of them. ``post_cts.tcl`` now splits the loads of any tree buffer over the fanout limit by place into groups of at most 8, each behind a new buffer of the same cell; on the same placement this left no buffer over the limit and changed neither the hold buffers (319) nor the setup slack by more than 7 ps. The SRAM data and mask pins were driven by ``sg13g2_buf_1`` cells that the ECO stage's own repair had put at the far end of 330 um wires, timed there on estimates:

.. code-block:: text

   net of channel[0].bank[3] A_DIN[8]
     load_slew28370 sg13g2_buf_1 X OUTPUT 777.12 1459.08
     u_sector_buffers/channel[0].bank[3].u_sram/u_macro A_DIN[8] INPUT 446.88 1277.64
     u_sector_buffers/channel[0].bank[1].u_sram/u_macro A_DIN[8] INPUT 446.88 1474.2

The ECO stage now gives each SRAM input pin whose slew at the slow corner is over the SRAM's limit less the margin a ``sg13g2_buf_4`` of its own beside it, before its repair and while every net still carries sign-off's parasitics. Both fixes went into commit 03b7620, whose clean-checkout run is the release run below.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 3eecb68 and was followed in the same checkout by ``make release``, ``make handoff`` and ``make handoff-check``, which all passed. The release runs took DRC without the kit's extra rules, as the signoff command does at a release of this size, and the ordinary runs took them and passed. Synthesis to the base GDS took 49 minutes on 8 threads, the base's ECO stage with its extraction 18, the revision's build 11, and the two sign-off runs, side by side on 7 threads each, about 35. ``make signoff`` ended after 113 minutes.

.. code-block:: text

   [INFO FLW-0850] 52 SRAM input pins over 0.48 ns given a buffer of their own.
   [INFO FLW-0851] 9 new buffers on nets over 150 um given sg13g2_buf_4.
   [INFO FLW-0842] routed: 99 inserted, 27 resized, 0 removed, 0 with pins swapped, 126 of 71313 instances changed (0.177%); 55 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [INFO FLW-0842] routed: 0 inserted, 3 resized, 0 removed, 0 with pins swapped, 3 of 71412 instances changed (0.004%); 0 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS jinsha_bch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS jinsha_bch-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff-check build/handoff/base: PASS
   handoff-check build/handoff/eco: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - base, 7.6 ns
     - revision, 7.3 ns
   * - setup slack, func, slow, typical and fast corners
     - +1.134, +2.167, +2.665 ns
     - +0.837, +2.017, +2.516 ns
   * - hold slack, func, slow, typical and fast corners
     - +0.271, +0.154, +0.070 ns
     - +0.271, +0.154, +0.072 ns
   * - setup and hold slack, shift, worst
     - +17.497, +0.070 ns
     - +17.497, +0.072 ns
   * - clock latency, skew, port skew (slow corner)
     - 2.378 ns, 0.393 ns, 0.116 ns
     - 2.377 ns, 0.394 ns, 0.118 ns
   * - clock pin slew, typical corner
     - 70 ps
     - 70 ps
   * - pins over 0.75 ns at the slow corner (``make own-slews``)
     - 0, worst 0.637 ns
     - 0, worst 0.616 ns
   * - static IR drop, power on the workload
     - 0.10% (1.17 mV), 37.9 mW
     - 0.10% (1.22 mV), 39.4 mW
   * - cells after synthesis, placed, cell area
     - 55,030, 71,404, 1,161,642 um2
     - 55,030, 71,404, 1,161,648 um2

The goals passed in both runs: the sector cycles (1,028), the verdict latency (3), ``die_area_um2`` (4,162,378.752 um2), ``power_mw`` against 54.0, and the revision's period of 7.3 ns. Power by part and unit is in the README, section Release 1.1, and in ``make own-power``'s tables of this run. Before and after, at the slow corner with each run's own parasitics (``make own-slews``), the base had 5,297, 1,678 and 175 pins over 0.75, 1.0 and 1.5 ns in release 1.0 and none in release 1.1. The own checks passed on both revisions: scan shift through all 8 chains (7,567 flip-flops), the four-state simulation, the clock report (``core_clk`` skew 0.413 ns slow and 0.209 ns fast), SRAM input hold (600 pins, worst +0.080 ns, 117 delay cells), the floorplan check on the final layout (51.0% over the L with fill left out) and ``make own-frozen`` on the revision.

``lock`` is not applicable in a checkout that has no locked folder beside it; ``signoff lock`` in the working checkout printed ``LOCK PASS``. ``record`` is not applicable in the run that wrote ``runs/signoff.csv``.

Spare base
----------

The base and the timing revision were rebuilt with the spare cells (record Spare cells) and the new branch balance (record Clock tree, section Spare gates and SRAM chains). ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 55b4a19, with a copy of the locked folder beside it, so that the sign-off command judged ``lock`` too. It was followed in the same checkout by ``make release`` and ``make handoff``. The run built revision A1 as well, whose patch stage stopped on the antenna rule (record Revision A1), so ``make signoff`` and ``make release`` ended with a failure on A1 and no release was made from the run. ``make release`` gave SIGNOFF PASS with the release bars for the base (30 passed) and the timing revision (31 passed), with ``lock`` and ``record`` judged. ``make handoff`` of that commit waits for A1's database before any view and was stopped, so no hand-off views were written.

.. code-block:: text

   [INFO FLW-0833] 49 spare clock gates hung above the leaves.
   [INFO FLW-0848] 16 clock pins over 0.140 ns at the typical corner, 2 clock buffers inserted.
   [INFO FLW-0842] routed: 93 inserted, 35 resized, 0 removed, 0 with pins swapped, 128 of 72314 instances changed (0.177%); 75 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [INFO FLW-0842] routed: 0 inserted, 2 resized, 0 removed, 0 with pins swapped, 2 of 72407 instances changed (0.003%); 0 reconnected, 0 moved
   SIGNOFF PASS jinsha_bch-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote the figures of both to ``runs/signoff.csv``, which now holds those of commit 55b4a19 in place of release 1.1's. The first four lines are the base's, the last two the timing revision's at 7.3 ns, with setup slack +0.694 ns at the slow corner, hold slack +0.061 ns at the fast one and 39.7 mW. The own checks and the power report passed on both, and ``make own-frozen`` found the SRAM places and supply wiring of the timing revision equal to the base. The 16 clock pins over the limit were those of the two ``reg_clk`` spare groups, whose gates drive eight flip-flops each, and the ECO stage put a buffer behind each of the two gates.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - spare base
   * - setup slack, func, slow, typical and fast corners
     - +1.134, +2.167, +2.665 ns
     - +0.994, +2.074, +2.599 ns
   * - hold slack, func, slow, typical and fast corners
     - +0.271, +0.154, +0.070 ns
     - +0.276, +0.158, +0.061 ns
   * - power on the workload, typical corner
     - 37.9 mW
     - 38.2 mW, of which the spares 0.10 mW
   * - static IR drop
     - 0.10%
     - 0.13%
   * - placed instances
     - 71,404
     - 72,399
   * - hold buffers after the tree and global routing
     - 332
     - 271
   * - ``core_clk`` insertion and skew at the registers, slow corner (``make own-clocks``)
     - 2.269 to 2.682 ns, 0.413 ns
     - 2.294 to 2.851 ns, 0.556 ns
   * - ``core_clk`` insertion and skew, fast corner
     - 0.951 to 1.160 ns, 0.209 ns
     - 0.990 to 1.250 ns, 0.260 ns
   * - ``reg_clk`` skew, slow and fast corners
     - 0.026, 0.009 ns
     - 0.297, 0.128 ns
   * - stages from an SRAM clock pin to its tap
     - 1 to 10
     - 1 to 3
   * - SRAM clock-pin slew, slow and fast corners
     - 0.038 to 0.059, 0.017 to 0.025 ns
     - 0.039 to 0.063, 0.017 to 0.028 ns
   * - SRAM input hold slack, fast corner (``make own-sram-hold``)
     - +0.080 ns
     - +0.105 ns

The release 1.1 figures are those of its release run (section Release 1.1), and its SRAM stages and slews come from ``make own-clocks`` on that run's database. Every target of release 1.1 holds in the spare base except the clock skew. The latest ``core_clk`` registers are the spare flip-flops, one gate delay below the leaves, and the ``reg_clk`` skew follows the two buffered ``reg_clk`` spare groups. Neither skew enters a check of the signoff command, which passed ``clocks`` and ``slack`` in both modes at every corner.

Spare base, run of commit 5a8d1b3
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again in a clean checkout of commit 5a8d1b3, with a copy of the locked folder beside it, followed by ``make release`` and ``make handoff`` in the same checkout. The inputs of the base and the timing revision were those of commit 55b4a19, and both came out the same: every figure of the two sign-off reports equals that of the run of commit 55b4a19 except the simulator's run time.

.. code-block:: text

   SIGNOFF PASS jinsha_bch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jinsha_bch-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL jinsha_bch-a1 (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

A1's patch stage ran its routing attempts as in the scratch runs and routed at the fifth (record Revision A1, section Port buffers and the routing layers). Its checks passed in that checkout: the patch verification (16,662 endpoints on fresh patterns, 48 proven whole), the wire comparison (196 nets changed, none outside the patch, no cell moved), ``make a1-crossing`` (the five REFRESH_LEVEL payload paths end on the payload bound without a hold check, and the check fails with the timing revision's constraints alone) and ``make a1-bench-revision`` (A1's testbench fails on the timing revision's netlist in the refresh checks alone). A1's sign-off, with ``lock`` judged, failed on ``electrical`` and ``slack`` with the figures of the scratch run: 223 pins over the slew limit at the slow corner (worst 2.84 ns), 2 over capacitance (387.5 fF), 9 over fanout (13) and setup -3.084 ns, from ``refresh_level_copy[3]`` to ``refresh``. Every other check passed, ``lock``, ``frozen``, ``equiv``, ``drc`` and ``lvs`` among them. A1's hold slack is +0.060 ns at the fast corner and its power on the workload 39.9 mW, against the timing revision's 39.7 mW. The run wrote A1's figures to ``runs/signoff.csv`` beside those of the base and the timing revision, which were unchanged. The rows ``jinsha_bch-a1:electrical`` and ``jinsha_bch-a1:slack`` of ``signoff/pending``, added after this run, hold its misses.

``make release`` in the same checkout gave SIGNOFF PASS with the release bars for the base (30 passed) and the timing revision (31 passed), with ``lock`` and ``record`` judged, and SIGNOFF FAIL for A1 (29 passed; failed: slack, electrical). ``make handoff`` wrote the views of all three. Its check passed on the base's and the timing revision's views and failed on A1's: it expected ``rp_wdata[12:8]`` to have no timing arc, as in the base, while A1 reads them into REFRESH_LEVEL. The check now takes the unread bits of each revision (``scripts/handoff/check.tcl``, ``HANDOFF_UNREAD_WDATA``); run by hand on that run's views afterwards, it passed on all three.


Unread write-data bits
----------------------

The ``structure`` check fails on an input bit that the final netlist never reads unless an ``[[allow]]`` entry lists it, and the signoff command takes a bus's name as every bit of the bus. The shared design file (``signoff/jinsha_bch_design.toml``) held one such entry, ``rp_wdata``, so each configuration also waived the bits that its design reads: ``rp_wdata[1:0]`` (CTRL and the STATUS clear) in all three, and ``rp_wdata[12:8]`` (REFRESH_LEVEL) in revision A1. An unwired buffer of A1's patch on one of those bits, or an RTL edit that left one unread, would have passed.

The entry now lives in each configuration and names single bits: ``rp_wdata[2]`` to ``rp_wdata[31]`` in the base and the timing revision, and ``rp_wdata[2]`` to ``rp_wdata[7]`` with ``rp_wdata[13]`` to ``rp_wdata[31]`` in A1. The shared file holds no ``[[allow]]`` entry, and no other configuration file had one.

``signoff run CONFIG --only structure`` on the final databases of a development build from committed files, in a working checkout of commit b0245e7 (the flow's inputs are those of commit 213c4f2; A1's patch routed at its tenth attempt with 145 spares and 269 nets changed, as in the record Revision A1):

.. code-block:: text

   jinsha_bch      PASS  structure    7 of 7 items passed   note: unread inputs that are listed: 30
   jinsha_bch-eco  PASS  structure    7 of 7 items passed   note: unread inputs that are listed: 30
   jinsha_bch-a1   PASS  structure    7 of 7 items passed   note: unread inputs that are listed: 25

Two probes, each with a throw-away copy of a configuration that pointed at another revision's database, show the narrowed entries failing where the bits they leave out are unread, or where they list a bit that is read:

.. code-block:: text

   A1's entry on the timing revision's database:
     fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": rp_wdata[10], rp_wdata[11], rp_wdata[12], rp_wdata[8], rp_wdata[9]
   the timing revision's entry on A1's database:
     fail listed: 5 [[allow]] names that match no finding: unread_input rp_wdata[8], ..., unread_input rp_wdata[12]

No layout was run for this change. A whole sign-off run of the base with its new configuration, on the same database, gave ``SIGNOFF PASS jinsha_bch: 30 passed``; the timing revision's and A1's other checks were not run on these databases.
