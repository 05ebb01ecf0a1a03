{
  "drc_rules": {
    "TM2_a": 2.0,
    "TM2_b": 2.0
  }
}
