R3: first early sign-off run
============================

The sign-off command's early run on the R2 placement failed two checks:

::

   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 1 inputs have no set_input_delay: clk_scan
           fail input_delay/shift: 2 inputs have no set_input_delay: clk_core, clk_noc
   FAIL  sdc          14 of 22 items passed
           fail driver/func: clk_core, clk_noc, clk_scan and 1124 more: driven by
                BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The first came from the test clock select. Written as a behavioural mux it
was mapped to one complex gate with a consensus term, so under case
analysis the unselected clock still reached the clock pins. The select is
now an inverter and an AO22 cell from the kit, and with it the constrained
check passes on a copy of the netlist.

The second came from the limits, which give budgets for the lane and NoC
ports in functional mode only. The sign-off configuration now gives every
port's driver and load, the scan ports' budgets in func mode and every
port's budget in shift mode, equal to what the constraints write. The
exceptions check passed on the first run.
