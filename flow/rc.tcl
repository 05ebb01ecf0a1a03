# =============================================================================
# rc.tcl
# Wire parasitics fitted to the routed extraction
# =============================================================================

# Fitted by least squares to the extraction of the first routed database
# (24,600 nets, the flow's rules, median error 12 %). The platform's values
# put 0.086 fF/um on Metal5, where the long nets between the lane buffer
# column and the merge engine run at 0.19, and left them 1.5 ns short once
# extracted. Resistance follows the technology LEF: 0.103 ohm a square on
# Metal2 to Metal5 at their 0.2 um width, 20 ohm a via. Units are kohm and
# pF per um.

set_layer_rc -layer Metal1    -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2    -resistance 0.44E-03    -capacitance 1.170E-04
set_layer_rc -layer Metal3    -resistance 0.44E-03    -capacitance 1.771E-04
set_layer_rc -layer Metal4    -resistance 0.44E-03    -capacitance 1.516E-04
set_layer_rc -layer Metal5    -resistance 0.44E-03    -capacitance 1.914E-04

set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Placement estimates: the routed mix of layers, with one via every 11 um
# folded into the resistance
set_wire_rc -signal -resistance 0.62E-03 -capacitance 1.66E-04
set_wire_rc -clock  -resistance 0.64E-03 -capacitance 1.54E-04
