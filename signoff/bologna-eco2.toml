# ============================================================================
# bologna-eco2.toml
# Sign-off configuration of release 1.2, the spare cell ECO
# ============================================================================

include  = ["signoff/bologna.limits.toml", "signoff/crossings.toml", "signoff/bologna.common.toml",
            "signoff/bologna-eco2.frozen.toml"]
design   = "build/eco2/design.json"
patience = 4

# Power and static IR on full-load traffic, and on scan shift in the
# variant that make signoff runs, as for the earlier releases
[vars]
power_mode     = "func"
power_workload = "test=workload,slots=8"
power_from     = "traffic_start_ns"
power_to       = "traffic_end_ns"
layout         = "build/eco2/flow/results/ihp-sg13g2/bologna/base"

# Release 1.2 has release 1.1's function, so equivalence is judged against
# release 1.1's synthesis of the patched RTL
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/bologna/base/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# The kit's extra rules run on every sign-off of this release
[decks]
extra_rules = true

# ----------------------------------------------------------------------------
# Frozen release 1.1
# ----------------------------------------------------------------------------

# The spare flip-flops are listed in signoff/bologna-eco2.frozen.toml
[frozen]
start  = "build/eco1/flow/results/ihp-sg13g2/bologna/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare flip-flops, one in each cluster, hang on a leaf of their group's clock tree; eco/spare_plan.py writes the list"

# ----------------------------------------------------------------------------
# Goals of the patch
# ----------------------------------------------------------------------------

# Cells added: 51 clusters of 12 spare cells and 3 tie cells (765), the
# diode on net11987 that the strict antenna deck asks for, and the 2 diodes
# and 5 buffers of the routed patch's checks and repair (run 23). Nets
# rerouted: the 402 nets whose pins changed (397 in the place session, the
# 2 diodes' and the 10 of the repair's buffers, some of them the same), and
# no neighbour.
[[goal]]
figure = "cells_added"
max    = 773.0

[[goal]]
figure = "nets_rerouted"
max    = 402.0

[[goal]]
figure = "cells_moved"
max    = 0.0
