# release-1.1-antennas.txt
# Gates that the kit's strict antenna deck flags on release 1.1's GDS, each
# to get an antenna diode in release 1.2: instance and input pin.
# net11987 (lane 1 buffer memory B_ADDR[0] and its tap buffer) reads a
# cumulative Metal3 ratio of 211.3 at place10192/A and 211.5 at the memory's
# input gate, against 200, with no diode on the net.
place10192 A
