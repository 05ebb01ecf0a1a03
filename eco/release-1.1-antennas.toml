# =============================================================================
# release-1.1-antennas.toml
# Strict antenna markers that stand in release 1.1
# =============================================================================

# net11987 runs from wire11988 to the lane 1 buffer memory's B_ADDR[0] and to
# place10192/A with no diode. Release 1.1 is frozen, so the ratio stands
# there. Release 1.2 puts antenna_eco2_0 on the net beside place10192.
[[allow]]
rule      = "Ant.b_*"
box       = [728.0, 1951.0, 728.6, 1954.0]
max_ratio = 212.0
reason    = "net11987 at place10192/A, cumulative ratio 211.3 from Metal3 up; diode added in release 1.2"

[[allow]]
rule      = "Ant.b_*"
box       = [728.5, 1899.3, 729.1, 1902.4]
max_ratio = 212.0
reason    = "net11987 at the lane 1 buffer memory's B_ADDR[0] gate, ratio 211.5 from Metal3 up; diode added in release 1.2"
