# ----------------------------------------------------------------------------
# extraction_estimates.tcl  -  wire estimates from the extraction rules
# ----------------------------------------------------------------------------
# The router's own command has estimate_parasitics follow the kit's
# extraction rules. It comes after every set_wire_rc of the stage, which
# would otherwise take the estimates back to the wire values.
set_extraction_rules_file $platform/rcx_patterns.rules
