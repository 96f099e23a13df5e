# Parasitics of the routed partition at one corner

# Load the corner's libraries, then the routed database
set corner $::env(SPEF_CORNER)
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Set the kit's via resistances
# Extraction takes each via's resistance from these values, so they come from
# the kit's file, as in sign-off's extraction, even when the flow's estimates
# use a fitted layer file. They take their units from the libraries, which is
# why the libraries are read first.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the kit's rules
# The kit ships one extraction model (index 0), so every corner takes it under
# its own name. Each corner runs in a session of its own, as the views do.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
puts "write_spef: $corner $::env(SPEF_OUT)"
