Timing ECO from sign-off parasitics
===================================

Sign-off extracts the routed database with OpenRCX and times the slow corner at 1.12 times the nominal capacitance. On the fanout trees of ``sg13g2_buf_1`` in ``bm_solver`` its slack came out up to 0.67 ns below the flow's final report, so no setup margin in the flow's own repair tracks it exactly. With a margin of 0.6 ns two endpoints still missed (record Sign-off of the routed database, section Setup margin of 0.6 ns):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.053471 ns (at least 0), u_bm_solver/iteration[2]$_DFFE_PN0P_/Q to u_bm_solver/square_source[5]$_DFF_P_/D; 2 of 15736 endpoints miss, by 0.1036 ns in all

The repair therefore moves to a stage after the routed base, which times the design with sign-off's own parasitics.

ECO stage
---------

``make signoff`` now runs these steps, each kept when the hash of its inputs is unchanged:

.. list-table::
   :header-rows: 1

   * - target
     - work
     - result
   * - ``eco-parasitics``
     - ``signoff run --only parasitics -D variant=base`` on the routed base
     - ``build/signoff/base/parasitics/CORNER.spef``
   * - ``flow-eco``
     - ``flow/eco.tcl`` in the ORFS variant ``signed``
     - ``6_1_fill.odb`` and ``6_1_fill.sdc``
   * - ``flow-eco-final``
     - ORFS ``do-6_report do-gds`` in that variant
     - ``6_final.odb``, ``6_final.gds``
   * - ``signoff``
     - the full ``signoff run`` and the own checks on the variant
     -

``flow/eco.tcl`` reads the base ``6_final.odb``, one SPEF for each sign-off corner and the flow SDC with the tree built, so that the port delays refer to the mean register arrival. It removes the fill and starts an incremental global route. Register clock pins whose slew at the typical corner exceeds 0.140 ns get a clock buffer of their own, and ``repair_design`` runs on the sign-off parasitics. Setup and then hold are repaired with margins of 0.1 ns and 0.05 ns. Only new and resized cells are legalized, since every other cell is locked. The wires of each net whose pins changed or moved are removed, and the design is routed again, filled and written. The stage logs the worst setup and hold slack at each corner before and after the repair and counts the changed instances. It fails above 5% changed instances, on any violation that the detailed router or the antenna check leaves, and on an unrouted net. The SDC, margins and variant are variables of ``flow/eco.mk``, so a later revision can run the same script with another SDC and variant.

The tree builder escapes the slashes in the names of the nets behind clock gates (``clkbuf_leaf_0_u_syndrome_unit\/u_queue\/g_entry\[4\].gated_clock``), and sign-off writes them without the escape. The script takes the escapes out before it reads the SPEF, so that every net is annotated, and puts them back before it writes the database.

Result
------

The stage was developed on the routed database that the record Sign-off of the routed database judged, the earlier netlist with the 0.6 ns margin, copied into a scratch build with a sign-off configuration of its own. The back end's work folder now holds a later database of the same netlist, routed with a setup margin of 0.8 ns, for which there are no sign-off parasitics. The timing before repair equals sign-off's:

.. code-block:: text

   [INFO FLW-0841] before, slow: worst setup -0.053 ns, worst hold 0.235 ns, setup TNS -0.104 ns
   [INFO FLW-0841] before, fast: worst setup 2.487 ns, worst hold 0.065 ns, setup TNS 0.000 ns
   [INFO FLW-0848] 0 clock pins over 0.140 ns at the typical corner, 0 clock buffers inserted.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO FLW-0842] routed: 0 inserted, 2 resized, 0 removed, 1 with pins swapped, 3 of 70478 instances changed (0.004%); 0 reconnected, 0 moved

No clock pin was over 0.140 ns and ``repair_design`` found nothing to mend. The repair sized ``u_bm_solver/fanout7719`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` on the ``iteration`` tree and ``u_sector_buffers/_1305_`` from ``sg13g2_nand2_1`` to ``sg13g2_nand2_2`` on the ``rd_data[10]`` select, and no hold repair was needed. The stage expected +0.231 ns at the slow corner, and sign-off measured +0.187 ns on the rerouted layout.

.. list-table::
   :header-rows: 1

   * - figure
     - routed base
     - ECO variant ``signed``
   * - setup slack, func, slow, typical, fast (ns)
     - -0.053, +1.895, +2.488
     - +0.187, +1.894, +2.487
   * - hold slack, func, slow, typical, fast (ns)
     - +0.235, +0.124, +0.065
     - +0.232, +0.121, +0.062
   * - setup and hold slack, shift, worst (ns)
     - +17.062, +0.065
     - +17.061, +0.062
   * - clock skew, port skew (ns)
     - 0.373, 0.136
     - 0.373, 0.137
   * - clock pin slew, typical corner (ps)
     - 140
     - 140
   * - cells resized, added, moved
     -
     - 2, 0, 1
   * - nets rerouted
     -
     - 203
   * - cell area (um2)
     - 1,190,397
     - 1,190,402
   * - placement, routing, antenna, drc, lvs, grid, macros
     - pass
     - pass
   * - equiv
     - failed, with no ``[[inserted]]`` entry then
     - pass

The flow's own final report of the variant, which reads its nominal extraction for both corners, gives +0.604 ns of setup and +0.059 ns of hold.

Run times
---------

On 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - sign-off parasitics of the base (``--only parasitics``)
     - 1.7 min
   * - ECO stage, in all
     - 10.7 min
   * - of which loading, SPEF, SDC and repair
     - 1 min
   * - of which detailed routing with pin access
     - 9.3 min
   * - final report and GDS
     - 3.3 min
   * - sign-off run on the variant (the checks below)
     - 46 min, of which DRC 46 min and LVS 11.5 min

The detailed router reran its first passes over the whole block and left 291 violations after the first, although only 7 nets had lost their wires. Sign-off counts 203 rerouted nets. A second ``make flow-eco-final`` with nothing changed kept all three stages in 0.3 s. After an edit of the sign-off configuration it extracted the base again and kept the ECO and the GDS, because the SPEFs had not changed.

A first run of the stage, before the clock-pin and ``repair_design`` steps were added, gave the same netlist and DEF. The sign-off figures above are from that run.

Open and unchecked
------------------

Sign-off ran ``--only timing,placement,macros,grid,routing,antenna,drc,lvs,equiv,frozen`` on the variant. All passed except ``frozen``, whose trial table kept placement, and the resized ``_1305_`` had moved by one row:

.. code-block:: text

   fail placement: 1 changes: u_sector_buffers._1305_ (was 576.48 1122.66 R0, is 576.48 1126.44 MX)

An ECO that resizes cells must be allowed to move them, so placement is not kept. With ports, logic, clock tree, pins, pin order and outline kept, ``frozen`` passed. A clock buffer from the slew step changes the clock tree, so that entry holds only while the step adds none. The function checks, gate simulation, rtl, structure, crossings, power, IR drop and the own checks were not run on the variant. The change limit was seen to fail with a limit of 0.001%, and the router check with ``DETAILED_ROUTE_ARGS`` set to ``-droute_end_iter 1`` (269 violations left). The antenna and unrouted-net checks of the stage have not been seen to fail.
