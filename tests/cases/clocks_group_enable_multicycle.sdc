# A two-cycle path to one register group gate's enable, which the check must refuse.
set_multicycle_path 2 -setup -to [get_pins {clockgate$_1/ENA}]
set_multicycle_path 1 -hold -to [get_pins {clockgate$_1/ENA}]
