# Buffers from repair_design come without supply connections, so they join VDD and VSS here.
global_connect
