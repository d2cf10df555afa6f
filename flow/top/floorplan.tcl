source [file join [file dirname [info script]] procs.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TOP_TILE_LEF)] {
  read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]

# NETLIST
read_verilog $::env(TOP_NETLIST)
link_design nsq_top
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/scan_replace.tcl
set block [ord::get_db_block]

# SIZES
set tiles [instances_of nsq_tile *]
set in_banks [instances_of fakeregfile_128x64 $::env(TOP_IN_BANKS)]
set out_banks [instances_of fakeregfile_128x64 $::env(TOP_OUT_BANKS)]
if {[llength $tiles] != 8 || [llength $in_banks] != 8 || [llength $out_banks] != 4} {
  error "expected 8 tiles, 8 input banks and 4 output banks, found [llength $tiles], [llength $in_banks], [llength $out_banks]"
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height
lassign [master_size [lindex $in_banks 0]] bank_width bank_height
set row_height 0.27
set site_width 0.054

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}

set channel $::env(TOP_CHANNEL_UM)
set spine $::env(TOP_SPINE_UM)
set edge $::env(TOP_EDGE_UM)
set west $::env(TOP_WEST_UM)
set keepout_gap $::env(TOP_KEEPOUT_GAP_UM)

# OUTLINE
# The height holds two tile rows and the spine. The width holds the west banks, four tiles with their channels and the
# keep-out, which takes a quarter of it. The outline is twice as wide as tall, so the larger of the two sets both.
set tile_span [expr {4 * $tile_width + 3 * $channel}]
set height_for_rows [expr {2 * $tile_height + $spine + 2 * $edge}]
set width_for_columns [expr {($west + $tile_span + $keepout_gap) / 0.75}]
set die_height [snap_up [expr {max($height_for_rows, $width_for_columns / 2.0)}] 1.08]
set die_width [expr {2 * $die_height}]
puts [format "outline: rows need %.2f um of height, columns %.2f um of width; die %.2f x %.2f um" \
  $height_for_rows $width_for_columns $die_width $die_height]

# The top's own cells must then fit the area left by the macros and the keep-out at the placement density.
set core_margin 1.08
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set macro_area [expr {8 * $tile_width * $tile_height + 12 * $bank_width * $bank_height}]
set free_area [expr {$core_area - $macro_area - $die_width * $die_height / 12.0}]
puts [format "areas: core %.0f, macros %.0f, keep-out %.0f, free %.0f um2; top cells %.0f um2, %.1f%% of the free area" \
  $core_area $macro_area [expr {$die_width * $die_height / 12.0}] $free_area $cell_area \
  [expr {100.0 * $cell_area / $free_area}]]
if {$cell_area > $::env(TOP_PLACE_DENSITY) * $free_area} {
  error "the top's cells do not fit the free area at a density of $::env(TOP_PLACE_DENSITY)"
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_TRACKS)

# PLL KEEP-OUT
# The south-east quarter of the width by a third of the height carries only M8 and M9, so M1 to M7 are obstructed,
# no row is left in it and the placer is barred from it.
set keepout_x [snap_down [expr {0.75 * $die_width}] 0.432]
set keepout_y [snap_up [expr {$die_height / 3.0}] $row_height]
set keepout [list $keepout_x 0 $die_width $keepout_y]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}
# Rows stop a halo short of it, so that no rail reaches into it.
set row_halo $::env(TOP_MACRO_HALO_UM)
set row_stop_x [ord::microns_to_dbu [snap_down [expr {$keepout_x - $row_halo}] $site_width]]
set row_stop_y [ord::microns_to_dbu [expr {$keepout_y + $row_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_stop_y || [$box xMax] <= $row_stop_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_stop_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# TILES
# Tile t sits in row t / 4 and column t % 4. The north row keeps the tile's own orientation, with its pins on the
# south edge, and the south row is mirrored, so both face the spine. Columns end one gap short of the keep-out.
set tile_x0 [snap_down [expr {$keepout_x - $keepout_gap - $tile_span}] 0.432]
if {$tile_x0 < $west} {
  error "tiles start at x $tile_x0, inside the west region of $west um"
}
set slack [expr {$die_height - $height_for_rows}]
set south_y [snap_up [expr {$edge + $slack / 2.0}] $row_height]
set north_y [snap_up [expr {$south_y + $tile_height + $spine}] $row_height]
set tile_pitch [snap_up [expr {$tile_width + $channel}] 0.432]
foreach tile $tiles {
  set index [instance_index $tile]
  set column [expr {$index % 4}]
  set x [expr {$tile_x0 + $column * $tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $south_y] -orientation MX
  }
}
set spine_low [expr {$south_y + $tile_height}]
set spine_high $north_y
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]

# INPUT BANKS
# Two columns of four, centred on the spine, with a channel between them for the write registers and read captures.
# The west column is mirrored so that both columns' pins face that channel. Bank b sits on level b / 2 from the
# south, in the west column for even b, because word p of a beat goes to banks p to p + 3.
set input_strip $::env(TOP_INPUT_STRIP_UM)
set bank_channel $::env(TOP_BANK_CHANNEL_UM)
set bank_gap $::env(TOP_BANK_GAP_UM)
set stack_height [expr {4 * $bank_height + 3 * $bank_gap}]
set stack_y [snap_down [expr {$spine_middle - $stack_height / 2.0}] $row_height]
set west_column_x [snap_down [expr {$core_margin + $input_strip}] 0.432]
set east_column_x [snap_up [expr {$west_column_x + $bank_width + $bank_channel}] 0.432]
foreach bank $in_banks {
  set index [instance_index $bank]
  set y [snap_down [expr {$stack_y + ($index / 2) * ($bank_height + $bank_gap)}] $row_height]
  if {$index % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list $west_column_x $y] -orientation MY
  } else {
    place_macro -macro_name [$bank getName] -location [list $east_column_x $y] -orientation R0
  }
}
set rotation_width [expr {$tile_x0 - $east_column_x - $bank_width}]
puts [format "west: input strip %.2f, bank columns at %.2f and %.2f, rotation %.2f um wide" \
  $input_strip $west_column_x $east_column_x $rotation_width]

# OUTPUT BANKS
# Two columns of two above the keep-out, pins facing a channel for the collection write registers and the output
# read captures. The collection sits west of them, the output stage east, and the register file north.
set out_stack_y [snap_up [expr {$keepout_y + $::env(TOP_KEEPOUT_MARGIN_UM)}] $row_height]
set out_west_x [snap_up [expr {$keepout_x + $::env(TOP_COLLECT_STRIP_UM)}] 0.432]
set out_east_x [snap_up [expr {$out_west_x + $bank_width + $bank_channel}] 0.432]
foreach bank $out_banks {
  set index [instance_index $bank]
  set y [snap_down [expr {$out_stack_y + ($index / 2) * ($bank_height + $bank_gap)}] $row_height]
  if {$index % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list $out_west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$bank getName] -location [list $out_east_x $y] -orientation R0
  }
}

foreach macro [concat $tiles $in_banks $out_banks] {
  $macro setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(TOP_MACRO_HALO_UM) -halo_width_y $::env(TOP_MACRO_HALO_UM)

# PINS
# Modulator bus on the west edge along the input banks, in bit order, with in_valid between the two halves.
set in_pins [concat [bus_ports in_data 0 255] [get_ports in_valid] [bus_ports in_data 256 511]]
spread_pins $in_pins left [expr {$stack_y - 10}] [expr {$stack_y + $stack_height + 10}]

# DAC codes on the east edge above the keep-out, with out_valid in the middle.
set out_pins [concat [bus_ports out_data 0 127] [get_ports out_valid] [bus_ports out_data 128 255]]
spread_pins $out_pins right [expr {$keepout_y + $::env(TOP_KEEPOUT_MARGIN_UM)}] [expr {$die_height - $edge}]

# Register port and its clock and reset on the north edge above the register file.
set cfg_pins [concat [get_ports {clk_cfg rst_cfg_n cfg_req cfg_we}] [bus_ports cfg_addr 0 7] [bus_ports cfg_wdata 0 31] \
  [get_ports cfg_ack] [bus_ports cfg_rdata 0 31]]
spread_pins $cfg_pins top [expr {$keepout_x + 2}] [expr {$die_width - $edge}]

# Scan chain 4 + 8t + c ends in tile t, so each tile's sixteen scan pins sit above its column, the north tile in the
# western half and the south tile in the eastern half. The top's own chains and scan_en sit above the west region.
foreach tile $tiles {
  set index [instance_index $tile]
  set box [$tile getBBox]
  set low [ord::dbu_to_microns [$box xMin]]
  set high [ord::dbu_to_microns [$box xMax]]
  set middle [expr {($low + $high) / 2.0}]
  set first [expr {4 + 8 * $index}]
  set pins [concat [bus_ports scan_in $first [expr {$first + 7}]] [bus_ports scan_out $first [expr {$first + 7}]]]
  if {$index < 4} {
    spread_pins $pins top [expr {$low + 2}] [expr {$middle - 1}]
  } else {
    spread_pins $pins top [expr {$middle + 1}] [expr {$high - 2}]
  }
}
set top_scan [concat [bus_ports scan_in 0 3] [get_ports scan_en] [bus_ports scan_out 0 3]]
spread_pins $top_scan top [expr {$edge + 4}] [expr {$west - 4}]

# The core clock enters at the middle of the tile columns, above the spine's centre, with its reset beside it.
set clock_x [expr {$tile_x0 + (3 * $tile_pitch + $tile_width) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] \
  -region top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] -group
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(TOP_BUILD)/2_floorplan.odb
