Placement
=========

The block was placed, with wirelength-driven global placement, by ``make flow-checks flow-report check-floorplan check-floorplan-fault flow-picture`` on a netlist of 56,564 cells after synthesis (7,550 flip-flops), with the outline regenerated for it. Timing is that of the placed database with estimated wires, ideal clocks, scan flip-flops and clock gates, at the slow corner for setup and the fast corner for hold, with the functional SDC (5% derates, 0.25 ns setup uncertainty on ``core_clk``).

.. image:: placement.png

The picture shows the timing-driven placement that followed (record Timing-driven global placement), which keeps the same arrangement. Colours: ``stream_in`` red, ``syndrome_unit`` orange, ``bm_solver`` green, ``chien_search`` blue, ``error_list`` purple, ``stream_out`` cyan, ``sector_buffers`` light green, ``reg_port`` magenta, SRAMs grey, pins black.

The units fall where the plan puts them. The syndrome unit lies north of the inner corner and against the bank mouths, the solver in the centre of the east half, the search south of it, the error list and ``stream_out`` along the east edge and ``reg_port`` under the north pins. Each channel holds its SRAM read registers. ``stream_in`` sits at the bank mouths rather than at the flash pins, since its write bus outweighs the 19 pin nets. The west half of the space under the bank, 130 um above the notch, stays empty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization over the L at floorplan, after placement
     - 45.7%, 47.5%
   * - standard-cell area after placement
     - 1,054,486 um2
   * - setup WNS, TNS (slow)
     - +0.220 ns, 0
   * - hold WNS (fast, before hold repair)
     - -0.485 ns
   * - slew, capacitance and fanout violations
     - 0
   * - trial global route overflow
     - 0 (Metal2 48.6%, Metal3 47.4%, Metal4 11.9%, Metal5 14.9% of derated capacity)
   * - SRAM bank spare height
     - 129.86 um
   * - scan chains
     - seven of 1,069 or 1,070 ``core_clk`` flip-flops, one of 51 ``reg_clk`` flip-flops

.. code-block:: text

   0.220 ns   15 levels  u_bm_solver/iteration[0]$_DFFE_PN0P_ -> u_bm_solver/scale_row[0]$_DFF_PN0_/D
   0.232 ns   10 levels  fs_tvalid -> u_stream_in/free[5]$_DFF_PN1_/D
  -0.485 ns    1 levels  u_sector_buffers/channel[0].mouth_write_data[14]$_DFFE_PN0P_ -> u_sector_buffers/channel[0].bank[3].u_sram/u_macro/A_DIN[30]

The hold misses are all at SRAM data inputs driven from the channel-mouth registers, as the plan expects before hold repair.

Earlier RTL
-----------

The first netlists with all units missed by far more. These endpoint groups were reported to the unit owners, and the RTL was pipelined where they lie.

.. list-table::
   :header-rows: 1

   * - start unit, end unit
     - worst slack (ns)
     - logic levels
     - failing endpoints
   * - ``bm_solver``, ``bm_solver`` (``step`` through the operand selection and a multiplier into ``g_lambda[*].coefficient``)
     - -8.30
     - 30
     - 365
   * - ``syndrome_unit``, ``bm_solver`` (odd syndromes from the queue head)
     - -6.06
     - 31
     - 944
   * - ``error_list``, ``error_list`` (flip mask against every entry of the slot)
     - -2.74
     - 26
     - 32
   * - ``stream_out``, ``reg_port`` (``sent_count`` into ``error_bits_counter``)
     - -1.72
     - 23
     - 32
   * - ``syndrome_unit``, ``stream_in`` (queue pop into the reservation count)
     - -0.97
     - 22
     - 4
   * - ``chien_search``, ``chien_search``
     - -0.41
     - 21
     - 7
   * - ports, ``stream_in``
     - -0.10
     - 11
     - 2

A trial ``repair_timing`` on that placement took the WNS from -7.67 to -3.64 ns (flow SDC), with ``error_list/flip_mask`` then the worst, so sizing alone could not close it.

Early sign-off
--------------

``signoff run --early`` on the placed database fails its ``sdc`` check with 17 of 21 items:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
   fail input_delay/shift: fs_tdata[0], fs_tdata[10], fs_tdata[11] and 15 more: no [[timing.port]] gives input_ns

The constraints give the scan ports half of the period in both modes, and keep the functional port budgets in the shift mode, so that no endpoint is left unconstrained there. The configuration has no port entry for either. A copy of the configuration with a ``scan_*`` entry (50% in and out) and shift-mode entries for ``fs_*``, ``hs_*`` and ``rp_*`` at their functional shares gave ``sdc`` 21 of 21 and SIGNOFF PARTIAL on the same database.

Not checked
-----------

Clock tree, hold repair, routing, DRC and IR drop are later stages. The routing blockages of the notch abut the pins on its two inner edges, and whether the router accepts that has not been tried.
