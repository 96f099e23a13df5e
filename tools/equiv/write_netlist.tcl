# Netlist of a placed database

# Leave the tap cells out, since they have no logic and no library model.
read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
puts "write_netlist: $::env(EQUIV_NETLIST)"
