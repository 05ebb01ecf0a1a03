# ============================================================================
# bologna-eco1.toml
# Sign-off configuration of release 1.1, the lane status ECO
# ============================================================================

include  = ["signoff/bologna.limits.toml", "signoff/crossings.toml", "signoff/bologna.common.toml"]
design   = "build/eco1/design.json"
patience = 4

[vars]
power_mode     = "func"
power_workload = "test=workload,slots=8"
power_from     = "traffic_start_ns"
power_to       = "traffic_end_ns"

[files]
synth = "build/eco1/synth/results/ihp-sg13g2/bologna/base/1_2_yosys.v"
odb   = "build/eco1/layout/6_final.odb"
gds   = "build/eco1/layout/6_final.gds"
