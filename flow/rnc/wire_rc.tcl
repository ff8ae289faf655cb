# ============================================================================
# wire_rc.tcl : estimated wire parasitics of the top
# ============================================================================

# Over a partition only M7 is free, so every vertical wire that crosses a
# row runs on M7. Vertical wires are priced as M7 and horizontal ones at
# the platform's mean, so that design repair does not break a row crossing
# with repeaters that could only stand in the strips at its ends.
set_wire_rc -signal \
  -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01
