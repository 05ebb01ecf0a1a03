# =============================================================================
# rule_values_missing.py
# Rule files without the values of TM2.bR
# =============================================================================

expect = "rule value TM2_bR not found"

arguments = {"rule_files": ["tests/cases/tm2_wide_space/rules_without_tm2_br.json"]}
