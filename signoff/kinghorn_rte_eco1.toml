# Release 1.1's level: the released layout changed for the LAG_MAX clear
# (eco1), and on that the held answer and the floor limit of release 1.5
# (eco3). The RTL and bench are the patched copies that make writes.
include = "signoff/kinghorn_rte_eco1.limits.toml"
design = "eco/kinghorn_rte_eco3.json"

[files]
synth = "build/kinghorn_rte_eco3/synth.v"
def = "build/kinghorn_rte_eco3/final.def"
gds = "build/kinghorn_rte_eco3/final.gds"

# FROZEN LAYOUT
# Both changes are made on routed databases: new cells go into free sites,
# and no released cell, pin or clock-tree part moves.
[frozen]
start = "build/kinghorn_rte/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "releases 1.1 and 1.5 are ECOs on the routed database of release 1.0: their new wires stay on M1 to M5, and the router's repairs moved a few wires of other nets on V5 and M6"

# GOALS OF THE CHANGES
# eco1, derived in runs/eco1.rst: the change's cone grows by 21 cells in a
# synthesis of rte_regs alone, and it reroutes the 27 nets whose pins it
# changes. eco3, from its script (runs/release_1.5.rst): 179 cells, two a bit
# for the 33 answer bits, two for the acknowledge, 35 for the floor limit,
# 75 buffers that tap the registers it reads and a reset buffer, on 327
# touched nets; the router's repairs may move up to 32 more nets, twice the
# most seen (12 here, 15 on the 1.00 ns layout). Neither moves or removes a
# cell.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 386

# FAULTS
# Faults planted in each change, each of which the bench must catch.
[[fault]]
patch = "tests/cases/eco1_write_no_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_read_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_answer_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_floor_unlimited.patch"
fails = "bench"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kinghorn_rte.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kinghorn_rte_shift.sdc"]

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
reason = "the core loads read data and error only as it takes an access, with the acknowledge; a core reset neither clears them nor raises the acknowledge, which stays up until the fabric drops its request, so both hold until the fabric has read them under its synchronised acknowledge"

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
