include = ["signoff/spiht_enc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/results/asap7/spiht_enc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/spiht_enc/base/6_final.odb"
gds = "build/flow/results/asap7/spiht_enc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]


[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
reason = "reset pins are asynchronous outside; each enters a two-flop synchronizer in its own domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from clk to aclk flops; open while clk is low, it holds the shifted bit for half a period (flow/scripts/scan_chains.tcl)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"

# Scan ports in shift, where the tester's 100 MHz clock leaves a wide window
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
