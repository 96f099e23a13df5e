# Hold cells for the repairs

# The platform bars every fractional-drive cell (*xp*), the kit's hold
# buffers among them. The repairs after the tree may pad hold with HB3xp67
# and HB4xp67: HB4xp67 delays about 67 ps at SS for the area of a BUFx4,
# which delays 34. With HB1xp67 and HB2xp67 free as well, the repair took
# 10,100 of those two small ones, so they stay barred. The pattern is
# spelt out cell by cell without the two that are freed.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if { $pattern ne "*xp*_ASAP7*" } {
    lappend dont_use $pattern
    continue
  }
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if { ![string match {HB[34]xp67_ASAP7_75t_R} $name] } {
      lappend dont_use $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
puts "hold_cells: HB3xp67 and HB4xp67 (RVT) free for hold repair"
