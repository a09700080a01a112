Runs
====

Each row is one run of the flow on the netlist named in it, in order. Timing is at placement with estimated wires and ideal clocks: setup at the slow corner and hold at the fast corner, before hold repair. Overflow is that of a trial global route of the placed database. For a run that goes past placement, timing and area are those of the last stage named, with the flow's own repair included, and DRC is the detailed router's count. Cell area is the standard-cell area after placement, SRAMs left out.

.. list-table::
   :header-rows: 1
   :widths: 24 22 9 9 9 9 6 12

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, 6,746 flip-flops (record Scan swap and the floorplan SDC)
     - floorplan, stopped at the macro step (STA-0562)
     -
     -
     -
     -
     -
     -
   * - same netlist, Metal5 straps (record Metal5 straps and the rail vias)
     - floorplan, stopped at the grid (PDN-0179)
     -
     -
     -
     -
     -
     -
   * - same netlist, first placement
     - detailed placement
     - -7.37
     - -7,179
     - -0.48
     - not run
     -
     - not recorded
   * - 6,834 flip-flops, ``make flow-ci`` (record Supply pins of repair buffers)
     - detailed placement, flow checks failed (12,162 unconnected supply pins)
     -
     -
     -
     -
     -
     -
   * - same, supplies connected
     - detailed placement, early sign-off failed (``sdc`` 17 of 21)
     -
     -
     -
     -
     -
     -
   * - later RTL, outline of the first synthesis (record Outline)
     - detailed placement, floorplan check failed (47.3%)
     -
     -
     -
     -
     -
     -
   * - 6,832 flip-flops, outline from the netlist (record Placement, section Earlier RTL)
     - detailed placement
     - -8.30
     - -5,064
     - -0.51
     - 0
     -
     - not recorded
   * - pipelined RTL, 7,530 flip-flops, stock repair (record Long wires after placement)
     - detailed placement
     - -1.29
     - -132
     - -0.49
     - 0
     -
     - 1,042,121
   * - same, long wires split
     - detailed placement
     - +0.23
     - 0
     - -0.45
     - 0
     -
     - 1,053,370
   * - 7,550 flip-flops, outline regenerated (record Placement)
     - detailed placement, all flow checks and the floorplan check passed
     - +0.22
     - 0
     - -0.49
     - 0
     -
     - 1,054,486
   * - same, timing-driven global placement (record Timing-driven global placement)
     - detailed placement, all flow checks and the floorplan check passed
     - +0.92
     - 0
     - -0.37
     - 0
     -
     - 1,046,671

   * - commit b003717, every RTL unit pipelined, scan chains paired across the domain (``make test`` in a clean checkout)
     - detailed placement, all flow checks, the early sign-off and the floorplan check passed
     - +0.63
     - 0
     - -0.42
     - not run
     -
     - not recorded

   * - 7,550 flip-flops, outline regenerated, back end from its placed database (record Clock tree)
     - global route, timing from global-route parasitics
     - +0.079
     - 0
     - +0.092
     - 0
     -
     - 1,179,870
   * - same, SRAM diodes added after global routing (record Routing, section Diodes after global routing)
     - GDS, timing from the final report with extracted parasitics
     - -1.22
     - -4.18
     - +0.059
     - 0
     - 0
     - 1,188,080
   * - same, SRAM diodes before global routing and a 50% repair margin (record Routing, section Diodes before global routing)
     - GDS, timing from the final report with extracted parasitics
     - +0.043
     - 0
     - +0.063
     - 0
     - 0
     - 1,190,140

   * - same, sign-off of that database (record Sign-off of the routed database)
     - sign-off, 23 checks passed, setup missed
     - -0.410
     - -5.555
     - +0.064
     - 0
     - 0
     - 1,190,136
   * - same, setup margin 0.6 ns, sign-off (record Sign-off of the routed database, section Setup margin of 0.6 ns)
     - sign-off open, 23 checks passed, setup missed
     - -0.053
     - -0.104
     - +0.065
     - 0
     - 0
     - 1,190,397

   * - commit 53d7aa2, one-hot iteration position, setup margin 0.8 ns, ``make signoff`` in a clean checkout (record Sign-off of the routed database, section Current netlist from a clean checkout)
     - sign-off failed: SRAM input slew, two clock pins, stale pending rows
     - +0.009
     - 0
     - +0.068
     - 0
     - 0
     - 1,162,207

   * - earlier netlist, setup margin 0.6 ns, post-route ECO from sign-off parasitics, variant ``signed`` (record Timing ECO from sign-off parasitics)
     - sign-off of timing, layout, DRC, LVS and equivalence passed
     - +0.187
     - 0
     - +0.062
     -
     - 0
     - 1,190,402

   * - commit 53d7aa2, post-route ECO on the clean-checkout base, whole sign-off run (record Sign-off of the routed database, sections Post-route ECO and Whole sign-off run of the ECO result)
     - sign-off open, 29 checks passed, ``record`` pending
     - +0.916
     - 0
     - +0.067
     -
     - 0
     - 1,162,296

   * - commit d8da5b6, frozen RTL, ``make signoff`` in a clean checkout, base with the post-route ECO (record Sign-off of the routed database, section Frozen RTL from a clean checkout)
     - sign-off failed: four SRAM input pins over their slew limit
     - +0.992
     - 0
     - +0.067
     -
     - 0
     - 1,163,079

   * - same netlist, ECO revision trial at 7.3 ns on that base (record ECO revision at 7.3 ns, section Trial on the frozen RTL's first clean run)
     - sign-off failed: power workload at 7.6 ns, IR drop without power
     - +0.685
     - 0
     - +0.067
     -
     - 0
     - 1,163,094

   * - commits f6e4e17 and 415634a, ECO with a 20% slew margin, ``make signoff`` in a clean checkout, base (record Sign-off of the routed database, section Signed-off base and revision)
     - SIGNOFF PASS
     - +0.978
     - 0
     - +0.067
     -
     - 0
     - 1,163,137

   * - same run, ECO revision at 7.3 ns on the signed-off base (record ECO revision at 7.3 ns, section Signed-off revision)
     - SIGNOFF PASS, no instance changed
     - +0.678
     - 0
     - +0.067
     -
     - 0
     - 1,163,137

   * - commit 908b9f6, release 1.0, ``make signoff`` in a clean checkout, base (record Sign-off of the routed database, section Release 1.0)
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +0.978
     - 0
     - +0.067
     -
     - 0
     - 1,163,137

   * - same run, ECO revision at 7.3 ns
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``, no instance changed
     - +0.678
     - 0
     - +0.067
     -
     - 0
     - 1,163,137

   * - gated RTL of commit e5590d7, tree for power, chains by place, trial to global route (record Clock tree, section Gated branches)
     - global route, 1,091 hold buffers after the tree
     - +1.059
     - 0
     - +0.066
     - 0
     -
     - 1,171,560

   * - same RTL, branches balanced and chains ordered by clock gate, trial to global route (same section)
     - global route, 319 hold buffers after the tree
     - +0.882
     - 0
     - +0.104
     - 0
     -
     - 1,159,470

   * - commit 9237e17, ``make signoff`` in a clean checkout, base (record Sign-off of the routed database, section Release 1.1)
     - sign-off, FAIL on electrical (clock fanout, SRAM input slew); stopped before DRC, LVS and the revision
     - +1.160
     - 0
     - +0.052
     -
     -
     -

   * - commit 3eecb68, release 1.1, ``make signoff`` in a clean checkout, base (record Sign-off of the routed database, section Release 1.1)
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +1.134
     - 0
     - +0.070
     -
     - 0
     - 1,161,642

   * - same run, ECO revision at 7.3 ns
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``, 3 instances resized
     - +0.837
     - 0
     - +0.072
     -
     - 0
     - 1,161,648

The picture ``placement.png`` is of the timing-driven run, and ``layout.png`` of the signed-off base of the release run.
