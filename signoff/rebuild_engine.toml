include = "signoff/rebuild_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rebuild_engine.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Status outputs, on the table-write bus's budget
[[timing.port]]
name = "status_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.410]

# Functional budgets, held in shift mode too
[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "swap_ack*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "tw_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports, idle in functional mode with scan_en held low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request", "u_control_port.acknowledge"]
reason = "four-phase control-port handshake, each direction through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.access_write", "u_control_port.access_address", "u_control_port.access_write_data"]
reason = "access fields held stable while the request is up, sampled in the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_read_data"]
reason = "read data held stable while the acknowledge is up, sampled on the cfg side after the synchronized acknowledge"
