source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is about 51 ohm/um. The tree is routed on M5 and
# above, which has 19.
set_wire_rc -clock -layer M5
