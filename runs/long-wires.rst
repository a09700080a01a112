Long wires after placement
==========================

With the stock placement repair alone, the placed block (RTL of 7,530 flip-flops) met every data path but missed the recovery checks of the reset trees, and the placement report listed slew violations at the SRAM inputs:

.. code-block:: text

   u_core_reset -> u_bm_solver                      worst   -1.288 ns  levels  13  endpoints 239
   u_sector_buffers/channel[1].bank[2].u_sram/u_macro/A_DIN[8]    0.60    2.00   -1.40 (VIOLATED)

``repair_design`` had split the reset nets of about 7,000 flip-flops into trees of ``sg13g2_buf_1`` on wires of up to 1.4 mm, and it left each channel-mouth write net, which runs across both SRAM columns to eight macro pins, on one ``sg13g2_buf_1`` with 0.23 pF of load. The SRAM pins allow 0.6 ns of slew at the slow corner and 0.38 ns at the fast one. There were 223 such violations, all on ``A_DIN``, ``A_ADDR`` and ``A_BM``. A second ``repair_design`` with the same arguments fixed 36 other nets and none of these.

Three remedies were tried on the same resized database, each timed at the slow corner with the functional SDC.

.. list-table::
   :header-rows: 1

   * - second pass after the stock repair
     - buffers added
     - slew violations
     - setup WNS (ns)
     - setup TNS (ns)
   * - none
     - 0
     - 223
     - -1.18
     - not recorded
   * - reset tree buffers swapped for sg13g2_buf_4 (369)
     - 0
     - 223
     - -0.03
     - -0.03
   * - ``repair_design -slew_margin 20``
     - 140
     - 3
     - -1.18
     - -96.41
   * - ``repair_design -max_wire_length 500 -slew_margin 20``
     - 633
     - 0
     - 0.06
     - 0.00

``flow/repair_wires.tcl`` runs the last of these after the stock repair, with the platform's footprint rule. On the following full run it found 86 slew violations and 433 long wires and added 627 buffers, and the placement report showed no slew, capacitance or fanout violation. The SRAM input hold, which the plan leaves to the channel wire and a delay cell per net, is repaired after the clock tree and is not judged here.
