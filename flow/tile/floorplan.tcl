# Tile floorplan, pins, taps and scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_netlist $::env(BUILD_DIR)/1_synth.v dre_tile

# size the outline at 1.6:1 from its height
set height 77.49
if {[info exists ::env(TILE_HEIGHT_UM)] && $::env(TILE_HEIGHT_UM) ne ""} { set height $::env(TILE_HEIGHT_UM) }
set width [expr {round(1.6 * $height * 1000) / 1000.0}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, aspect %.4f" $width $height [expr {$width / $height}]]

# order signal pins by interface along the top edge
# The groups follow the spine above the tile, so its wiring does not cross.
set groups {in_* win_start tbl_* ts_* clk rst_n map_* out_* scan_en test_mode scan_in* scan_out*}
set ports {}
foreach port [get_ports *] { lappend ports [get_full_name $port] }
set ordered {}
foreach pattern $groups {
  set members {}
  foreach name $ports {
    if {[string match $pattern $name] && $name ni $ordered && $name ni $members} { lappend members $name }
  }
  if {![llength $members]} { error "no port matches the pin group $pattern" }
  set keyed {}
  foreach name $members {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
    lappend keyed [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
  }
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
}
set loose [lmap name $ports { if {$name in $ordered} continue; set name }]
if {[llength $loose]} { error "ports in no pin group: $loose" }

# place them on M5 tracks, spread evenly over the core's width
# place_pin reports every pin that it pulls inside the die (PPL-0070), which here is all of them.
suppress_message PPL 70
set pitch 0.048
set offset 0.012
set tracks [expr {int(($width - 2 * $margin) / $pitch)}]
set step [expr {double($tracks) / [llength $ordered]}]
set first [expr {int(ceil($margin / $pitch))}]
set index 0
foreach name $ordered {
  set track [expr {$first + int(($index + 0.5) * $step)}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$offset + $track * $pitch}] $height] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $ordered] pins on the top edge, M5, every [format %.1f $step] tracks"

# insert taps within the kit's distance
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$first_tag -endcap_master TAPCELL_ASAP7_75t_$first_tag

# swap flops for scan flops
scan_swap scan_en

report_utilization
write_db $::env(BUILD_DIR)/2_floorplan.odb
