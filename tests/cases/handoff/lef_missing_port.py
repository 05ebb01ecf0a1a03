# =============================================================================
# lef_missing_port.py
# LEF abstract without the spi_mosi pin
# =============================================================================

expect = "lef/bologna.lef lacks pin spi_mosi"

views = {"lef": "lef_missing_port.lef"}
