# Wire RC for estimates: per-layer R and C fitted to this block's extraction,
# clock wire on M5

# flow/layer_rc.tcl is written by scripts/fit_rc.tcl from a routed run of this
# block (its first line names the run) and takes the place of the platform's
# setRC.tcl, whose values came from other designs.
source [file dirname [info script]]/layer_rc.tcl

# The plan estimates clock wire on M5 (19 ohm/um in the fit) for the tree
# builder. The fit over all clock nets of the routed run gives 49.5 ohm/um,
# because the router does not keep clock nets on M5 (runs/045).
set_wire_rc -clock -layer M5
