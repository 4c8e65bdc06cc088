# ----------------------------------------------------------------------------
# metal_eco_check.tcl  -  fresh read of the metal-only ECO's result
# ----------------------------------------------------------------------------
source flow/settings.tcl
set eco_dir $::env(METAL_ECO_DIR)

read_db $eco_dir/$top_module.odb
check_placement -verbose

# The routing checks and the router's own checker run at the end of the
# session, as in the routing stage.
