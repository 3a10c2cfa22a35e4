+incdir+tb
tb/ctx_ref_pkg.sv
tb/laxfield_ctx_tb.sv
