# gatesyn synthesis of one level
# Run as: gatesyn tools/synth.tcl; the settings come from the environment
# (tools/tools.mk sets them).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set boxes $::env(SYNTH_BLACKBOXES)
puts "synth: $top from [llength $sources] files, boxes: $boxes"

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first, since the first library sets the time unit (ps).
read_lef $::env(SYNTH_TECH_LEF)
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)

# Keep registers as written
# The register check of sign-off pairs registers by name, so none may be
# joined, dropped as constant or stored as its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize
report_results
report_design_area
report_cell_usage

file mkdir [file dirname $out]
write_netlist $out
puts "synth: wrote $out"
