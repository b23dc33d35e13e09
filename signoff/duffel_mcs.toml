# ----------------------------------------------------------------------------
# duffel_mcs.toml
# Sign-off configuration of duffel_mcs at the DDR5-6800 grade
# ----------------------------------------------------------------------------

# The IR check feeds each rail only where the chip's M8 crosses its M7
# straps, at the points that make feeds writes
include = ["signoff/duffel_mcs.limits.toml", "signoff/duffel_mcs.feeds.toml", "signoff/duffel_mcs.common.toml"]
design  = "design.json"
patience = 4

# The late flow variant whose final layout is judged. make signoff builds
# "route", repairs it in "eco" and judges that; -D variant=route judges the
# layout before the ECO.
[vars]
variant = "eco"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The DDR5-6800 grade: clk at 1,176 ps in func, and the one-period bounds
# of the crossings in both modes
[[mode]]
name = "func"
sdc  = ["constraints/duffel_mcs_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/duffel_mcs_shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

