# Top floorplan size

if { [llength $argv] != 3 } {
  error "usage: tclsh floorplan_size.tcl PARTITION.lef FIELD OUT.mk\
    (FIELD: the partition's DEF, or its TSV field corner as \"X Y\" in um)"
}
lassign $argv lef_file field out_file

proc say { message } {
  puts "floorplan_size: $message"
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

# Read the partition outline and pins
set lef [open $lef_file]
set width ""
set height ""
set phy_pins 0
set other_pins 0
set in_macro 0
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*MACRO\s+tdp_channel\s*$} $line] } {
    set in_macro 1
    continue
  }
  if { !$in_macro } {
    continue
  }
  if { [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> size_x size_y] } {
    set width $size_x
    set height $size_y
  } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    if { [string match phy_* $pin] } {
      incr phy_pins
    } elseif { $pin ni {VDD VSS} } {
      incr other_pins
    }
  } elseif { [regexp {^\s*END\s+tdp_channel} $line] } {
    break
  }
}
close $lef
if { $width eq "" } {
  error "no MACRO tdp_channel with a SIZE in $lef_file"
}
say "partition $width x $height um, $phy_pins PHY pins, $other_pins other signal pins"

# Find the TSV field inside the partition
if { [llength $field] == 2 } {
  lassign $field field_x field_y
} else {
  set def [open $field]
  set text [read $def]
  close $def
  if { ![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_units]
       || ![regexp {\-\s+\S+\s+tdp_tsv_field\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $text -> x y] } {
    error "no tdp_tsv_field placed N in $field"
  }
  set field_x [expr { double($x) / $def_units }]
  set field_y [expr { double($y) / $def_units }]
}
say "TSV field corner at ($field_x, $field_y) um in the partition"

# Grid and spacing
set tsv_pitch 6.0
set channel_gap 6.0
set edge_margin 4.0
set columns 4

# Partition pitch along a row
set row_pitch [snap_up [expr { $width + $channel_gap }] $tsv_pitch]
if { $row_pitch - $width > 10.0 } {
  error "channel of [expr { $row_pitch - $width }] um between partitions is over 10 um"
}

# Put the TSV site centres on the die grid (3 + 6k) in x
set site_x [expr { fmod($field_x + 0.5 * $tsv_pitch, $tsv_pitch) }]
set column_x [expr { $edge_margin + fmod(0.5 * $tsv_pitch - $site_x - $edge_margin + 100 * $tsv_pitch, $tsv_pitch) }]

# Put the partitions' pins on the top's vertical tracks
#   The partition's M1, M3 and M5 pins stand on its own tracks, 0.036 and
#   0.048 um apart, so its origin must fall on a multiple of 0.144 um as well
#   as on the TSV grid.
set track_period 0.144
proc off_period { value period } {
  set phase [expr { fmod($value + 1e-6, $period) }]
  return [expr { $phase > 2e-6 }]
}
while { [off_period $column_x $track_period] } {
  set column_x [expr { $column_x + $tsv_pitch }]
}
if { [off_period $row_pitch $track_period] } {
  error "partition pitch $row_pitch um is off the $track_period um track period"
}
set die_width [expr { 2 * $column_x + ($columns - 1) * $row_pitch + $width }]

# Spine height needed by its wires
#   West end: PHY wires of four channels plus the control wires of all eight.
#   Half of the M2, M4 and M6 tracks go to through wires; the rest serve the
#   top logic, the power vias and the repeaters.
set wires_west [expr { 4 * $phy_pins + 8 * $other_pins }]
set wires_east [expr { 4 * $phy_pins }]
set track_share 0.5
set tracks_per_um [expr { 7 / 0.270 + 1 / 0.048 + 1 / 0.064 }]
set spine_wires [expr { $wires_west / ($track_share * $tracks_per_um) }]
say [format "spine wires: %d west, %d east, %.1f tracks/um on M2+M4+M6, %.0f%% share -> %.1f um" \
  $wires_west $wires_east $tracks_per_um [expr { 100 * $track_share }] $spine_wires]

# Rows on the TSV grid in y
#   North row (R0): site centre at row_y + site_y.
#   South row (MX): site centre at row_y + height - site_y.
set site_y [expr { fmod($field_y + 0.5 * $tsv_pitch, $tsv_pitch) }]
set south_y [expr { $edge_margin + fmod(0.5 * $tsv_pitch - $height + $site_y - $edge_margin + 100 * $tsv_pitch, $tsv_pitch) }]

# Spine height from the 2:1 aspect, never below what the wires need
set target_height [expr { $die_width / 2.0 }]
set north_min [expr { $south_y + $height + $spine_wires }]
set north_target [expr { $target_height - $edge_margin - $height }]
set north_phase [expr { fmod(0.5 * $tsv_pitch - $site_y + 100 * $tsv_pitch, $tsv_pitch) }]
set north_y [expr { $north_phase + round(($north_target - $north_phase) / $tsv_pitch) * $tsv_pitch }]
while { $north_y < $north_min } {
  set north_y [expr { $north_y + $tsv_pitch }]
}
set spine_low [expr { $south_y + $height }]
set spine_high $north_y
set spine_height [expr { $spine_high - $spine_low }]
set die_height [expr { $north_y + $height + $south_y }]
say [format "spine %.3f um (%.3f to %.3f), wires need %.1f um" $spine_height $spine_low $spine_high $spine_wires]
say [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr { $die_width / $die_height }]]

# Core: the whole die less a small margin, since rows are kept only in the spine
set core_margin 1.08

set out [open $out_file w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $core_margin $core_margin [format %.3f [expr { $die_width - $core_margin }]] [format %.3f [expr { $die_height - $core_margin }]]"
puts $out "export TOP_ROW_PITCH = [format %.3f $row_pitch]"
puts $out "export TOP_COLUMN_X = [format %.3f $column_x]"
puts $out "export TOP_SOUTH_ROW_Y = [format %.3f $south_y]"
puts $out "export TOP_NORTH_ROW_Y = [format %.3f $north_y]"
puts $out "export TOP_SPINE_LOW = [format %.3f $spine_low]"
puts $out "export TOP_SPINE_HIGH = [format %.3f $spine_high]"
puts $out "export TOP_TSV_PITCH = $tsv_pitch"
puts $out "export TOP_FIELD_ORIGIN = $field_x $field_y"
close $out
say "wrote $out_file"
