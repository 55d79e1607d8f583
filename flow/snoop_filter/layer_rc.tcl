# Top layer parasitics

# Load the platform's values first
# The flow reads this file in place of the platform's setRC.tcl, so it must carry every layer.
source $::env(PLATFORM_DIR)/setRC.tcl

# Upper metal resistance

# Give M8 and M9 the extraction rules' sheet values, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers
# Fitted per um of routed wire to the sign-off extraction of top-route-4. The global route's estimate
# models about four fifths of the routed vias and none of their capacitance, so the capacitance of the
# upper layers and the via resistance are raised to carry the pin via stacks.
set_layer_rc -layer M2 -resistance 3.98E-02 -capacitance 1.87E-01
set_layer_rc -layer M3 -resistance 3.60E-02 -capacitance 1.68E-01
set_layer_rc -layer M4 -resistance 2.06E-02 -capacitance 2.17E-01
set_layer_rc -layer M5 -resistance 1.93E-02 -capacitance 1.79E-01
set_layer_rc -layer M6 -resistance 1.22E-02 -capacitance 2.21E-01
set_layer_rc -layer M7 -resistance 1.24E-02 -capacitance 1.85E-01

# Vias
set_layer_rc -via V1 -resistance 2.18E-02
set_layer_rc -via V2 -resistance 2.18E-02
set_layer_rc -via V3 -resistance 2.18E-02
set_layer_rc -via V4 -resistance 1.50E-02
set_layer_rc -via V5 -resistance 1.50E-02
set_layer_rc -via V6 -resistance 1.04E-02
set_layer_rc -via V7 -resistance 1.04E-02

# Wires before global routing
# Extracted totals per um of Steiner length, which include the routes' detour (4% clock, 8% signal)
set_wire_rc -signal -resistance 4.51E-02 -capacitance 2.12E-01
set_wire_rc -clock -resistance 5.07E-02 -capacitance 1.90E-01
