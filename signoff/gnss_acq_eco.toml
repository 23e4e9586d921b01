# ------------------------------------------------------------------
# gnss_acq_eco.toml
# Sign-off configuration of the revision 2 ECO
# ------------------------------------------------------------------

include = ["signoff/gnss_acq.limits.toml", "signoff/gnss_acq.common.toml"]
design  = "build/eco/design.json"
patience = 3

# The patched copy of the released sources, its resynthesized netlist,
# and the ECO's layout
[files]
synth = "build/gnss_acq_eco/synth.v"
def   = "build/gnss_acq_eco/final.def"
gds   = "build/gnss_acq_eco/final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------
# The change is made on release 1.1's final layout with the placed spare
# gates. The command holds each layer that [frozen] layers names to its
# start, wires, vias and fill, so the list names the layers that the ECO
# never touches: TopMetal1, which carries the supply pins, TopMetal2, and
# their vias. The new wires take Metal2 to Metal5, with Metal1 and Via1 at
# the pins, and the touched nets' old wires leave every layer that they
# used, so Metal1 to Metal5 and Via1 to Via4 are left out of the list.
[frozen]
start  = "build/gnss_acq/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is a metal-only ECO on release 1.1's base layers"

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins the change alters: 13 new nets, 12 nets that gain or
# lose a pin (5 register outputs, 4 buffered copies, 3 D inputs),
# the tie net that keeps one MUX2 input low, and the 12 tie nets of the
# spares whose inputs all left them (run record "ECO of revision 2")
[[goal]]
figure = "nets_rerouted"
max = 38
