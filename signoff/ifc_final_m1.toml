include = ["signoff/ifc.limits.toml", "signoff/ifc_sources.toml"]
name = "ifc_final_m1"
design = "eco/m1.json"

[files]
synth = "build/m1/layout/ifc/synth/ifc.v"
def = "build/m1/layout/ifc/final/ifc_filled.def"
gds = "build/m1/layout/ifc/final/ifc.gds"

# the final revision's routed layout, whose outline and pins the change keeps
[frozen]
start = "build/final/layout/ifc/final/ifc_filled.def"
keep = ["pins", "pin_order", "outline"]

# the change's own run, beside the final revision's twelve, which are as many as a bench may have. Coverage and
# mutants count it; the bench check runs only the twelve, so make m1-seen runs it on the RTL and the netlist
[[extra_bench]]
top = "ifc_tb"
files = ["build/m1/src/tb/ifc_model_pkg.sv", "build/m1/src/tb/ifc_tb_pkg.sv", "build/m1/src/tb/ifc_tb.sv"]
plusargs = ["+test=overflow_seen +seed=13"]

[[extra_bench]]
top = "ifc_tb"
files = ["build/m1/src/tb/ifc_model_pkg.sv", "build/m1/src/tb/ifc_tb_pkg.sv", "build/m1/src/tb/ifc_tb.sv"]
plusargs = ["+test=restart_drain +seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan"

# ports that the specification leaves to the project, and the shift mode
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ddc_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "egress_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "agg_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 15

# crossings between the ring node and the registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_regs.acknowledge_toggle", "u_regs.ready_stages[2]"]
modes = ["func"]
reason = "request and acknowledge toggles and the core's ready level, each through a two-stage ifc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
modes = ["func"]
reason = "request held from before the request toggle until the acknowledge returns; the core takes it after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_code", "u_regs.response_data"]
modes = ["func"]
reason = "response set before the acknowledge toggle and held until the next request; the node captures it after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds each reset pin static while the clock runs"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage ifc_reset_sync in its own domain"

# the final revision's workload power goal
[[goal]]
figure = "power_mw"
max = 32.5

# the kit's extra rules run in every plain run; a release leaves them out above 10,000 cells
[decks]
extra_rules = true
