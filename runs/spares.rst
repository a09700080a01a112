Spare cells
===========

The base carries 1,043 spare cells for metal-only changes (Specification, Spare cells). They are added after global placement by ``flow/spares.tcl``, legalized with the rest and then held in place. The figures below are from ``make own-spares`` on the signed base of the clean-checkout run of commit 55b4a19 (record Sign-off of the routed database, section Spare base), with the power of that run's sign-off. The full report is ``runs/spares-report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - base
   * - groups
     - 47 on ``core_clk`` on a 245 um grid, 2 on ``reg_clk`` beside the register port
   * - spare cells
     - 1,043, about 1.9% of the 55,030 synthesized cells
   * - spare flip-flops
     - 94 on ``core_clk``, 16 on ``reg_clk``
   * - cell area
     - 17,052 um2, 1.5% of the standard-cell area
   * - power on the workload, typical corner
     - 0.101 mW of the block's 38.2 mW: 0.093 mW in the 49 clock gates, whose clock pins toggle in every cycle, 0.008 mW in the flip-flops, and leakage of 0.2 uW in all
   * - in use
     - none

.. list-table:: distance from the flip-flops of each unit to the nearest spare, over the cell types
   :header-rows: 1
   :widths: 28 24 24 24

   * - unit
     - 95th percentile (um)
     - worst (um)
     - flip-flop spare, 95th percentile and worst (um)
   * - ``bm_solver``
     - 192 to 211
     - 228 to 251
     - 199, 230
   * - ``chien_search``
     - 198 to 216
     - 312 to 353
     - 208, 322
   * - ``error_list``
     - 190 to 210
     - 222 to 243
     - 198, 228
   * - ``reg_port``
     - 152 to 181
     - 182 to 218
     - 158, 188
   * - ``sector_buffers``
     - 408 to 432
     - 435 to 462
     - 415, 444
   * - ``stream_in``
     - 202 to 231
     - 228 to 246
     - 202, 228
   * - ``stream_out``
     - 205 to 235
     - 267 to 300
     - 205, 267
   * - ``syndrome_unit``
     - 191 to 213
     - 265 to 309
     - 198, 284
   * - reset synchronizers
     - 37 to 116
     - 37 to 116
     - 60 to 71

The registers of ``sector_buffers`` lie beside the SRAM bank, which no group may come within 20 um of, so their nearest spares are about twice as far as those of the other units.

Three of the 110 spare flip-flops came out of the repairs as ``sg13g2_sdfrbpq_2``. The flip-flops and their clock gates stay without ``dont_touch`` until the tree is built, and the repairs after the tree resized those three, on the scan path. They remain free and usable spares, but the rule that no repair touches a spare does not yet hold for them.

The spares' clock gates draw power in every cycle, because their clock pins follow ``core_clk`` or ``reg_clk`` even while the gate is closed. They are 0.25% of the block's power.
