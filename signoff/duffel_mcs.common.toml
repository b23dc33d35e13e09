# ----------------------------------------------------------------------------
# duffel_mcs.common.toml
# What both speed grades' sign-off configurations share: the layout judged,
# macros, scan, crossings, structure and views. Each grade's configuration
# includes it with its own locked limits and sets its clk period.
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/duffel_mcs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/duffel_mcs/$variant/6_final.odb"
gds   = "build/flow/results/asap7/duffel_mcs/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Views come from the run-time platform, which lacks the 256x256 views
[[macro]]
name  = "fakeram_256x64"
lef   = "build/platform/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan, are chained by location after the first placement and chained again in clock-leaf order after the tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronisers on the clocks that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request$*", "u_reg_cdc.core_ack*"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.access_write*", "u_reg_cdc.access_addr*", "u_reg_cdc.access_wdata*", "u_reg_cdc.read_hold*"]
reason = "address, direction and write data are held by the host while the synchronised request qualifies them, and read data by the core while the synchronised acknowledge qualifies it"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mesh_req_data[37]", "mesh_req_data[38]", "mesh_req_data[39]", "mesh_req_data[40]", "mesh_req_data[41]", "mesh_req_data[42]", "mesh_req_data[43]", "mesh_req_data[44]", "mesh_req_data[45]", "mesh_req_data[46]", "mesh_req_data[47]", "mesh_req_data[48]", "mesh_req_data[49]", "mesh_req_data[50]", "mesh_req_data[51]"]
reason = "reserved upper line address bits of the request word, beyond the channel's 64 GiB, which the block ignores"

[[allow]]
what   = "unread_input"
names  = ["mesh_hint_data[37]", "mesh_hint_data[38]", "mesh_hint_data[39]", "mesh_hint_data[40]", "mesh_hint_data[41]", "mesh_hint_data[42]", "mesh_hint_data[43]", "mesh_hint_data[44]", "mesh_hint_data[45]", "mesh_hint_data[46]", "mesh_hint_data[47]", "mesh_hint_data[48]", "mesh_hint_data[49]", "mesh_hint_data[50]", "mesh_hint_data[51]", "mesh_hint_data[52]", "mesh_hint_data[53]", "mesh_hint_data[54]", "mesh_hint_data[55]", "mesh_hint_data[56]", "mesh_hint_data[57]", "mesh_hint_data[58]", "mesh_hint_data[59]", "mesh_hint_data[60]", "mesh_hint_data[61]", "mesh_hint_data[62]", "mesh_hint_data[63]"]
reason = "reserved upper address and LLC routing bits of the hint word, which the block ignores"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 22"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[23]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these bits are 0 in every register, the ID value 0x4D4353 in bits 31 to 8 included"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make handoff writes them from the final layout; views/ holds the copies
[[rebuilt]]
committed = "views/duffel_mcs.lef"
built     = "build/handoff/duffel_mcs.lef"

[[rebuilt]]
committed = "views/duffel_mcs_*.lib"
built     = "build/handoff/duffel_mcs_*.lib"

[[rebuilt]]
committed = "views/duffel_mcs_func_*.sdc"
built     = "build/handoff/duffel_mcs_func_*.sdc"

[[rebuilt]]
committed = "views/duffel_mcs_shift_*.sdc"
built     = "build/handoff/duffel_mcs_shift_*.sdc"
