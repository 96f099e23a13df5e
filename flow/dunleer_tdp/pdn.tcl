# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the die grid
#   M9 straps are the bump landing layer and become the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Add spine rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add M7 over the whole die
#   These straps land on the partitions' M6 supply pins and on the spine rails.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Add one strap on M7 at each die edge for the net whose first strap stands
# furthest in
#   The straps above leave VDD's first strap 8 um inside the west edge and
#   VSS's last 10.7 um inside the east edge, and the rails of the spine's end
#   strips carried the current of the PHY inputs' hold buffers to them alone:
#   on VDD the static drop rose from about 1.5% at that strap to 2.10% at the
#   edge. The other net has a strap within 5.3 um of each edge. The offsets
#   put the new straps' centre lines 0.5 um inside the core's west edge and
#   1.0 um inside its east edge (the grid needs the offset and the strap's
#   width to fit inside the core).
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr { [$core_box dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 0.5 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset [expr { $core_width - 1.0 }] \
  -number_of_straps 1 -nets VSS

# Add the M8 and M9 mesh
#   Straps stay under the kit's 2.0 um maximum width. M9 starts 2 um in, so
#   that both nets have a strap and a bump column at each die edge, where the
#   spine's end strips draw about 2.7 W/mm2.
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 3.48 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 8.88 -pitch 21.6 -offset 2.0

# Add a second M9 strap of each net beside its first
#   M9 has the same sheet resistance as M7 and M8 in the extraction rules, and
#   each bump feeds a single 1.92 um strap, so a bump's current spreads along
#   one M9 strap before it reaches M8. The second straps stand in the
#   middle of the 8.88 um gaps (3.48 um spacing, as on M8), VDD 5.4 um east of
#   each VSS strap and VSS 5.4 um east of each VDD strap, so that each bump's
#   strap has a neighbour of its own net and the bump grid stays as it is.
add_pdn_stripe -grid top -layer M9 -width 1.92 -pitch 21.6 -offset 7.4 -nets VDD
add_pdn_stripe -grid top -layer M9 -width 1.92 -pitch 21.6 -offset 18.2 -nets VSS

# Connect the layers
#   V6 cuts need 0.078 um pitch and V8 cuts 0.114 um, wider than the via
#   generator picks, or the kit's spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply straps to M7
define_pdn_grid -name partition -macro -cells tdp_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
