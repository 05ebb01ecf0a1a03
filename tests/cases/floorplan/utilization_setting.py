# =============================================================================
# utilization_setting.py
# Flow settings with a starting utilization of 60 %
# =============================================================================

expect = "starting utilization setting"
arguments = {"config": "tests/cases/floorplan/utilization_60.mk"}
