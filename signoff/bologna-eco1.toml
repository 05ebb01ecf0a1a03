# ============================================================================
# bologna-eco1.toml
# Sign-off configuration of release 1.1, the lane status ECO
# ============================================================================

include  = ["signoff/bologna.limits.toml", "signoff/crossings.toml", "signoff/bologna.common.toml",
            "signoff/bologna-eco1.frozen.toml"]
design   = "build/eco1/design.json"
patience = 4

# Power and static IR on full-load traffic, and on scan shift in the
# variant that make signoff runs, as for release 1.0
[vars]
power_mode     = "func"
power_workload = "test=workload,slots=8"
power_from     = "traffic_start_ns"
power_to       = "traffic_end_ns"
layout         = "build/eco1/flow/results/ihp-sg13g2/bologna/base"

# The patched RTL's synthesis by the frozen script, and the patch's layout
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/bologna/base/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0
# ----------------------------------------------------------------------------

# Cells of the replaced cones are listed in signoff/bologna-eco1.frozen.toml
[frozen]
start  = "build/flow/results/ihp-sg13g2/bologna/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the gates of the read answer's old cone, removed once the read data registers take their new cone; the list is written by eco/eco_plan.py"

# ----------------------------------------------------------------------------
# Goals of the patch
# ----------------------------------------------------------------------------

# Cells added: the 583 gates of the copied cones, the 12 new flip-flops, and
# the 31 buffers of their repair (run 20). Nets rerouted: as counted in run
# 20, the nets whose pins changed and the neighbours that the router moved.
[[goal]]
figure = "cells_added"
max    = 626.0

[[goal]]
figure = "nets_rerouted"
max    = 1658.0

[[goal]]
figure = "cells_moved"
max    = 0.0
