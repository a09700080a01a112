Clock tree
==========

The tree is built by ``clock_tree_synthesis`` with clusters of at most 8 sinks, because the Liberty fanout limit of 8 holds on clock nets too. The SRAM clock pins are taken off ``core_clk`` before the tree (``flow/cts.tcl``) and hung on the register tree after it (``flow/post_cts.tcl``). The same script then reads the SDC again, so that the port delays refer to the mean register arrival, and repairs setup and hold at the slow and fast corners.

The builder treats the 58 clock gates as macro sinks and balances each gated branch by the insertion delay below it:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 58 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4156 sinks.
   [INFO CTS-0010]  Clock net "u_syndrome_unit/u_queue/g_entry\[4\].gated_clock" has 352 sinks.

Gated and free registers come out together. On the current placement 90% of the ``core_clk`` registers lie within 0.07 ns of the mean arrival at the slow corner.

Buffer distance
---------------

The first tree used a buffer every 100 um on its trunks. Each trunk level then carried two or three ``sg13g2_buf_16`` of about 0.14 ns, and the mean register arrival at the slow corner was 2.56 ns. At 200 um the arrival fell by 0.3 ns with the same spread, and repair needed fewer hold buffers. Both trees were built on the same placement (6,832 flip-flops), and latencies are from placement parasitics.

.. list-table::
   :header-rows: 1

   * - buffer distance
     - mean arrival, slow (ns)
     - earliest and latest (ns)
     - 5% and 95% (ns)
     - hold buffers
     - setup WNS after repair (ns)
   * - 100 um
     - 2.56
     - 2.35, 2.87
     - 2.49, 2.70
     - 873
     - +0.057
   * - 200 um
     - 2.25
     - 2.06, 2.58
     - 2.19, 2.32
     - 738
     - +0.086

``flow/backend.mk`` sets 200 um.

SRAM clocks
-----------

The first version joined each SRAM clock pin to the nearest leaf net that had room under the fanout limit. The SRAM pin sits on the macro edge, about 50 um from the leaf buffer, and that leaf became slow for every register on it:

.. code-block:: text

   0.12    2.20 ^ clkbuf_7_10__f_core_clk_regs/X (sg13g2_buf_16)
   0.49    2.68 ^ clkbuf_leaf_60_core_clk_regs/X (sg13g2_buf_16)
   0.00    2.68 ^ u_sector_buffers/channel[0].bank[2].u_sram/u_macro/A_CLK

Other leaves take 0.13 ns, so the seven registers on that leaf were clocked 0.36 ns late. Each SRAM now has a buffer of its own, of the leaf buffers' cell, beside its clock pin, fed by the net that drives the nearest leaf buffer:

.. code-block:: text

   [INFO FLW-0814] u_sector_buffers/channel\[0\].bank\[2\].u_sram/u_macro/A_CLK on clknet_7_10__leaf_core_clk_regs beside clkbuf_leaf_59_core_clk_regs, 53.2 um away.

No leaf carries an SRAM pin any more. The SRAMs are clocked between 2.22 and 2.74 ns at the slow corner, as late as the registers in the bank's corner of the die (latest 2.63 ns). The read path from the latest SRAM to its read register still has 0.87 ns of setup slack at 7.6 ns.

Current placement
-----------------

On the placement of 7,550 flip-flops the tree and its repair gave the figures below (placement parasitics, after ``post_cts.tcl``, with a setup margin of 0.05 ns). With the margin of 0.6 ns that the record Sign-off of the routed database led to, the same tree left +0.390 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk`` arrival, slow corner
     - mean 2.28 ns, 2.07 to 2.63 ns
   * - ``core_clk`` arrival, fast corner
     - mean 1.22 ns, 1.10 to 1.56 ns
   * - ``reg_clk`` arrival, slow corner
     - 0.35 ns, 51 registers
   * - tree cells
     - 2,943
   * - hold buffers
     - 931
   * - worst setup, slow corner
     - +0.056 ns
   * - worst hold, fast corner
     - +0.090 ns

The spread comes mostly from the last trunk level. Its nets span up to 700 um (``clknet_7_10__leaf_core_clk_regs`` carries 0.24 pF), and the slew at the far leaf buffers reaches 0.49 ns at the slow corner. Other settings of the tree builder were not tried.

The 931 hold buffers exceed the 600 delay cells of the plan. They were not broken down by endpoint at this stage.

Tree for power
--------------

Release 1.0 spent about 30 mW of its 69.7 mW in the ``core_clk`` tree (``make own-power`` on the release run). The builder had been given no buffer list, so it took ``sg13g2_buf_16`` for every level: 1,960 of them, most as leaves that drive at most 8 flip-flops, each loading its parent with 17 fF of input capacitance. It also added 540 inverters as dummy loads.

Each idea was built on the same placement, the release 1.0 base's ``3_place.odb``, by the flow's tree stage with its repair after the tree (``post_cts.tcl``). Power is the sign-off method on the trial database: the typical corner, placement parasitics, and the workload activity of the release run applied by name, then ``make own-power``'s parts. On the release's own tree this method gives 70.0 mW against the 69.7 mW that sign-off measured on the routed database. Insertion delay and skew come from ``make own-clocks`` with placement parasitics, hold buffers and WNS from the tree stage's log.

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 8 15 15 8 9

   * - tree
     - tree cells
     - tree (mW)
     - total (mW)
     - insertion, skew, slow (ns)
     - insertion, skew, fast (ns)
     - hold buffers
     - setup WNS, slow (ns)
   * - release 1.0: ``sg13g2_buf_16`` only, dummy loads
     - 2,665
     - 31.6
     - 70.0
     - 2.19 to 2.67, 0.484
     - 1.13 to 1.54, 0.402
     - 577
     - +0.929
   * - leaves ``sg13g2_buf_4``, trunk ``sg13g2_buf_16``, no dummy loads
     - 1,888
     - 17.0
     - 55.3
     - 2.18 to 2.65, 0.475
     - 1.13 to 1.50, 0.368
     - 523
     - +0.902
   * - as above, trunk ``sg13g2_buf_8``
     - 1,893
     - 13.5
     - 51.7
     - 2.13 to 2.78, 0.653
     - 1.06 to 1.47, 0.405
     - 598
     - +0.848
   * - leaves ``sg13g2_buf_4``, trunk ``sg13g2_buf_16``, dummy loads
     - 2,668
     - 19.4
     - 57.6
     - 2.18 to 2.66, 0.489
     - 1.13 to 1.51, 0.375
     - 524
     - +0.888
   * - leaves ``sg13g2_buf_4``, trunk ``sg13g2_buf_16``, no dummy loads, buffers every 300 um
     - 1,834
     - 16.0
     - 54.2
     - 1.94 to 2.46, 0.518
     - 0.99 to 1.37, 0.376
     - 526
     - +1.108

Leaves of ``sg13g2_buf_4`` cut the tree's power by 46% and shortened nothing that matters: skew fell at both corners and repair needed 54 fewer hold buffers. A ``sg13g2_buf_8`` trunk saves another 3.5 mW but is slow on the 200 um trunk segments, and the skew at the slow corner rises by 0.18 ns. The dummy loads cost 2.4 mW and bought neither skew nor hold buffers, so they are left out. Buffers every 300 um save 1 mW and 0.23 ns of insertion delay, but widen the skew at the slow corner by 0.04 ns, which release 1.0's skew does not allow. ``-balance_levels`` gave the same tree as the chosen one. ``flow/cts.tcl`` sets the chosen tree: ``sg13g2_buf_4`` leaves, ``sg13g2_buf_16`` root and trunk, buffers every 200 um, no dummy loads.

These trials ran on release 1.0's RTL.

Gated branches
--------------

The gated RTL has 97 clock gates where release 1.0 had 58, and 6,485 of its 7,570 flip-flops lie behind them. Built with the chosen tree on its own placement, it came out with twice the skew and twice the hold buffers. The own clock report (placement parasitics) grouped the register clock pins by the gate above them:

.. code-block:: text

   u_bm_solver/u_hold_gate/gate_cell                              373 min 2.168 mean 2.338 max 2.396
   u_error_list/u_slot0_gate/gate_cell                            453 min 2.210 mean 2.379 max 2.402
   free                                                          1084 min 0.849 mean 2.504 max 2.658
   u_sector_buffers/channel[*].bank[2].u_read_gate/gate_cell       64 min 2.768 mean 2.850 max 2.932

The builder hangs each gate on the tree as a sink of its own and misjudges the branch below it. A small branch, such as the 32 read registers beside an SRAM, came out up to 0.4 ns after the free registers, and a large one, such as the solver's holding register, up to 0.2 ns before them. The SRAM clock buffers of ``post_cts.tcl`` had lost their nearby leaves, because the read registers beside the SRAMs are now gated, and hung up to 280 um away and up to 1 ns early. Of the hold endpoints before repair, about half were scan inputs: a chain ordered by place alone hopped between branches that were clocked 0.2 to 0.4 ns apart.

Two changes followed. ``post_cts.tcl`` now balances every branch head, a clock gate or an SRAM clock buffer, against the mean arrival of the free registers of its clock. A late head moves up its path to the net whose arrival makes up the difference and that has room under the fanout limit, and an early head gets one to three ``sg13g2_buf_2`` in front of it, in up to three rounds. ``scan_stitch.tcl`` keeps the flip-flops of one gate together in their chain, so a chain crosses from one branch to another only about fifteen times. Each step was built on the same placement of the gated RTL, except the last, which needed a new placement because the chains are stitched during placement. Figures are after the tree stage with its repair, placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 10 10

   * - tree of the gated RTL
     - insertion, skew, slow (ns)
     - insertion, skew, fast (ns)
     - hold buffers
     - setup WNS, slow (ns)
   * - chosen tree alone
     - 1.95 to 2.93, 0.986
     - 1.07 to 1.56, 0.484
     - 1,091
     - +0.835
   * - late heads moved up
     - 1.95 to 2.80, 0.852
     - 1.07 to 1.51, 0.433
     - 1,031
     - +0.856
   * - late heads moved up, early heads delayed
     - 2.32 to 2.78, 0.455
     - 1.10 to 1.49, 0.391
     - 987
     - +0.866
   * - as above, chains ordered by clock gate
     - 2.41 to 2.72, 0.319
     - 1.15 to 1.39, 0.242
     - 319
     - +0.795

The last row is the flow of release 1.1. Its global route added 11 hold buffers and left +0.882 ns of setup slack and +0.104 ns of hold slack. On that placement the mean arrival of every gated group lies within 0.10 ns of that of the free registers (2.60 ns) at the slow corner. The SRAM clocks, which hang high in the tree, took up to nine delay buffers in front of their own buffers. The extracted figures of the released layout are in the record Sign-off of the routed database, section Release 1.1.

Spare gates and SRAM chains
---------------------------

Release 1.2 adds 49 spare clock gates (Specification, Spare cells) and bounds the delay in front of each SRAM buffer. The trials below were built from the placement of the spare base and judged with placement parasitics by ``make own-clocks`` on the tree stage's database, as was release 1.1's tree for comparison. The figures cover every ``core_clk`` register clock pin, the spare flip-flops included, since their gates are not held off by a constant.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - tree stage
     - insertion, skew, slow (ns)
     - insertion, skew, fast (ns)
   * - release 1.1, no spares
     - 2.405 to 2.722, 0.317
     - 1.148 to 1.390, 0.242
   * - spare gates as sinks of the tree builder
     - stopped: 729 delay buffers, against 68
     -
   * - spare gates on leaf nets and in the branch balance, every head behind at most two sized delay cells
     - 2.423 to 3.069, 0.646
     - 1.149 to 1.502, 0.352
   * - spare gates above the leaves, out of the balance
     - 2.423 to 2.907, 0.483
     - 1.149 to 1.443, 0.293
   * - as above, clock gates back on release 1.1's strings of ``sg13g2_buf_2``, spare gates moved up only to nets within 150 um
     - 2.430 to 2.907, 0.477
     - 1.149 to 1.443, 0.293

As sinks of the builder, the spare gates formed 47 small gated branches, which the builder matched to the register tree with delay buffers. On leaf nets they came out late, and the branch balance moved them up onto trunk nets, whose slew then rose to 0.53 ns at the slow corner and slowed every register below them. Hung on the nets above the leaves they add no trunk wire, but their flip-flops still come one gate delay after the leaves: the latest ``core_clk`` pins of the last trial are spare flip-flops at 2.86 to 2.91 ns, and the latest functional registers, the SRAM channel controls of ``sector_buffers``, are at 2.85 ns. The last row is the flow of release 1.2. Its skew misses release 1.1's by about 0.16 ns at the tree stage, and the extracted figures of the released layout are in the record Sign-off of the routed database, section Release 1.2.

The SRAM buffers hang where the tree has room, which can be 1.3 ns early. Release 1.1 put up to nine ``sg13g2_buf_2`` in front of them. The balance now puts at most two cells there, chosen from ``sg13g2_buf_2`` and the three ``sg13g2_dlygate4sd*_1`` cells by their nominal slow-corner delays (0.14, 0.25, 0.33 and 0.62 ns), so an SRAM clock pin is at most three stages below its tap. The delay cells came out slower in the tree than their nominal figures, and the three rounds of the balance settled an SRAM that was 1.3 ns early on ``sg13g2_buf_2`` with ``sg13g2_dlygate4sd3_1``.
