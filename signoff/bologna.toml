# ============================================================================
# bologna.toml
# Sign-off configuration of the bologna chip
# ============================================================================

include  = ["signoff/bologna.limits.toml", "signoff/crossings.toml", "signoff/bologna.common.toml"]
design   = "design.json"
patience = 4

# Power and static IR are judged on full-load traffic here, and on scan
# shift with random fill in the variant that make signoff runs with
#   -D power_mode=shift -D "power_workload=+test=shift +slots=8 +period_ns=10"
#   -D power_from=shift_start_ns -D power_to=shift_end_ns
[vars]
power_mode     = "func"
power_workload = "test=workload,slots=8"
power_from     = "traffic_start_ns"
power_to       = "traffic_end_ns"

[files]
synth = "build/flow/results/ihp-sg13g2/bologna/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bologna/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/bologna/base/6_final.gds"
