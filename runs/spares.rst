Spare cells
===========

The base on main carries 1,275 spare cells for metal-only changes (Specification, Spare cells), 23,096 um2, by ``make own-spares`` on the placed base of a development build with the spares of commit 8c9a206, whose register-port groups hold twelve strong buffers each. The figures below are of the base before that change, with six, 1,251 spare cells. They are added after global placement by ``flow/spares.tcl``, legalized with the rest and then held in place. The figures below are from ``make own-spares`` on the routed base, before its post-route ECO round, of a development build of the flow's stages in the working checkout with ``flow/spares.tcl`` of commit 7fb3d25, with the power of that build's base sign-off run (the run was stopped after 28 checks had passed, ``power`` among them, to free the machine; ``mutants``, ``drc``, ``gatesim`` and ``record`` had not ended). The full report is ``runs/spares-report.txt``. Earlier bases: the first spare base, with 1,043 cells in groups of one mix, was built and signed off in the clean-checkout runs of commits 55b4a19 and 5a8d1b3 (record Sign-off of the routed database, section Spare base), and the base with two strong buffers a grid group and 1,149 spares was built only in the working checkout (record Revision A1, section Patch on the register-port base).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - base
   * - groups
     - 47 on ``core_clk`` on a 245 um grid; beside the register port 2 on ``reg_clk`` and 2 on ``core_clk``
   * - spare cells
     - 1,251, 2.3% of the 55,030 synthesized cells; 905 of them gates, buffers and flip-flops (1.6%), with 295 tie cells and 51 clock gates
   * - spare flip-flops
     - 110 on ``core_clk`` (16 beside the register port), 16 on ``reg_clk``
   * - strong buffers (``sg13g2_buf_8``)
     - 212: four in each grid group, six in each register-port group
   * - cell area
     - 22,529 um2, 1.9% of the standard-cell area
   * - power on the workload, typical corner
     - 0.107 mW of the block's 38.2 mW (not split by cell here; in the first spare base 0.093 of its 0.101 mW were in the clock gates, whose clock pins toggle in every cycle)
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
     - 191 to 211
     - 226 to 250
     - 202, 237
   * - ``chien_search``
     - 196 to 218
     - 316 to 353
     - 210, 334
   * - ``error_list``
     - 190 to 212
     - 220 to 245
     - 202, 236
   * - ``reg_port``
     - 144 to 177
     - 174 to 201
     - 158, 179
   * - ``sector_buffers``
     - 407 to 434
     - 435 to 464
     - 415, 447
   * - ``stream_in``
     - 198 to 237
     - 220 to 244
     - 212, 237
   * - ``stream_out``
     - 196 to 247
     - 260 to 311
     - 214, 280
   * - ``syndrome_unit``
     - 186 to 209
     - 262 to 308
     - 201, 274
   * - reset synchronizers
     - 39 to 101
     - 39 to 101
     - 60 to 71

The register port's flip-flops spread over some 300 um, so its 95th percentile stays near 150 um although four groups lie at the mean of their positions.

The registers of ``sector_buffers`` lie beside the SRAM bank, which no group may come within 20 um of, so their nearest spares are about twice as far as those of the other units.

Four of the 126 spare flip-flops came out of the repairs as ``sg13g2_sdfrbpq_2`` (three of 110 in the first spare base). The flip-flops and their clock gates stay without ``dont_touch``, since the tree builder stops on a ``dont_touch`` sink, and the repairs after the tree resized those four, on the scan path. Marking them after the tree stopped the repair with RSZ-3009, an insertion with no loads to take on a net whose loads include a spare flip-flop's scan input. They remain free and usable spares, but the rule that no repair touches a spare does not hold for them.

The spares' clock gates draw power in every cycle, because their clock pins follow ``core_clk`` or ``reg_clk`` even while the gate is closed. They are 0.28% of the block's power.
