include = "signoff/laxfield_ctx.limits.toml"
name = "laxfield_ctx-lp"
design = "build/lp/design.json"

# The constraint audit needs about 2 h 50 min a mode on this level, as for
# releases 1.0 and 1.1 (run R9).
patience = 4

# Release 1.2 is the release 1.1 sources with the SRAM clock gate and
# ECC_INJECT patches, synthesized with register group clock gates and laid
# out anew in the lp flow variant.
[files]
synth = "build/lp/syn/laxfield_ctx.v"
def = "build/lp/layout/results/asap7/laxfield_ctx/lp/6_final.def"
gds = "build/lp/layout/results/asap7/laxfield_ctx/lp/6_final.gds"

# FROZEN
# The cluster top takes release 1.2 in place of 1.1 with its pins, pin
# order and outline unchanged. Everything inside the outline is new.
[frozen]
start = "build/layout/results/asap7/laxfield_ctx/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS OF RELEASE 1.2
# Release 1.1 gives 105.8 mW on the workload at 1.0 GHz, 11,831.9 um2 of
# standard cells and 1.311 mW of leakage at the typical corner (run R20).
# Gating each SRAM clock by its enable and each register group by its
# enable brings the estimate to about 71 mW (run R21), and the goal leaves
# 7 mW, about a tenth, for the later runs' hold and recovery changes.
[[goal]]
figure = "power_mw"
max = 78.0

[[goal]]
figure = "cell_area_um2"
max = 11832

[[goal]]
figure = "leakage_power_mw"
max = 1.3113

# MODES
[[mode]]
name = "func"
sdc = ["constraints/laxfield_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laxfield_ctx_shift.sdc"]

# PORTS
# The specification gives budgets for the lane and NoC ports in functional
# mode only. These entries add the drive and load of every port, and the
# budgets of the scan ports and of shift mode, as the constraints write them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_egress_fifo.read_gray"]
to = ["u_ingress_fifo.u_write_pointer_sync.sync_stage1", "u_egress_fifo.u_read_pointer_sync.sync_stage1"]
reason = "Gray-coded pointers from clk_noc into clk_core, each bit through two flops with nothing between them"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.reserve_gray", "u_ingress_fifo.read_gray"]
to = ["u_egress_fifo.u_write_pointer_sync.sync_stage1", "u_ingress_fifo.u_read_pointer_sync.sync_stage1"]
reason = "Gray-coded pointers from clk_core into clk_noc, each bit through two flops with nothing between them; the egress write pointer is its reservation pointer, because the egress storage is written on the same edge as the pointer moves"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_ports.flush_request"]
to = ["u_noc_ports.u_core_reset_sync.sync_stage1"]
reason = "flush request of a core reset into clk_noc, a four-phase handshake with flush_acknowledge: a core reset sets the request, which is held until the synchronized acknowledge is seen; a reset that comes while the acknowledge is still seen can give a request of one cycle that the NoC side may miss, so it is also kept in flush_pending, a clk_core register that does not cross, which raises the request again once the acknowledge has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_ports.flush_acknowledge"]
to = ["u_noc_ports.u_acknowledge_sync.sync_stage1"]
reason = "flush acknowledge back into clk_core, a registered copy of the synchronized request, so that it rises after the request is seen and falls only after its fall is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.sync_stage1"]
reason = "the core reset pin, synchronized in both assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_noc_reset_sync.u_sync.sync_stage1"]
reason = "the NoC reset pin, synchronized in both assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.storage"]
to = ["u_noc_ports.head_data", "u_noc_ports.spare_data"]
reason = "completion words, loaded into the head and spare registers only on egress read_valid, which compares the read pointer with u_egress_fifo.u_write_pointer_sync, the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
to = ["u_ingress_fifo.g_output_register.output_data"]
reason = "descriptor words, loaded into the output register only when the read pointer differs from u_ingress_fifo.u_write_pointer_sync, the synchronized write pointer"
