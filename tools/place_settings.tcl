# ------------------------------------------------------------------
# place_settings.tcl
# Placement settings of laypnr's own
# ------------------------------------------------------------------
# flow/place.tcl sources this file after the constraints, where tools.mk
# names it in PLACE_TOOL_SETTINGS.

# Crosstalk cures off
# laypnr's repair buffers nets that it judges exposed to switching
# neighbours: nets into or over the SRAMs (RSZ-9972, 140 nets at release
# 1.3's placement) and nets ahead of reset pins (RSZ-9970, RSZ-9971). No
# limit of the specification or of sign-off asks for them, and the slew,
# capacitance and fan-out limits still hold every net. The setting is kept
# in the database, so the later stages leave these cures out as well.
set_signoff_parts -noise_cures 0

# Setup repair on failing paths only
# Without it the repair resizes cells of paths that met as well (RSZ-9969):
# 8,645 cells and 1,705 buffers for 12 failing endpoints at release 1.3.
set repair_timing_options {-few_cells}
