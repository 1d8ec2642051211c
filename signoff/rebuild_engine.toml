include = ["signoff/rebuild_engine.limits.toml", "signoff/rebuild_engine.power.toml"]
design = "design.json"

# The routed database by default; -D database=... judges an earlier checkpoint
[vars]
database = "build/flow/6_final.odb"

[files]
synth = "build/synth/rebuild_engine.v"
odb = "$database"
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
reason = "asynchronous reset inputs, each synchronized by a reset_sync in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request$*"]
reason = "control-port request, from clk_cfg into a two-stage sync_cell on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.acknowledge$*"]
reason = "control-port acknowledge, from clk_core into a two-stage sync_cell on clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["access_write$*", "access_address*", "access_write_data*"]
reason = "access fields held stable on clk_cfg while the request is up, taken on clk_core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_read_data*"]
reason = "read data held stable on clk_core while the acknowledge is up, taken on clk_cfg after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register field lies in bits 15:0, and a write to a counter clears it whatever the data, so the upper half of the write data has no reader"
