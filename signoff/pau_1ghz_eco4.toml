# Release 1.7: the CONTROL handshake fix as an ECO on the routed 1.0 GHz grade of release 1.6
include = ["signoff/pau_1ghz_eco4.limits.toml", "signoff/pau.sources.toml"]
design = "eco/control_1ghz_design.json"

[files]
synth = "build/grade_eco4/synth/pau.v"
def = "build/grade_eco4/pnr/final.def"
gds = "build/grade_eco4/pnr/final.gds"

# Functional scan_en pulse over full trackers, then normal traffic
# Each run moves the core-to-link phase, as the bench's crossing runs do in this grade.
[[extra_bench]]
top = "pau_scan_enable_tb"
files = ["build/eco4/src/tb/pau_tb_pkg.sv", "tests/bench/pau_scan_enable_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.997", "+seed=2 +period_ns=1.003"]
timescale = "1ns/1ps"

# Seeds of the mixed run that met the rebind fault on the sources without the fix, beyond the two of the run list
[[extra_bench]]
top = "pau_tb"
files = ["build/eco4/src/tb/pau_tb_pkg.sv", "build/eco4/src/tb/pau_ref_model.sv", "build/eco4/src/tb/pau_agent.sv", "build/eco4/src/tb/pau_host_link.sv", "build/eco4/src/tb/pau_apb_driver.sv", "build/eco4/src/tb/pau_channel_rules.sv", "build/eco4/src/tb/pau_tb.sv"]
plusargs = ["+test=mixed +seed=19 +period_ns=0.997", "+test=mixed +seed=22 +period_ns=1.003", "+test=mixed +seed=30 +period_ns=0.997", "+test=mixed +seed=11 +period_ns=1.003", "+test=mixed +seed=16 +period_ns=0.997", "+test=mixed +seed=32 +period_ns=0.997"]
timescale = "1ns/1ps"

# Modes
[[mode]]
name = "func"
sdc = ["grade/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pau_shift.sdc"]

# Register-file macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco4/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco4/src/rtl/models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Reserved CONTROL bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL keeps only hash_sel (bits 2:0) and link_enable (bits 11:8); the other write-data bits are reserved and read as zero"

# Lockup latch of the chain that ends with the pclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch holds the last core_clk scan bit for half a cycle so that the pclk flops behind it shift correctly"

# Read-data bits that no register drives
[[allow]]
what = "constant_output"
names = ["apb_prdata[4]", "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the map (ID 0x50415501, CONTROL, STATUS) has these bits, so they always read 0"

# Crossings in shift mode come first
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "lnk01_rst_n", "lnk23_rst_n", "apb_rst_n"]
reason = "scan_mode holds every reset synchronizer's output released in shift, so the reset inputs reach only the synchronizer flops, whose outputs are forced"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous assertion and two-flop synchronous release in each domain it clears, the register side of the CONTROL handshake on pclk among them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lnk01_rst_n"]
to = ["u_reset_sync_core01.u_first_stage", "u_reset_sync_lnk01.u_first_stage", "u_reset_sync_lnk01.u_second_stage", "u_reset_sync_lnk01_port.u_first_stage", "u_reset_sync_lnk01_port.u_second_stage"]
reason = "the pair's link side is cleared at once and released through its own two-flop synchronizers; the core side samples the pair's reset with a two-flop synchronizer that asserts and releases at core_clk edges, and only the core reset clears its stages at once"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lnk23_rst_n"]
to = ["u_reset_sync_core23.u_first_stage", "u_reset_sync_lnk23.u_first_stage", "u_reset_sync_lnk23.u_second_stage", "u_reset_sync_lnk23_port.u_first_stage", "u_reset_sync_lnk23_port.u_second_stage"]
reason = "the pair's link side is cleared at once and released through its own two-flop synchronizers; the core side samples the pair's reset with a two-flop synchronizer that asserts and releases at core_clk edges, and only the core reset clears its stages at once"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_reset_sync_apb.u_first_stage", "u_reset_sync_apb.u_second_stage", "u_reset_sync_apb_regs.u_first_stage"]
reason = "the register side samples the register reset with a two-flop synchronizer on pclk that asserts and releases at pclk edges; a second two-flop synchronizer, cleared at once and released at a pclk edge, only drops apb_pready during the reset"

# Pointers, toggles and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_l*.wb_read_gray", "u_flush_lnk01.open_state", "u_flush_lnk23.open_state", "u_regs.acknowledge_toggle", "u_regs.request_toggle", "u_regs.resend_request", "u_regs.status_core", "u_snoop.flush_hold*", "u_reqq_l*.read_pointer", "u_reqq_l*.write_pointer", "u_rspq_l*.read_pointer", "u_rspq_l*.write_pointer", "u_snpq_l*.read_pointer", "u_snpq_l*.write_pointer", "u_srspq_l*.read_pointer", "u_srspq_l*.write_pointer", "u_wb_path.write_gray"]
reason = "Johnson-coded FIFO pointers and Gray-coded write-back buffer pointers change one bit a step; the CONTROL handshake toggles, the pair-open flags, the flush holds and the status bits are levels; each passes a two-flop synchronizer"

# Data held behind a synchronized pointer or toggle
[[crossing]]
scheme = "qualified"
from = ["u_regs.send_enable", "u_regs.send_hash"]
to = ["u_regs.link_enable", "u_regs.hash_sel"]
reason = "the CONTROL copy is loaded at the edge that moves the request toggle and held stable until the acknowledge returns, and the core side takes it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reqq_l*.entries", "u_srspq_l*.entries", "u_rspq_l*.entries", "u_snpq_l*.entries"]
reason = "header FIFO words are written before the write pointer moves and read only where the synchronized write pointer shows them written"

# Hand-off views committed under views/1ghz_eco4 by make grade_eco4-views-commit
[[rebuilt]]
committed = "views/1ghz_eco4/*.lef"
built = "build/grade_eco4/views/*.lef"

[[rebuilt]]
committed = "views/1ghz_eco4/*.lib"
built = "build/grade_eco4/views/*.lib"

# Own targets of the edit
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

# The routed 1.0 GHz grade layout of release 1.6, of which only the edit may differ
[frozen]
start = "build/grade_eco3/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.7 is a functional ECO on the routed 1.0 GHz grade layout of release 1.6: the next-state gates of the changed registers of the register side give way to the gates derived from the patched netlist, the two new flops of the register side's sampled copy of the register reset join the pclk leaf of the register reset's synchronizer, and fillers give way to the new cells and the repair's buffers; no unchanged cell, clock buffer or macro is moved"
except = ["_51874_", "_51875_", "_51876_", "_51877_", "_51878_", "_51879_", "_51880_", "_55699_", "_55701_", "_55702_", "_55703_", "_55704_", "_55705_", "_55706_", "_55707_", "_55708_", "_55709_", "_55710_", "_55711_", "_55712_", "_55713_", "_55714_", "_55715_", "_55716_", "_55717_", "_55718_", "_55719_", "_55720_", "_55721_", "_63513_", "_63514_", "_63515_", "_63516_", "_63520_", "_63522_", "_66751_", "_66752_", "_66753_", "_66754_", "_66755_", "_66756_", "_66757_", "_66758_", "_68417_", "_68418_", "hold9697", "hold9710", "hold9711", "hold9712", "hold9713", "hold10478", "hold10538", "hold10713", "hold10714", "hold10715", "hold10716", "hold10733", "hold10734", "hold10789", "hold10792", "hold10798", "hold10816", "hold10819", "hold12794", "rebuffer4712", "rebuffer5188", "rebuffer9059", "reset_071396", "reset_071397", "u_reset_sync_apb_regs.*"]
