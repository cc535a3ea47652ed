# The 1.00 ns speed grade: release 1.1's function laid out anew for core_clk at
# 1.00 ns. The RTL and bench are the patched copies that make writes, as for the
# ECO level; the layout is a drop-in for release 1.0's.
include = "signoff/kinghorn_rte_1ghz.limits.toml"
design = "flow/blocks/kinghorn_rte_1ghz/design.json"

[files]
synth = "build/kinghorn_rte_1ghz/synth.v"
def = "build/kinghorn_rte_1ghz/final.def"
gds = "build/kinghorn_rte_1ghz/final.gds"

# DROP-IN
# The chip's floorplan and bumps stay as they are for release 1.0: the ports, pin
# shapes, pin order and outline are those of release 1.0's layout. Everything inside
# the outline is new.
[frozen]
start = "build/kinghorn_rte/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.0's layout in the same place on the chip, so its outline, ports and pins stay as released"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kinghorn_rte_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kinghorn_rte_1ghz_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.req_q", "u_regs.ack_q", "u_regs.busy_q", "ready_core"]
reason = "request, acknowledge and busy levels of the four-phase AHB crossing, and the core-ready level, each through a two-flop rte_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host.addr_q", "u_host.write_q", "u_host.wdata_q"]
reason = "the fabric side holds address, direction and write data while its request stands; the core reads them only under its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.err_q"]
reason = "the core holds read data and error while its acknowledge stands, and the fabric side reads them only under its synchronised acknowledge; a core reset in the first two cycles of an access clears both while that acknowledge is still crossing, so the read can end OKAY with 0, which release 1.5 mends on the levels that ship"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous assertion at the two-flop reset synchroniser u_core_reset, whose output two plain flops clock before it is distributed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
reason = "asynchronous assertion at the two-flop reset synchroniser u_fab_reset, whose output two plain flops clock before it is distributed"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fab_rst_n"]
reason = "in scan shift scan_mode takes each domain's reset from its pin, which the tester holds inactive while shifting"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ack_data[127]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "bits 63:59 of an ACK record are reserved, and SACK bit 63 names PSN cum + 64, beyond the 64-packet window"

[[allow]]
what = "unread_input"
names = ["send_data[24]", "send_data[25]", "send_data[26]", "send_data[27]", "send_data[28]", "send_data[29]", "send_data[30]", "send_data[31]", "send_data[32]", "send_data[33]", "send_data[34]", "send_data[35]", "send_data[36]", "send_data[37]", "send_data[38]", "send_data[39]", "send_data[40]", "send_data[41]", "send_data[42]", "send_data[43]", "send_data[44]", "send_data[45]", "send_data[46]", "send_data[47]", "send_data[59]", "send_data[60]", "send_data[61]"]
reason = "bits 61:59 and 47:24 of a send record are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave serves bursts as single transfers, so it needs only htrans[1] and ignores hburst and hprot"

# POWER
# The rails are fed at the bumps over the M9 straps, and the SRAMs draw the specification's estimates.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x28 = 1.0
sources.VDD = [["M9", 15.56, 14.0], ["M9", 15.56, 20.0], ["M9", 15.56, 26.0],
               ["M9", 101.96, 14.0], ["M9", 101.96, 20.0], ["M9", 101.96, 26.0],
               ["M9", 188.36, 14.0], ["M9", 188.36, 20.0], ["M9", 188.36, 26.0],
               ["M9", 58.76, 54.0], ["M9", 58.76, 60.0], ["M9", 58.76, 66.0],
               ["M9", 145.16, 54.0], ["M9", 145.16, 60.0], ["M9", 145.16, 66.0],
               ["M9", 209.96, 54.0], ["M9", 209.96, 60.0], ["M9", 209.96, 66.0],
               ["M9", 15.56, 94.0], ["M9", 15.56, 100.0], ["M9", 15.56, 106.0],
               ["M9", 101.96, 94.0], ["M9", 101.96, 100.0], ["M9", 101.96, 106.0],
               ["M9", 188.36, 94.0], ["M9", 188.36, 100.0], ["M9", 188.36, 106.0],
               ["M9", 58.76, 134.0], ["M9", 58.76, 140.0], ["M9", 58.76, 146.0],
               ["M9", 145.16, 134.0], ["M9", 145.16, 140.0], ["M9", 145.16, 146.0],
               ["M9", 209.96, 134.0], ["M9", 209.96, 140.0], ["M9", 209.96, 146.0]]
sources.VSS = [["M9", 56.16, 14.0], ["M9", 56.16, 20.0], ["M9", 56.16, 26.0],
               ["M9", 142.56, 14.0], ["M9", 142.56, 20.0], ["M9", 142.56, 26.0],
               ["M9", 228.96, 14.0], ["M9", 228.96, 20.0], ["M9", 228.96, 26.0],
               ["M9", 12.96, 54.0], ["M9", 12.96, 60.0], ["M9", 12.96, 66.0],
               ["M9", 99.36, 54.0], ["M9", 99.36, 60.0], ["M9", 99.36, 66.0],
               ["M9", 185.76, 54.0], ["M9", 185.76, 60.0], ["M9", 185.76, 66.0],
               ["M9", 56.16, 94.0], ["M9", 56.16, 100.0], ["M9", 56.16, 106.0],
               ["M9", 142.56, 94.0], ["M9", 142.56, 100.0], ["M9", 142.56, 106.0],
               ["M9", 228.96, 94.0], ["M9", 228.96, 100.0], ["M9", 228.96, 106.0],
               ["M9", 12.96, 134.0], ["M9", 12.96, 140.0], ["M9", 12.96, 146.0],
               ["M9", 99.36, 134.0], ["M9", 99.36, 140.0], ["M9", 99.36, 146.0],
               ["M9", 185.76, 134.0], ["M9", 185.76, 140.0], ["M9", 185.76, 146.0]]
