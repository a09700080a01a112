Integration
===========

Jinsha-BCH is placed once per NAND channel, next to that channel's flash sequencer. It takes the sequencer's sector stream, returns a clean or dirty verdict within 5 cycles of each sector's last beat, and sends the corrected sectors across the die to the host side. These notes give the chip team what it needs to place, connect and time the block. The ports and registers are specified in Interface, and the sizes behind the figures below are derived in the Specification.

Outline and neighbour
---------------------

The block is an L, a rectangle of about 1.6:1 (east-west to north-south) with its southwest quarter left out. The flash sequencer sits in that notch, against the two inner edges of the L. The notch contains no rows, cells, wires or straps of the block, so the sequencer may use every layer there.

The outline was fixed at RTL freeze for 46% utilization over the L (Specification, Outline). The die is 2,572.80 um by 1,617.84 um and the notch 1,276.32 um by 797.58 um, so the L's north edge is 2,572.80 um, its east edge 1,617.84 um, its south edge 1,296.48 um and its west edge 820.26 um. The plan's first estimate was about 2.26 mm by 1.41 mm for the core, and the difference comes from a synthesized cell area well above that estimate.

Over the block the chip may route only on TopMetal2. The block uses Metal1 to Metal5 for signals and Metal1, Metal5 and TopMetal1 for its grid, and the SRAMs in the northwest quarter obstruct Metal1 to Metal4.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - side
     - ports
   * - notch, north inner edge, near the inner corner
     - flash stream (``fs_tdata``, ``fs_tvalid``, ``fs_tlast``, ``fs_tready``)
   * - notch, east inner edge, near the inner corner
     - verdict (``fs_verdict_valid``, ``fs_verdict_dirty``)
   * - east edge
     - host stream (``hs_*``)
   * - north edge
     - register port (``rp_*``), clocks, resets and scan ports

The pin counts, layers and positions along each edge are in the Specification, section Pins. The flash stream and verdict pins start 20 um from the inner corner, so the sequencer's own pins should sit opposite them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional mode
     - scan shift mode
   * - ``core_clk``
     - the channel clock shared with the flash sequencer and the host-side logic
     - 7.6 ns, 7.3 ns in the ECO revision
     - 40 ns
   * - ``reg_clk``
     - the controller's register bus clock, asynchronous to ``core_clk``
     - 25 ns
     - 40 ns

Both streams and the verdict are synchronous to ``core_clk`` with no crossing inside the block, so the flash sequencer and the host-side logic must run on the same clock. The port delays of the block are referred to the clock at one of its registers that sits at the mean insertion delay of the block's tree. The chip's clock tree must therefore reach the neighbours' registers at that same time. The insertion delay of ``core_clk`` to the registers is 2.269 ns to 2.682 ns at the slow corner and 0.951 ns to 1.160 ns at the fast corner, and that of ``reg_clk`` 0.852 ns to 0.878 ns and 0.370 ns to 0.378 ns (``make own-clocks`` on the signed-off base of the release 1.1 run, commit 3eecb68). The ECO revision keeps that tree. Inside the block, 97 clock gates clock most of the flip-flops (Specification, Clock gating), and their branches are balanced against the free registers after the tree.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously, together or each alone. The block synchronizes their release in its own domains, so the chip needs no reset synchronizer of its own for them. Each reset must be held low for at least 4 cycles of ``reg_clk`` and at least 8 cycles of ``core_clk``, with both clocks running. What each reset alone does to the streams and the register port is given in Interface, section Resets.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - test mode, in which the reset pins drive the flip-flops directly
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains, 0 to 6 on ``core_clk`` and 7 on ``reg_clk``

``scan_en`` and ``scan_mode`` are held at 0 in functional operation. Shift runs at 25 MHz on both clocks, and the constraints leave half of the shift period to the tester side of ``scan_in`` and ``scan_out``. The chains are stitched by location during layout. In the signed-off base of release 1.0, chains 0 to 6 hold 1,072 to 1,074 flip-flops each and chain 7 holds 51, 7,563 in all (``make own-scan``, same run). The gated RTL synthesizes to 7,570 flip-flops against release 1.0's 7,566, so the chains of the next layout will be slightly longer. The ECO revision adds no flip-flop.

Spare cells
-----------

The base carries 1,275 spare cells in 51 groups, 47 spread over the standard-cell area on a grid of 245 um pitch and 4 beside the register port, so that a later functional change can be made in metal and via layers alone (Specification, Spare cells). Their 126 flip-flops are on the scan chains, 110 on chains 0 to 6 and 16 on chain 7, and are clocked only in scan shift until an ECO takes them into use.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its TopMetal1 straps, 2.2 um wide, which run north-south across the block with a pair every 75.6 um. The chip's TopMetal2 straps, running east-west, should cross every TopMetal1 pin and connect to it by vias. The static drop inside the block is held within 3% of the supply on each rail, analysed with the supply applied over the block's TopMetal1 pins. The chip's own drop, down to and along those pins between its TopMetal2 crossings, adds to this figure, so the chip's budget must leave the block its 3%. The sign-off run measures the drop on the routed block, and the run record Sign-off of the routed database keeps its figure. On the workload at the typical corner the block takes 37.9 mW at 7.6 ns and 39.4 mW at 7.3 ns, with a static drop of 0.10% on the worse rail (release 1.1 run).

I/O budgets
-----------

The block's constraints give the outside a fixed share of each clock period, for the neighbour's logic and the wiring to the pin. The block closes its own paths in the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - outside share of the period
     - driver assumed at inputs
     - load assumed at outputs
   * - ``fs_*``, flash stream and verdict
     - 40%
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``hs_*``, host stream and status
     - 50%
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``rp_*``, register port
     - 45%
     - ``sg13g2_buf_4``
     - 10 fF

The shares hold in both revisions, so the outside time shrinks with the clock in the ECO revision (Specification, Port budgets). Every output is driven by a flip-flop and every input except ``hs_tready`` is sampled by a flip-flop. ``rp_req``, ``rp_write`` and ``rp_addr`` also reach the enable of the clock gate in front of ``rp_rdata``. ``hs_tready`` drives the flip-flops of the output skid buffer.

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their signed databases, the base at 7.6 ns into ``build/handoff/base/`` and the ECO revision at 7.3 ns into ``build/handoff/eco/``. It depends on the flow, the ECO stages and the sign-off parasitics of each revision, so it builds from a clean checkout. The parasitics of the ECO revision are extracted for the hand-off by the sign-off command itself. The target ends with ``make handoff-check``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``jinsha_bch.gds``
     - final layout with the SRAMs, as signed off
   * - ``jinsha_bch.lef``
     - abstract for placement: outline, pins and obstructions
   * - ``jinsha_bch_slow.lib``, ``jinsha_bch_typ.lib``, ``jinsha_bch_fast.lib``
     - timing models of the functional mode at the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``jinsha_bch.v``
     - final netlist with scan, without fill cells
   * - ``jinsha_bch_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and port, for LVS at the top
   * - ``jinsha_bch_slow.spef``, ``jinsha_bch_typ.spef``, ``jinsha_bch_fast.spef``
     - sign-off parasitics of the three corners
   * - ``jinsha_bch_func.sdc``, ``jinsha_bch_shift.sdc``
     - constraints of the functional and scan shift modes

Abstract
~~~~~~~~

The signal pins are on Metal2 and Metal3, on the edges given under Pins. The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps described under Power. The abstract has no supply pin on Metal5, because the chip connects to the block on TopMetal1 only. Every layer up to TopMetal1 is obstructed over the whole L, and TopMetal2 is left free over the block for the chip's straps and wires. The L is also given as an obstruction on the OVERLAP layer, and the notch is free on every layer, so that the flash sequencer can be placed in it. OpenROAD's ``write_abstract_lef`` obstructs every layer of the notch and only the drawn shapes over the block, so its obstructions are replaced by these.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` from the routed database with the sign-off SPEF of its corner and the functional constraints of the revision, in an OpenROAD session with only that corner's Liberty loaded. Clocks are propagated with a source latency of 0. Each clock pin therefore carries the block's insertion delay as its minimum and maximum clock tree path, and the clock-to-output, setup and hold figures count from the clock pin. The inputs have no driving cell, so the top's own drivers count. Each output pin carries the capacitance of the block's output net, which the top adds to the load. The supply pins are ``pg_pin`` groups at the corner's voltage.

The models must be timed with propagated clocks, because with an ideal clock OpenSTA takes the clock tree path out of the clock-to-output arcs. They hold no on-chip variation, since ``write_timing_model`` does not apply ``set_timing_derate``. The top's derates apply to the block's delay arcs as to any cell, but the setup and hold figures of the inputs contain no derate of the paths inside the block.

Every input and output has at least one arc, except those below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - reason
   * - ``scan_en``, ``scan_mode``
     - held at 0 by the case analysis of the functional mode
   * - ``rp_wdata[31:2]``
     - read by no register (Interface, section Register port)

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

The SPEF files use ``|`` as the hierarchy divider, and the names of the nets behind clock gates contain plain slashes, as in the netlist. OpenSTA reads them onto ``jinsha_bch.v`` as they are. In an OpenROAD session on the database, the escaped slashes that the tree builder left in those names must be taken out and the path divider set to ``|`` while the SPEF is read. Every net with a load is annotated at every corner. Drivers without a load, such as the unread bits of ``rp_wdata``, have no parasitics.

Constraints
~~~~~~~~~~~

The source constraints refer the port delays to the clock at a register near the mean insertion delay of the block's tree. That register is picked from the routed database by ``at_mean_arrival``, a procedure that comes with the sign-off command, so the source files give these delays only with that command and the database. The hand-off files are therefore written by ``write_sdc`` after the source constraints are read on the routed database with all three corners loaded, and each port delay names its reference register in ``-reference_pin``. At the top, those pins and the other instance names need the block's instance path as a prefix.

The written files keep every constraint, but lose the comments and the derivation of the figures. Port budgets appear as times (3.04 ns is 40% of 7.6 ns), patterns as lists of objects, and the reasons for the exceptions remain in the source constraints. Both revisions use the same source constraints for scan shift, so their written files differ only where the ECO changed the database, as in the choice of reference registers.

Check
~~~~~

``make handoff-check`` reads the views of each revision as the top would, in OpenSTA. It fails unless:

- every view exists and is not empty,
- the abstract's pins equal the ports of the netlist with supplies, with the same directions, and both supply pins are on TopMetal1,
- each model has the cell ``jinsha_bch`` with pins equal to the ports, and an arc on every pin except those listed above,
- every loaded net of the netlist is annotated from each SPEF,
- both SDC files read onto the netlist without a warning.

``make handoff-check-fault`` runs the check on a copy of the base views whose abstract has lost the pin ``rp_ack``, and passes only when the check fails on that pin.

``make handoff`` wrote the views of both revisions from the release 1.0 run of commit 908b9f6 in 13 minutes, beside the release runs, and ``make handoff-check`` passed on both.

Revision A1
-----------

Revision A1 is the ECO revision with a read-refresh flag for the firmware, wired from the spare cells in metal and via layers alone. It runs at 7.3 ns, and its cells, pins and outline are those of the ECO revision. It is built, and ``make handoff`` writes its views to ``build/handoff/a1``, but it is not signed off: it misses the slew limits and setup at the slow corner (README, Status), so its views are not for use in a chip. Two registers change, and every other register and port behaves as in the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 42

   * - register
     - bits
     - base and ECO revision
     - revision A1
   * - CTRL (0x00)
     - 12:8
     - read 0, writes ignored
     - REFRESH_LEVEL, read and write, reset 0, with 0 turning the flag off
   * - STATUS (0x01)
     - 1
     - read 0, writes ignored
     - REFRESH, write 1 to clear, set by a correctable sector sent to the host with an error count of REFRESH_LEVEL or more

The rules of the flag are in Interface, section Revision A1. ID is the same in every revision. Firmware tells A1 apart by writing a nonzero REFRESH_LEVEL to CTRL and reading CTRL back. A1 returns the level, while the base and the ECO revision return 0 in bits 12:8. Firmware that writes 0 to those bits sees the flag off in A1. In A1, ``rp_wdata[12:8]`` load REFRESH_LEVEL, so the write data bits that no register reads are ``rp_wdata[31:13]`` and ``rp_wdata[7:2]``.

SRAM model caveat
-----------------

Every timing figure that involves the SRAMs rests on the kit's timing views of ``RM_IHPSG13_1P_256x32_c2_bm_bist``. These include the read path margin of about 1.2 ns at 7.3 ns and the hold of about 0.9 ns at the SRAM inputs. The SRAM fast view is characterized at -55 C while the standard-cell fast corner is at -40 C, so fast-corner hold at the SRAM pins pairs two different temperatures. Figures that depend on these views are estimates until the SRAM timing is confirmed for the chip.
