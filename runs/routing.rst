Routing
=======

Global routing runs on Metal2 to Metal5 with the layer adjustments of ``flow/fastroute.tcl``, and the detailed router takes the same range from the database. Before global routing ``flow/route.tcl`` puts an ``sg13g2_antennanp`` beside every SRAM input and beside every gate input that an SRAM output drives (1,488 diodes), because the SRAM abstract has no antenna values. The stock antenna repair then runs after global routing and after detailed routing.

First detailed route
--------------------

The first attempt passed the top layer to the router and stopped at once:

.. code-block:: text

   [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

Global routing already stores Metal2 to Metal5 in the database (``getMaxRoutingLayer`` reads 5), so the argument was dropped.

Diodes after global routing
---------------------------

In the first complete run the SRAM diodes were added after global routing, with an incremental route. Global routing had no overflow, and timing at that stage was met:

.. code-block:: text

   Total          1968125        528104           26.83%             0 /  0 /  0
   globalroute__timing__setup__ws 0.0785163
   globalroute__timing__hold__ws 0.0921253

Detailed routing ended with no violations in 34 minutes, after one antenna repair of 20 diodes. The final report, with extracted parasitics, then showed nine setup misses, 30 slew misses and 2 capacitance misses:

.. code-block:: text

   u_sector_buffers/rd_data[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.89   10.11   -1.22 (VIOLATED)
   u_sector_buffers/_1304_/Y               2.51    3.15   -0.64 (VIOLATED)
   u_sector_buffers/channel[0].bank[3].u_sram/u_macro/A_DIN[21]    0.60    0.67   -0.08 (VIOLATED)

Two causes were found. Seven of the nine misses end at the read data register of ``sector_buffers``. Their select gates sit in the pin channel of channel 0 and drive gates in channel 1, so the net must pass round the east end of the SRAM row between them. The global route of ``u_sector_buffers/_0178_`` already took that way, about 1.4 mm long, but its estimate stayed under the slew limit, so repair left the ``sg13g2_nor2_1`` that drives it alone. Extraction gave 0.25 pF and a slew of 3.15 ns. The SRAM input slews, just over the SRAM's 0.6 ns limit, came from the diodes themselves, which were added after the repair and so were never seen by it. The other two misses, in ``bm_solver``, were 0.01 ns.

Diodes before global routing
----------------------------

The diodes are now placed before global routing, so that its repair sees their load, and that repair keeps a slew and capacitance margin. At 30% the global route left two of the four read-select drivers as ``sg13g2_nor2_1`` on their 1.4 mm nets, and the run was stopped before detailed routing. At 50% the repair found 176 slew and 28 capacitance misses against the reduced limits, inserted 189 buffers in 149 nets and sized all four drivers up to ``sg13g2_nor2_2``:

.. code-block:: text

   repair_design -verbose -cap_margin 50 -slew_margin 50
   [INFO RSZ-0034] Found 176 slew violations.
   [INFO RSZ-0036] Found 28 capacitance violations.
   [INFO RSZ-0038] Inserted 189 buffers in 149 nets.

Detailed routing again ended with no violations, after one antenna repair of 12 diodes. Figures are from the stock final report, which reads one extracted SPEF for both corners.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew misses
     - capacitance misses
     - cell area (um2)
   * - diodes after global routing, no margin
     - -1.22
     - -4.18
     - +0.059
     - 30
     - 2
     - 1,188,080
   * - diodes before global routing, margin 50%
     - +0.043
     - 0
     - +0.063
     - 0
     - 0
     - 1,190,140

The read-select nets still run round the SRAM row. Placing that logic at the channel mouths would shorten them, which is a matter for the floorplan.

Run times
---------

Times on 4 threads, for the last run on the placement of 7,550 flip-flops:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - clock tree and repair
     - 2 min
   * - global route, repair and antenna repair (pin access 3.5 min)
     - 10.5 min
   * - detailed route, 4 passes and one antenna round
     - 38 min
   * - fill, final report with extraction, GDS
     - 5 min

The routed design has 3,847,443 um of signal wire and 454,870 vias, with no wire above Metal5.
