include = ["signoff/pau.limits.toml", "signoff/pau.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/pau.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pau_shift.sdc"]

# Register-file macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Reserved CONTROL bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL keeps only hash_sel (bits 1:0) and link_enable (bits 11:8); the other write-data bits are reserved and read as zero"

# Lockup latch of the chain that ends with the pclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch holds the last core_clk scan bit for half a cycle so that the pclk flops behind it shift correctly"
