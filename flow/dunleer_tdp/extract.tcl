# Parasitics of the routed top, as sign-off extracts them

# The ECO times its repairs on this extraction. The layout tool's own
# extraction read the spine's long repeated wires about 12% faster than
# sign-off's OpenRCX, and on the twelfth layout the ECO then passed 34 setup
# endpoints that sign-off failed by up to 64 ps. Run with openroad.
read_lef $::env(TECH_LEF)
foreach lef [lsort -unique $::env(EXTRACT_LEFS)] {
  if { $lef ne $::env(TECH_LEF) } {
    read_lef $lef
  }
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance
set tech [ord::get_db_tech]
set rc [open $::env(EXTRACT_VIA_RC)]
foreach line [split [read $rc] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm] } {
    [$tech findLayer $via] setResistance [expr { $kohm * 1000.0 }]
  }
}
close $rc

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"
