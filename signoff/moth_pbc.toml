include = ["signoff/moth_pbc.limits.toml", "signoff/power$variant.toml", "signoff/grade$grade.toml",
    "signoff/layout$variant$grade.toml"]
design = "design.json"

# One layout is timed in two clock grades. The 1.0 GHz grade is the default; the
# 1.1 GHz grade is run with -D grade=-1100. Without a variant the layout is release
# 2.3 (moth_pbc, moth_pbc-1100): release 2.2's layout with a second metal-only change
# (eco/eco.mk). With -D variant=-compact it is release 3.1 (moth_pbc-compact,
# moth_pbc-compact-1100): release 3.0's layout, the compact derivative, with the same
# change. The layout files name each one's netlist, layout, frozen base, goals and
# release views.
name = "moth_pbc$variant$grade"

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
grade = ""
variant = ""

# port budgets that the specification leaves to the project
# Scan ports keep the budgets that the flow closes at 1 GHz. In scan mode the
# functional ports keep their functional external delays, the least being the
# lanes' 0.4 ns, against a 10 ns period.
[[timing.port]]
name = "scan_en"
modes = ["func", "scan"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func", "scan"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "scan"]
output_ns = [0.0, 0.5]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# memories from the kit copy, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { slow = "build/kit/lib/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/lef/fakeram7_128x64.lef"
lib = { slow = "build/kit/lib/fakeram7_128x64.lib", typical = "build/kit/lib/fakeram7_128x64.lib", fast = "build/kit/lib/fakeram7_128x64.lib" }
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/lef/fakeram7_64x256.lef"
lib = { slow = "build/kit/lib/fakeram7_64x256.lib", typical = "build/kit/lib/fakeram7_64x256.lib", fast = "build/kit/lib/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/lef/fakeregfile_128x64.lef"
lib = { slow = "build/kit/lib/fakeregfile_128x64.lib", typical = "build/kit/lib/fakeregfile_128x64.lib", fast = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# ports that the interface specification leaves unread or fixed
[[allow]]
what = "constant_output"
names = [
    "l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]",
    "l2_arlen", "l2_arsize", "l2_arburst"
]
reason = "requests are whole 64-byte lines of two 32-byte INCR beats, so the line offset, ARLEN, ARSIZE and ARBURST are fixed"

[[allow]]
what = "unread_input"
names = [
    "prim_data[0]", "prim_data[1]", "prim_data[2]", "prim_data[3]", "prim_data[4]", "prim_data[5]",
    "prim_data[6]", "prim_data[7]", "prim_data[8]", "prim_data[9]", "prim_data[10]",
    "prim_data[11]", "prim_data[12]", "prim_data[13]", "prim_data[14]", "prim_data[15]",
    "prim_data[16]", "prim_data[17]", "prim_data[18]", "prim_data[19]", "prim_data[20]",
    "prim_data[21]", "prim_data[22]", "prim_data[23]", "prim_data[24]", "prim_data[25]",
    "prim_data[26]", "prim_data[27]", "prim_data[28]", "prim_data[29]", "prim_data[30]",
    "prim_data[31]", "prim_data[32]", "prim_data[33]", "prim_data[34]", "prim_data[35]",
    "prim_data[36]", "prim_data[37]", "prim_data[38]", "prim_data[39]", "prim_data[40]",
    "prim_data[41]", "prim_data[42]", "prim_data[43]", "prim_data[44]", "prim_data[45]",
    "prim_data[46]", "prim_data[47]", "prim_data[48]", "prim_data[49]", "prim_data[50]",
    "prim_data[51]", "prim_data[52]", "prim_data[107]", "prim_data[108]", "prim_data[109]",
    "prim_data[110]", "prim_data[111]", "prim_data[112]", "prim_data[113]", "prim_data[114]",
    "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]",
    "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]",
    "prim_data[125]", "prim_data[126]", "prim_data[127]"
]
reason = "the primitive ID, the provoking-vertex index, the address bits below the 32-byte record alignment and the reserved bits are not used by the block"

[[allow]]
what = "unread_input"
names = [
    "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]",
    "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
    "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
    "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
    "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"
]
reason = "registers are word aligned and every writable field lies in bytes 0 and 1"

[[allow]]
what = "unread_input"
names = [
    "l2_rlast"
]
reason = "the block counts two beats for each ID"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and stitching after placement add the chains; in the RTL scan_in is unread and scan_out is driven low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["scan"]
reason = "the synchronizers are on no chain and scan bypasses no reset, so shift and capture see the functional reset structure"
