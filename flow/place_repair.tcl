# ============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# ============================================================================

# The stock placement stage resizes for slew and load only. Setup is
# repaired here on legal positions, and the moved cells are legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

global_connect
