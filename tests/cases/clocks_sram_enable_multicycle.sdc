# A two-cycle path to one SRAM clock gate's enable, which the check must refuse.
set_multicycle_path 2 -setup -to [get_pins {g_bank[0].u_bank.g_macro[0].u_sram.u_clock_gate.u_icg/ENA}]
set_multicycle_path 1 -hold -to [get_pins {g_bank[0].u_bank.g_macro[0].u_sram.u_clock_gate.u_icg/ENA}]
