source $::env(FLOW_COMMON)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design nsq_tile

source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/setup_check.tcl
source $::env(FLOW_COMMON)/scan_replace.tcl

# OUTLINE
# The routed tile holds its cells at 58%, with the plan's 52 by 83 um aspect. The tree, hold buffers and repair add
# to the cells read here: rebuild-3 routed 2,807 um2 from 2,578 um2, and reordering the chains after the tree then
# took 52 um2 of hold buffers off at the tree stage (tile-cts-2). The smaller delay chains of tile-cts-3 then routed
# 2,735.6 um2 from 2,578.9 um2 and left the tile at 57.0%, so the core is sized for 1.061 times this area.
# The die is a whole number of 0.432 um columns (sites and M5 tracks) and of row pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization 0.58
set routed_growth 1.061
set aspect [expr {83.0 / 52.0}]
set core_width [expr {sqrt($cell_area * $routed_growth / $utilization / $aspect)}]
set margin_x 0.864
set margin_y 1.08
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin_x) / 0.432)}]
set die_height [expr {0.54 * ceil(($core_width * $aspect + 2 * $margin_y) / 0.54)}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]
source $::env(PLATFORM_TRACKS)

# TAPS AND END CAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(TILE_DIR)/1_floorplan.odb
