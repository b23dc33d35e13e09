# ----------------------------------------------------------------------------
# duffel_mcs.toml
# Sign-off configuration of duffel_mcs
# ----------------------------------------------------------------------------

include = "signoff/duffel_mcs.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/duffel_mcs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/duffel_mcs/base/6_final.odb"
gds   = "build/flow/results/asap7/duffel_mcs/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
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
