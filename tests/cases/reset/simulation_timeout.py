# =============================================================================
# simulation_timeout.py
# Tool time limit far below the simulation's run time
# =============================================================================

expect = "timed out"

arguments = {"timeout": 4}
