# Tile black box for the top's synthesis

yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stub $::env(TILE_STUB)

# read the tile RTL with its cells as black boxes
# The RTL names RVT cells (clock gates, clamps) whatever the flow's Vt list.
foreach vt [lsort -unique [concat RVT $::env(ASAP7_VTS)]] {
  foreach lib [glob $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] { read_liberty -lib $lib }
}
read_slang -D SYNTHESIS --ignore-assertions --top dre_tile {*}$::env(TILE_FILES)
hierarchy -check -top dre_tile

# keep the ports and nothing else
blackbox dre_tile
select =dre_tile
write_verilog -blackboxes -selected -noattr $stub.body
select -clear

# mark the module as a black box for the top's read
# write_verilog -noattr drops the attribute, and with attributes it would also keep the RTL's source tags.
set body [read [set channel [open $stub.body]]]
close $channel
file delete $stub.body
if {![regexp {module dre_tile\(} $body]} { error "tile_stub: no dre_tile module written" }
set channel [open $stub w]
puts $channel "// dre_tile black box, written from the tile RTL\n"
puts -nonewline $channel [regsub {module dre_tile\(} $body "(* blackbox *)\nmodule dre_tile("]
close $channel
puts "tile_stub: wrote $stub"
