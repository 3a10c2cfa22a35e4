# A two-cycle path to the crossbar gate's enable, which the check must refuse.
set_multicycle_path 2 -setup -to [get_pins u_xbar_gate.u_icg/ENA]
set_multicycle_path 1 -hold -to [get_pins u_xbar_gate.u_icg/ENA]
