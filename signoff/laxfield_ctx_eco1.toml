include = "signoff/laxfield_ctx.limits.toml"
name = "laxfield_ctx-eco1"
design = "build/eco/design.json"

# The constraint audit searches from each of the 2,253 ports alone, once
# before and once after the exceptions, and the searches from the lane save
# inputs take 2 to 4 s each on this level, so each mode's audit session
# needs about 2 h 50 min against the 60 minutes that a session is given.
# Run R9 traced it making steady progress to its end.
patience = 4

# The patched RTL resynthesized, and the ECO database.
[files]
synth = "build/eco/syn/laxfield_ctx.v"
def = "build/layout/results/asap7/laxfield_ctx/eco1/6_final.def"
gds = "build/layout/results/asap7/laxfield_ctx/eco1/6_final.gds"

# FROZEN
# The ECO starts from the v1.0 routed database, read here from its DEF
# because the sign-off's layout tool reads an older database format. Only
# the cells that the ECO adds and the cells whose room they take may differ.
[frozen]
start = "build/layout/results/asap7/laxfield_ctx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_083429_", "_083430_", "_083431_", "u_noc_ports.flush_pending$_DFF_P_"]
reason = "the ECO adds the flush_pending register and the gates of the new next-state, core flush and head_stale logic beside the NoC port registers, removes the three gates of the old flush_request next state and the fill cells in the room that the new cells take, and fills the gaps left over"

# GOALS OF THE ECO
# The circuit needs 7 cells: the flush_pending register, two gates of the
# request's next state, one of the pending register's, one that joins it to
# the core flush and two of head_stale's next state. One more is allowed for
# a hold delay buffer, which the ECO adds if the fast corner shows a miss.
# It removes the 3 gates of the old request next state and moves nothing.
# The sign-off counts 23 nets that the circuit touches (7 new, 3 removed with
# the old gates and 13 that gain or lose a pin), and 3 more are allowed for
# neighbours that the router moves aside. The count of core resets left
# without a NoC flush needs probes inside the block, which the sign-off
# bench may not use, so make eco-bench measures it.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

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
