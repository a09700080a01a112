Timing-driven global placement
==============================

Global placement ran with wirelength and routability alone until a trial with ``GPL_TIMING_DRIVEN = 1`` on the same floorplan (7,550 flip-flops). The placer then weights the nets of critical paths and sizes the design virtually between its iterations. The scan flip-flops are already swapped in by then and the chains are stitched after it, so the placer's buffer removal touches no scan connection, and the run completed without error in 240 s against about 140 s.

.. list-table::
   :header-rows: 1

   * - global placement
     - setup WNS (ns)
     - hold WNS (ns)
     - trial route usage
     - cell area (um2)
   * - wirelength and routability
     - +0.220
     - -0.485
     - 25.2%
     - 1,054,486
   * - timing-driven as well
     - +0.918
     - -0.367
     - 23.9%
     - 1,046,671

Both runs had no overflow and no slew, capacitance or fanout violation. The flow now places timing-driven, and the floorplan check passes on the result. The worst setup paths are now the 32-bit saturating counters of ``reg_port`` (17 levels).
