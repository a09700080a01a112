Spare cells
===========

The base carries 1,149 spare cells for metal-only changes (Specification, Spare cells). They are added after global placement by ``flow/spares.tcl``, legalized with the rest and then held in place. The figures below are from ``make own-spares`` on the routed base, before its post-route ECO round, of a development build of the flow's stages in the working checkout at commit b59caec, with the power of that build's base sign-off (``signoff run`` of the base after its ECO round: 29 checks passed, and ``record`` failed only because its setup slack of +1.162 ns differs from the recorded one). No clean-checkout run has been made of this base. The full report is ``runs/spares-report.txt``. The first spare base, with 1,043 cells in groups of one mix, was built and signed off in the clean-checkout runs of commits 55b4a19 and 5a8d1b3 (record Sign-off of the routed database, section Spare base).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - base
   * - groups
     - 47 on ``core_clk`` on a 245 um grid; beside the register port 2 on ``reg_clk`` and 2 on ``core_clk``
   * - spare cells
     - 1,149, 2.1% of the 55,030 synthesized cells
   * - spare flip-flops
     - 110 on ``core_clk`` (16 beside the register port), 16 on ``reg_clk``
   * - cell area
     - 20,254 um2, 1.7% of the standard-cell area
   * - power on the workload, typical corner
     - 0.106 mW of the block's 38.1 mW (not split by cell here; in the first spare base 0.093 of its 0.101 mW were in the clock gates, whose clock pins toggle in every cycle)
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
     - 195 to 212
     - 234 to 244
     - 200, 229
   * - ``chien_search``
     - 201 to 219
     - 312 to 353
     - 209, 322
   * - ``error_list``
     - 194 to 211
     - 224 to 243
     - 199, 228
   * - ``reg_port``
     - 150 to 174
     - 174 to 200
     - 156, 181
   * - ``sector_buffers``
     - 409 to 434
     - 437 to 463
     - 414, 445
   * - ``stream_in``
     - 207 to 240
     - 224 to 253
     - 201, 231
   * - ``stream_out``
     - 210 to 244
     - 264 to 310
     - 204, 267
   * - ``syndrome_unit``
     - 189 to 207
     - 261 to 296
     - 197, 280
   * - reset synchronizers
     - 37 to 86
     - 37 to 86
     - 60 to 71

The register port's flip-flops spread over some 300 um, so its 95th percentile stays near 150 um although four groups lie at the mean of their positions.

The registers of ``sector_buffers`` lie beside the SRAM bank, which no group may come within 20 um of, so their nearest spares are about twice as far as those of the other units.

Four of the 126 spare flip-flops came out of the repairs as ``sg13g2_sdfrbpq_2`` (three of 110 in the first spare base). The flip-flops and their clock gates stay without ``dont_touch``, since the tree builder stops on a ``dont_touch`` sink, and the repairs after the tree resized those four, on the scan path. Marking them after the tree stopped the repair with RSZ-3009, an insertion with no loads to take on a net whose loads include a spare flip-flop's scan input. They remain free and usable spares, but the rule that no repair touches a spare does not hold for them.

The spares' clock gates draw power in every cycle, because their clock pins follow ``core_clk`` or ``reg_clk`` even while the gate is closed. They are 0.28% of the block's power.
