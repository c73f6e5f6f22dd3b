# ==============================================================
# floorplan.tcl  Outline, macro field, pins and taps
# ==============================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# --------------------------------------------------------------
# Outline from the synthesized area
# --------------------------------------------------------------
# Core area = (cells + scan growth + macros) / target utilization, with
# the scan growth taken from the flop map so the outline holds after the
# swap. The die is 3:2 and the core sits core_margin_um inside it.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix
  if {[dict exists $scan_flop_map $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $base]_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set core_target [expr {$placed_area / $target_utilization}]

foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set margin      $core_margin_um
set core_height [expr {(-$margin + sqrt($margin * $margin + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {$aspect_ratio * ($core_height + 2.0 * $margin) - 2.0 * $margin}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

puts [format "outline: cells %.1f + scan %.1f + macros %.1f = %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $scan_area $macro_area $placed_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# A speed grade that must drop into release 1.0's place takes the die of
# release 1.0's floorplan (floorplan_reference_def) instead of its own
# synthesized area; the core keeps its margin inside it.
if {$floorplan_reference_def ne ""} {
  set channel [open $floorplan_reference_def]
  set reference_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $reference_text -> reference_dbu] ||
      ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $reference_text -> reference_x reference_y]} {
    error "floorplan: no units or die area in $floorplan_reference_def"
  }
  set die_width   [expr {double($reference_x) / $reference_dbu}]
  set die_height  [expr {double($reference_y) / $reference_dbu}]
  set core_width  [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  puts [format "outline: die %.3f x %.3f um from %s, utilization %.2f%%" $die_width $die_height \
    $floorplan_reference_def [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------
# Macro field
# --------------------------------------------------------------
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set data_macros {}
foreach inst [macros_of $data_macro_master $data_macro_pattern] {
  regexp $data_macro_pattern [$inst getName] -> index
  dict set data_macros $index $inst
}
set mask_macros  [macros_of $data_macro_master $mask_macro_pattern]
set queue_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [macros_of $queue_macro_master $queue_macro_pattern]]
if {[dict size $data_macros] != 8 || [llength $mask_macros] != 1 || [llength $queue_macros] != 2} {
  error "macro query found [dict size $data_macros] data, [llength $mask_macros] mask and [llength $queue_macros] queue macros"
}

# Macro origins sit on a row boundary and on an M4 track, so every pin
# lands on a track. The search goes up from the given height.
set track_pitch 0.048
proc snap_y {y} {
  set row [expr {int(ceil(($y - $::margin) / $::row_height - 1e-6))}]
  while {1} {
    set candidate [expr {$::margin + $row * $::row_height}]
    set tracks    [expr {$candidate / $::track_pitch}]
    if {abs($tracks - round($tracks)) < 1e-6} {
      return $candidate
    }
    incr row
  }
}

proc snap_x {x} {
  return [expr {$::margin + round(($x - $::margin) / $::site_width) * $::site_width}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set data_master  [[ord::get_db] findMaster $data_macro_master]
set queue_master [[ord::get_db] findMaster $queue_macro_master]
set data_width   [um [$data_master getWidth]]
set data_height  [um [$data_master getHeight]]
set queue_height [um [$queue_master getHeight]]
set core_east    [expr {$margin + $core_width}]
set core_centre  [expr {$margin + $core_height / 2.0}]

# Columns west to east: pair A (0 MY, 1 R0), pair B (2 MY, 3 R0), then the
# mask and descriptor column. MY puts the pins on the east edge, so each
# pair faces its own channel.
set east_column_x [snap_x [expr {$core_east - $macro_east_band_um - $data_width}]]
set column_x(3)   [snap_x [expr {$east_column_x - $macro_east_gap_um - $data_width}]]
set column_x(2)   [snap_x [expr {$column_x(3) - $macro_channel_um - $data_width}]]
set column_x(1)   [snap_x [expr {$column_x(2) - $macro_pair_gap_um - $data_width}]]
set column_x(0)   [snap_x [expr {$column_x(1) - $macro_channel_um - $data_width}]]
set column_orientation {0 MY 1 R0 2 MY 3 R0}

# Macros of a column stand closer than two halos, so no row lies between them
set field_height [expr {2.0 * $data_height + $macro_stack_gap_um}]
set lower_y      [snap_y [expr {$core_centre - $field_height / 2.0}]]
set upper_y      [snap_y [expr {$lower_y + $data_height + $macro_stack_gap_um}]]

foreach column {0 1 2 3} {
  set orientation [dict get $column_orientation $column]
  place_fixed [dict get $data_macros $column]              $column_x($column) $upper_y $orientation
  place_fixed [dict get $data_macros [expr {$column + 4}]] $column_x($column) $lower_y $orientation
}

# The street between the upper and lower macros is kept for wires: the
# only horizontal layer over the macros is M6, so the buses need it.
set street [odb::dbBlockage_create $block \
  [expr {round($column_x(0) * $dbu)}] [expr {round(($lower_y + $data_height) * $dbu)}] \
  [expr {round(($column_x(3) + $data_width) * $dbu)}] [expr {round($upper_y * $dbu)}]]
$street setSoft

# Mask macro in the middle, a descriptor macro above and below it, all
# with their pins east toward the packetizer.
set queue_low_y  [snap_y [expr {$core_centre - $data_height / 2.0 - $macro_stack_gap_um - $queue_height}]]
set mask_y       [snap_y [expr {$queue_low_y + $queue_height + $macro_stack_gap_um}]]
set queue_high_y [snap_y [expr {$mask_y + $data_height + $macro_stack_gap_um}]]
place_fixed [lindex $mask_macros 0]  $east_column_x $mask_y       MY
place_fixed [lindex $queue_macros 0] $east_column_x $queue_low_y  MY
place_fixed [lindex $queue_macros 1] $east_column_x $queue_high_y MY

# Every macro in the core, in R0 or MY, and on no other
set core_box [$block getCoreArea]
set macros   [concat [dict values $data_macros] $mask_macros $queue_macros]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-45s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# --------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names $west_ports]  -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports]  -region right:*
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:*

# Each chain's scan_in and scan_out share one sixteenth of the north edge,
# over the strip of flops that the chain will be stitched through.
set strip_width [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set strip_low  [expr {$margin + $chain * $strip_width + 0.5}]
  set strip_high [expr {$strip_low + $strip_width - 1.0}]
  set_io_pin_constraint -pin_names [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] \
    -region top:$strip_low-$strip_high
}
if {$floorplan_reference_def eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}

# With a reference floorplan every signal pin takes its layer, centre and
# size from it, so that the pins of the grade are release 1.0's.
if {$floorplan_reference_def ne ""} {
  set pins_text [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $reference_text] 1]
  set copied 0
  foreach {whole name layer x0 y0 x1 y1 x y orientation} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;} $pins_text] {
    if {$orientation ne "N"} {
      error "floorplan: pin $name of $floorplan_reference_def has orientation $orientation"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $floorplan_reference_def is no port of this design"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $reference_dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $reference_dbu}]]
    set size   [list [expr {double($x1 - $x0) / $reference_dbu}] [expr {double($y1 - $y0) / $reference_dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -placed_status
    incr copied
  }
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$copied != $signal_ports} {
    error "floorplan: $copied pins copied from $floorplan_reference_def, the design has $signal_ports signal ports"
  }
  puts "floorplan: $copied pins placed as in $floorplan_reference_def"
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------
tapcell \
  -distance       $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo_um \
  -halo_width_y   $macro_halo_um

save_stage
