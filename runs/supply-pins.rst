Supply pins of repair buffers
=============================

The first ``make flow-ci`` stopped in its own checks of the placed database:

.. code-block:: text

   == supplies
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Unconnected supply pin u_syndrome_unit/u_queue/fanout9338/VDD
   Unconnected supply pin u_syndrome_unit/u_queue/fanout9338/VSS

There were 12,162 such lines, the VDD and VSS pins of the 6,081 buffers that ``repair_design`` inserts during placement. ``check_power_grid`` does not see them, because a pin that is on no net is no shape of the supply net. Sign-off requires every supply pin on a net of its kind.

``flow/supplies.tcl`` runs ``global_connect`` after detailed placement, before the database is written.

.. list-table::
   :header-rows: 1

   * - run
     - unconnected supply pins
     - flow-checks
   * - before
     - 12,162
     - failed
   * - after
     - 0
     - passed

The check also showed that ``check_power_grid -floorplanning`` on a global placement passes a macro moved 30 um off its straps, and that ``check_placement`` reports no macro overlap. The flow checks therefore run on the detailed placement, and macro legality is held by ``scripts/check_floorplan.tcl``.
