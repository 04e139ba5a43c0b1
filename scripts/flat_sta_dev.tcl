# Development views for the flat timing check

# The folder gets the layout of a sign-off output (layout/final.v, parasitics/SS.spef and FF.spef), but it is written
# from a database of the flow, often before routing, so no figure from it stands for sign-off.
set odb $::env(DEV_ODB)
set out $::env(DEV_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count 2
suppress_message STA 1212
file mkdir $out/layout $out/parasitics

# read the cells, then the SRAM and the tile's model where the top needs them
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
if {[info exists ::env(DEV_TILE_LIB)]} {
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(DEV_TILE_LIB)
}
read_db $odb
set block [ord::get_db_block]
puts "flat_sta_dev: $odb holds [$block getName], [llength [$block getInsts]] instances"

# write the netlist without cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "flat_sta_dev: wrote $out/layout/final.v"

# extract a routed layout, or estimate wires from placement
# The kit has one set of rules, so SS and FF get the same file.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/parasitics/SS.spef
  set how "extracted from the routed layout"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
  set how "estimated from placement"
}
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "flat_sta_dev: wrote $out/parasitics/SS.spef and FF.spef ($how)"
