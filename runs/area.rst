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

Frozen RTL
----------

Cells, flip-flops and clock gates by unit of the frozen RTL at P = 8, read from the synthesized database of a clean-checkout ``make signoff`` (``build/flow/results/ihp-sg13g2/jinsha_bch/base/1_synth.odb``) by ``make flow-unit-cells``, which runs ``scripts/unit_cells.tcl``. The synthesis buffers are removed here, and flip-flops are counted before the scan swap. The ``sector_buffers`` row includes its 8 SRAMs.

.. code-block:: text

   unit                    cells    flops  gates macros
   top                         9        0      0      0
   u_bm_solver             14871     2054     53      0
   u_chien_search          18623     1142      0      0
   u_core_reset                7        2      0      0
   u_error_list             6077      995      0      0
   u_reg_port               1710      256      0      0
   u_reg_reset                 7        2      0      0
   u_sector_buffers         1298      386      0      8
   u_stream_in               492       79      0      0
   u_stream_out             1977      406      0      0
   u_syndrome_unit         11245     2244      5      0

The 56,316 cells are 76% above the first estimate of about 32,000, and the 7,566 flip-flops 33% above its 5,700. The solver and the syndrome unit hold 57% of the flip-flops, mostly operand, window and queue registers added when they were pipelined for 7.6 ns. The placed layout has 7,563 flip-flops on the scan chains, as counted by ``make own-scan``.

