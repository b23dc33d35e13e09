# ----------------------------------------------------------------------------
# duffel_mcs.toml
# Sign-off configuration of duffel_mcs
# ----------------------------------------------------------------------------

include = "signoff/duffel_mcs.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/duffel_mcs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/duffel_mcs/route/6_final.odb"
gds   = "build/flow/results/asap7/duffel_mcs/route/6_final.gds"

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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/duffel_mcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duffel_mcs_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and are chained by location after the first placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronisers on the clocks that it resets"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronisers' first stages take scan data through their scan mux, and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request$*", "u_reg_cdc.core_ack*"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.access_write*", "u_reg_cdc.access_addr*", "u_reg_cdc.access_wdata*", "u_reg_cdc.read_hold*"]
reason = "address, direction and write data are held by the host while the synchronised request qualifies them, and read data by the core while the synchronised acknowledge qualifies it"
