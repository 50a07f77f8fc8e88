# Wire values: the platform's, with the clock on M5 and the upper mesh layers

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where the tree runs on M4 and
# M5 at about 20
set_wire_rc -clock -layer M5

# M8 and M9 carry only the top's mesh. The platform gives them no resistance,
# which stops the drop analysis (PSM-0021), so they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
