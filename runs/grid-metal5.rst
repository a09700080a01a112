Metal5 straps and the rail vias
===============================

With Metal5 straps in the core grid, ``pdngen`` stopped on the full floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 778.4600) - (2489.7600, 794.0200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 816.2600) - (2489.7600, 831.8200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each reported band is about 15 um tall and centred on a Metal5 strap. The Metal1 rails reach the TopMetal1 straps through via stacks that land on Metal5, and a strap that lies over a rail, or is wider than about 1.2 um, leaves no room for the landing beside it. The grid was built in one session for each strap setting on the placed macros (2_3_floorplan_tapcell.odb), with the SRAM grid present.

.. list-table::
   :header-rows: 1

   * - Metal5 strap width (um)
     - offset from the core edge (um)
     - position
     - PDN-0178 warnings
     - result
   * - none
     -
     -
     - 0
     - built
   * - 1.2
     - 18.9
     - over a rail
     - 41
     - PDN-0179
   * - 0.8
     - 18.9
     - over a rail
     - 41
     - PDN-0179
   * - 1.2
     - 20.19
     - midway between rails
     - 0
     - built
   * - 1.6
     - 19.99
     - midway between rails
     - 41
     - PDN-0179
   * - 2.0
     - 19.79
     - midway between rails
     - 41
     - PDN-0179

``flow/pdn.tcl`` places 1.2 um straps midway between rails (offset 5.5 rows less half a strap), two per 75.6 um. Static drop with this grid has not been analysed yet.
