include = "signoff/mwt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mwt/1_synth.v"
odb = "build/mwt/6_final.odb"
gds = "build/mwt/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mwt/constraints/mwt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mwt/constraints/mwt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# descriptor bits that the interface manual lists as ignored: [15:9] between volume and lba, flag bits [7:3]
# and the bits above the host tag's word
[[allow]]
what = "unread_input"
names = [
  "wr_desc[9]", "wr_desc[10]", "wr_desc[11]", "wr_desc[12]", "wr_desc[13]", "wr_desc[14]", "wr_desc[15]", "wr_desc[83]",
  "wr_desc[84]", "wr_desc[85]", "wr_desc[86]", "wr_desc[87]", "wr_desc[88]", "wr_desc[89]", "wr_desc[90]", "wr_desc[91]",
  "wr_desc[92]", "wr_desc[93]", "wr_desc[94]", "wr_desc[95]", "wr_desc[128]", "wr_desc[129]", "wr_desc[130]", "wr_desc[131]",
  "wr_desc[132]", "wr_desc[133]", "wr_desc[134]", "wr_desc[135]", "wr_desc[136]", "wr_desc[137]", "wr_desc[138]", "wr_desc[139]",
  "wr_desc[140]", "wr_desc[141]", "wr_desc[142]", "wr_desc[143]", "wr_desc[144]", "wr_desc[145]", "wr_desc[146]", "wr_desc[147]",
  "wr_desc[148]", "wr_desc[149]", "wr_desc[150]", "wr_desc[151]", "wr_desc[152]", "wr_desc[153]", "wr_desc[154]", "wr_desc[155]",
  "wr_desc[156]", "wr_desc[157]", "wr_desc[158]", "wr_desc[159]", "wr_desc[160]", "wr_desc[161]", "wr_desc[162]", "wr_desc[163]",
  "wr_desc[164]", "wr_desc[165]", "wr_desc[166]", "wr_desc[167]", "wr_desc[168]", "wr_desc[169]", "wr_desc[170]", "wr_desc[171]",
  "wr_desc[172]", "wr_desc[173]", "wr_desc[174]", "wr_desc[175]", "wr_desc[176]", "wr_desc[177]", "wr_desc[178]", "wr_desc[179]",
  "wr_desc[180]", "wr_desc[181]", "wr_desc[182]", "wr_desc[183]", "wr_desc[184]", "wr_desc[185]", "wr_desc[186]", "wr_desc[187]",
  "wr_desc[188]", "wr_desc[189]", "wr_desc[190]", "wr_desc[191]", "wr_desc[192]", "wr_desc[193]", "wr_desc[194]", "wr_desc[195]",
  "wr_desc[196]", "wr_desc[197]", "wr_desc[198]", "wr_desc[199]", "wr_desc[200]", "wr_desc[201]", "wr_desc[202]", "wr_desc[203]",
  "wr_desc[204]", "wr_desc[205]", "wr_desc[206]", "wr_desc[207]", "wr_desc[208]", "wr_desc[209]", "wr_desc[210]", "wr_desc[211]",
  "wr_desc[212]", "wr_desc[213]", "wr_desc[214]", "wr_desc[215]", "wr_desc[216]", "wr_desc[217]", "wr_desc[218]", "wr_desc[219]",
  "wr_desc[220]", "wr_desc[221]", "wr_desc[222]", "wr_desc[223]", "wr_desc[224]", "wr_desc[225]", "wr_desc[226]", "wr_desc[227]",
  "wr_desc[228]", "wr_desc[229]", "wr_desc[230]", "wr_desc[231]", "wr_desc[232]", "wr_desc[233]", "wr_desc[234]", "wr_desc[235]",
  "wr_desc[236]", "wr_desc[237]", "wr_desc[238]", "wr_desc[239]", "wr_desc[240]", "wr_desc[241]", "wr_desc[242]", "wr_desc[243]",
  "wr_desc[244]", "wr_desc[245]", "wr_desc[246]", "wr_desc[247]", "wr_desc[248]", "wr_desc[249]", "wr_desc[250]", "wr_desc[251]",
  "wr_desc[252]", "wr_desc[253]", "wr_desc[254]", "wr_desc[255]",
]
reason = "write descriptor bits that the interface manual defines as ignored"

[[allow]]
what = "unread_input"
names = [
  "rack*_data[12]", "rack*_data[13]", "rack*_data[14]", "rack*_data[15]", "rack*_data[16]", "rack*_data[17]", "rack*_data[18]", "rack*_data[19]",
  "rack*_data[20]", "rack*_data[21]", "rack*_data[22]", "rack*_data[23]", "rack*_data[24]", "rack*_data[25]", "rack*_data[26]", "rack*_data[27]",
  "rack*_data[28]", "rack*_data[29]", "rack*_data[30]", "rack*_data[31]", "rack*_data[32]", "rack*_data[33]", "rack*_data[34]", "rack*_data[35]",
  "rack*_data[36]", "rack*_data[37]", "rack*_data[38]", "rack*_data[39]", "rack*_data[40]", "rack*_data[41]", "rack*_data[42]", "rack*_data[43]",
  "rack*_data[44]", "rack*_data[45]", "rack*_data[46]", "rack*_data[47]", "rack*_data[48]", "rack*_data[49]", "rack*_data[50]", "rack*_data[51]",
  "rack*_data[52]", "rack*_data[53]", "rack*_data[54]", "rack*_data[55]", "rack*_data[56]", "rack*_data[57]", "rack*_data[58]", "rack*_data[59]",
  "rack*_data[60]", "rack*_data[61]", "rack*_data[62]", "rack*_data[63]",
]
reason = "acknowledgement bits [63:12] are ignored; only slot, generation and the accept bit are read"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "AXI4-Lite registers are 32-bit and word aligned, so address bits [1:0] select nothing"

[[allow]]
what = "constant_output"
names = [
  "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[46]", "cpl_data[47]", "cpl_data[57]",
  "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
]
reason = "status codes 0 to 6 leave status bits [7:3] zero, and bits [47:46] and [63:57] are zero by the interface manual"

[[allow]]
what = "constant_output"
names = [
  "rsy_copy_data[25]", "rsy_copy_data[26]", "rsy_copy_data[27]", "rsy_copy_data[28]", "rsy_copy_data[29]", "rsy_copy_data[30]", "rsy_copy_data[31]",
]
reason = "reserved copy descriptor bits, driven as zero by the interface manual"

[[allow]]
what = "constant_output"
names = [
  "s_axi_bresp[0]", "s_axi_rresp[0]",
]
reason = "the slave answers only OKAY or SLVERR, whose low bit is zero"

# raw resets enter only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.u_sync.stage"]
reason = "AXI4-Lite reset, asserted asynchronously and released through its synchronizer"

# release 1.0 and 1.1 behaviour of STATUS.REPLICA_STALLED: read-only, following the table's stall flag
[[fault]]
patch = "tests/faults/replica_stalled_read_only.patch"
fails = "bench"

# the macros' Liberty power of run release-1.2 (62.1 mW) halved by their clock gates
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "placed_cells"
max = 67500
