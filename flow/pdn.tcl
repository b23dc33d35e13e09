# ============================================================================
# pdn.tcl
# Block grid on M1 to M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The block's pins are the M7 straps, where the chip's M8 lands. M8 and M9
# stay empty.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 10.8 um, the M7 pitch. Each M5 strap stacks V2 to V4
# onto every M2 rail that it crosses, and those stacks cut the M3 and M4
# tracks under it; at 5.4 um (runs up to 08) they stood twice as often as
# the drop needs, in the lanes where detailed routing spends its time. The
# longer M1 and M2 run tells most where a macro cuts a strap. East of the
# lane 1 register file the rails run 8.6 um to the next strap, and the
# cells there have the largest drop of the block.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300

# M6 straps every 5.4 um, half the M7 pitch. The chip's M8 feeds M7 only
# where they cross, and at 10.8 um the register files, which lie between
# M7 straps of their net, drew their current along M6 to 1.95% of the
# supply. M6 carries few signals, and its straps add no via below M5.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart against the rule's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Both macros have their supply rails on M4 across the whole body. M5 straps
# over each macro tap every rail and reach the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
