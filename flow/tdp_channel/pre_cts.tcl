# Clock tree preparation

# Route clock wires on M5 and M6
# M5 has under half the resistance per micron of M4.
set_routing_layers -clock M5-M6

# Take the macro clock pins off the clock net
# The tree builder would give the SRAMs and the field a macro tree of their
# own, clocked apart from the registers that they talk to. post_cts.tcl joins
# each to the nearest leaf of the register tree instead.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        set pin clk
    } elseif {$master eq "tdp_tsv_field"} {
        set pin ck
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "ck_core"} {
        utl::error FLW 30 "pre_cts: [$inst getName]/$pin is not on ck_core"
    }
    $iterm disconnect
    lappend ::macro_clock_pins [list [$inst getName] $pin]
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins off the tree"
