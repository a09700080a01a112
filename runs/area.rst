Area by module
==============

Cell counts and areas of commit b003717 at P = 8, from the flow's hierarchical synthesis (``make flow-synth``, report ``synth_stat.txt``), before the scan swap and with the synthesis buffers still in. Flip-flops are counted at their plain size here. The SRAMs are left out of the ``sector_buffers`` row.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area (um2)
   * - ``chien_search`` (with the parity evaluator)
     - 18,554
     - 265,896
   * - ``bm_solver``
     - 15,152
     - 226,906
   * - ``syndrome_unit`` (with the remainder queue)
     - 11,250
     - 213,909
   * - ``error_list``
     - 6,009
     - 94,010
   * - ``stream_out``
     - 2,007
     - 34,269
   * - ``sector_buffers`` without the SRAMs
     - 1,298
     - 26,672
   * - ``reg_port``
     - 1,710
     - 25,183
   * - ``stream_in``
     - 472
     - 7,205
   * - reset synchronizers and top
     - 23
     - 355
   * - total standard cells
     - 56,475
     - 894,404

The plan estimated 700,000 um2 of standard cells with scan flip-flops (about 5,700 scan flip-flops at 63.5 um2 and 330,000 um2 of logic). The netlist has 7,550 flip-flops, and the outline derivation (record Outline) prices them as scan flip-flops, adds one tie cell per tied reset pin and drops the synthesis buffers, which gives 957,424 um2 at the floorplan, 37% over the plan. The difference lies mainly in three places: the solver's fold (operand registers and selection, about 6,000 cells beyond its twelve multipliers), the flip-flops added when the solver and the queue were pipelined for 7.6 ns (1,615 to 2,030 in the solver), and the tie cells that IHP's reset pins need on registers without a reset. The outline follows the measured area at 46% utilization, so the die grew to 2.57 mm by 1.62 mm against the plan's 2.26 mm by 1.41 mm.
