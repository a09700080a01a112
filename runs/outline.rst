Outline
=======

The outline follows the cell area at the floorplan, with scan flip-flops and without synthesis buffers, and the eight SRAMs at 46% utilization of the L (Specification, Outline). ``make flow-outline`` computes it from the synthesized netlist with ``flow/outline.tcl`` and writes ``flow/outline.mk``, which the flow reads until the outline is frozen.

The first version took the cell area from the Yosys cell report. On the placed design the floorplan check then read:

.. code-block:: text

   FAIL utilization over the L at floorplan 47.3% (46 +- 1)

The report counts one tie cell per module, but the floorplan step gives every tied pin a tie cell of its own (``RSZ-0042 Inserted 4905 tie sg13g2_tiehi instances``, 624 ``sg13g2_tielo``), most of them on the reset pins of registers without a reset. The RTL had also grown since the outline was written. ``flow/outline.tcl`` now reads the synthesized netlist, counts one tie cell per tied pin, drops the synthesis buffers and prices each flip-flop as its scan twin. On the netlist of 6,832 flip-flops its estimate was within 0.1% of the cell area that the macro step reported after the swap (967,763 against 967,502 um2).

The figures below are those of the netlist with 7,550 flip-flops.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells at floorplan
     - 1,001,148 um2 (7,550 scan flip-flops, 6,115 tie cells)
   * - synthesis buffers left out
     - 48,424 um2
   * - SRAMs
     - 395,908 um2
   * - core area at 46%
     - 3,037,078 um2
   * - core box, snapped to two rows and two sites
     - 2,552.64 um by 1,595.16 um (L 3,053,902 um2)
   * - die, with 10.08 um and 11.34 um margins
     - 2,572.80 um by 1,617.84 um, notch 1,276.32 um by 797.58 um
   * - northwest quarter of the core
     - 1,276.32 um by 797.58 um
   * - SRAM bank spare height above the notch
     - 129.86 um
   * - utilization over the L at floorplan, measured
     - 45.7%

.. list-table::
   :header-rows: 1

   * - outline from
     - netlist placed
     - utilization at floorplan
     - floorplan check
   * - cell report, first synthesis
     - the same
     - 46.7%
     - passed
   * - cell report, first synthesis
     - later RTL
     - 47.3%
     - failed
   * - synthesized netlist, 6,832 flip-flops
     - the same
     - 45.6%
     - passed
   * - synthesized netlist, 6,832 flip-flops
     - 7,530 flip-flops
     - 47.0%
     - failed
   * - synthesized netlist, 7,550 flip-flops
     - the same
     - 45.7%
     - passed

These figures belong to the RTL of the run in which they were taken and move with it until the RTL freeze.
