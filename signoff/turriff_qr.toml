include = ["signoff/turriff_qr.limits.toml", "signoff/turriff_qr.bumps.toml"]
design = "designs/turriff_qr.json"

# axi_aclk is clk divided by two outside the block, its rising edges within
# 100 ps of every other rising edge of clk, so the two have a fixed phase
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/turriff_qr/results/1_2_yosys.v"
odb = "build/turriff_qr/results/6_final.odb"
gds = "build/turriff_qr/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# the hardened tile, by its routed views
[[macro]]
name = "qr_tile"
lef = "build/qr_tile/final/qr_tile.lef"
gds = "build/qr_tile/final/qr_tile.gds"
lib = { slow = "build/qr_tile/final/qr_tile_slow.lib", typical = "build/qr_tile/final/qr_tile_typical.lib", fast = "build/qr_tile/final/qr_tile_fast.lib" }

# The scan ports stand in the RTL with their outputs tied low. The flow swaps
# every flop for a scan flop after the floorplan and stitches the chains after
# global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# every AXI4-Lite response is OKAY (interface document, Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the registers give no error response"

# byte addresses of 32-bit registers whose fields all lie in bits 15:0
# (interface document, Registers)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned and no field lies above bit 15, so the low address bits, the upper data bits and their strobes are not read"

[[mode]]
name = "func"
sdc = ["flow/turriff_qr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/turriff_qr/shift.sdc"]
