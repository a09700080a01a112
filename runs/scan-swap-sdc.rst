Scan swap and the floorplan SDC
===============================

The first floorplan of the full netlist (57,606 cells) stopped when the macro step read the SDC that the floorplan step had written:

.. code-block:: text

   [WARNING STA-0101] object '7.6000' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 328 STA-0562

The written file held ``set_max_delay -ignore_clock_latency -from 7.6000`` in place of the register port crossings. ``scan_replace`` had run in the floorplan step's own hook, and it replaces every flip-flop instance, so the exceptions that named ``u_reg_port`` registers pointed at deleted instances when ``write_sdc`` ran.

The swap moved to the hook ahead of macro placement (``flow/scan_replace.tcl``). The floorplan step now writes its SDC from the unswapped netlist, and later steps read that file, which binds to the scan flip-flops by their unchanged names.

.. list-table::
   :header-rows: 1

   * - swap in
     - 2_1_floorplan.sdc
     - floorplan
   * - floorplan hook
     - crossing exceptions lost
     - stopped at the macro step
   * - macro step hook
     - 16 exceptions as written
     - completed
