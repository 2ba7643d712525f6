include = "signoff/rpc_1ghz.limits.toml"
design = "design.json"

# An earlier stage of the layout is judged with -D layout=3_global, another layout folder with -D flow=FOLDER.
[vars]
layout = "final"
flow = "build/1ghz/flow"

[files]
synth = "build/1ghz/synth/rpc_top.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rpc_func.sdc"]
vars = { RPC_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/rpc_shift.sdc"]
vars = { RPC_GRADE = "1ghz" }

# POWER

# The workload runs at the grade's core period; the bench takes it from +period_ns, the first one given.
[power]
workload = "test=workload +period_ns=1.0"

# SRAMS

# The kit's views; their Liberty is typical only, so every figure that rests on it is an estimate.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan; scan_out is tied low in the RTL"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same reset pins while shifting; the reset synchronizers are not in any chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q"]
to = ["u_reg_file.u_req_sync.first_q"]
reason = "ring access request, a level held until the acknowledge returns or the node sees a core reset; a ring reset drops it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_addr", "u_ring_node.ring_data"]
gated_by = ["u_reg_file.u_req_sync.second_q"]
reason = "access word, loaded only as an access starts and kept through a ring reset; a start waits for the last acknowledge to fall, and a ring reset outlasts the core side's handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_q"]
to = ["u_ring_node.u_ack_sync.first_q"]
reason = "acknowledge of a ring access, a level held until the request falls or a core reset clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_q"]
to = ["u_ring_node.u_running_sync.first_q"]
reason = "core reset state seen by the ring node, which answers accesses with an in-reset error meanwhile"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_error", "u_reg_file.core_data"]
gated_by = ["u_ring_node.u_ack_sync.second_q"]
reason = "read data and error flag, written only when the core domain performs an access, which it never does in reset, and kept through a core reset until the next access"
