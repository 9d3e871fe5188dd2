include = ["signoff/spiht_enc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/results/asap7/spiht_enc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/spiht_enc/repair3/6_final.odb"
gds = "build/flow/results/asap7/spiht_enc/repair3/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (interface description, Ports)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned and only BUDGET is written, whose 12 bits take the low two bytes; address bits 1 and 0, write data bits 31 to 12 and the strobes of bytes 2 and 3 are ignored (interface description, Registers)"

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
