# Hold buffers that stand on a setup-failing path where hold no longer needs them
# On round 1's database (probe of this session), u_axis_in.u_skid_gate.u_icg_bay_0/ENA missed setup by 46.3 ps at SS on
# a path from s_axis_tkeep[6] that passes two hold buffers of round 1 ahead of the port's input buffer (about 50 ps at
# SS, 24 ps at FF), while every hold path through them keeps 28.1 ps at FF: the buffers serve another branch (the
# skid_keep register, which has two of its own), and sizing cannot win back 50 ps. This takes such buffers out, where
# the worst hold slack through a buffer stays at the margin or more after the buffers before it on the same path and
# it are gone, counting each buffer at a fixed delay at FF. The hold repair that follows puts a buffer back only on a
# branch whose hold needs it.
# Tried in a probe session on round 1's database (estimates under its extraction, no other repair): of the two hold
# buffers, one came out (the other would have left -11.9 ps), and one of the eleven on SRAM write data wd_in[41]. The
# gate's enable went from -46.3 to -39.3 ps and u_axis_in.u_skid_gate.u_icg/ENA from -23.0 to -16.0 ps, not the 25 ps
# that the buffer's own delay at SS promised (likely because the port now drives the merged net's wire itself; not
# traced). Hold at the skid_keep[6]
# register fell from 28.1 to 12.7 ps. The rest of that miss is the gate's clock, 161 ps ahead of the port budget's
# reference registers, against a path of three buffers and four gates from the port.

# delay counted for one hold buffer at FF, ps: the two above read 12.0 and 13.5 ps with their wires
set ::hold_buffer_delay_ff 20.0

# the hold buffers to remove; with apply 1 they are removed
# Setup is read in func at SS, hold in the flow mode (test controls free) at FF. A path end's slack is in seconds, a
# pin's slack property in the SDC's unit (ps).
proc hold_buffers_on_setup_paths {margin apply} {
  read_constraints $::env(TOP_SDC) func
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set chain {}
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} continue
      set name [get_full_name $inst]
      if {![regexp {^hold[0-9]+$} $name]} continue
      if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} continue
      if {[get_property $pin direction] ne "input" || $name in $chain} continue
      lappend chain $name
    }
    if {[llength $chain]} {
      puts [format "eco: %s misses setup by %.1f ps through hold buffers %s" \
        [get_full_name [$path_end pin]] [expr {-1e12 * [$path_end slack]}] $chain]
      dict set candidates [get_full_name [$path_end pin]] $chain
    }
  }
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  set removed {}
  dict for {endpoint chain} $candidates {
    set count 0
    foreach name $chain {
      if {$name in $removed} { incr count; continue }
      set hold [get_property [get_pins $name/A] slack_min]
      set after [expr {$hold - $::hold_buffer_delay_ff * ($count + 1)}]
      if {$after < $margin} {
        puts [format "eco: %s stays (hold %.1f ps through it, %.1f ps without it)" $name $hold $after]
        break
      }
      puts [format "eco: %s comes out (hold %.1f ps through it, about %.1f ps without it)" $name $hold $after]
      lappend removed $name
      incr count
    }
  }
  read_constraints $::env(TOP_SDC) func
  if {$apply && [llength $removed]} {
    # by hand (bypass_buffers in eco.tcl): remove_buffers stopped with GRT-0703 under the incremental global route
    bypass_buffers $removed
    puts "eco: [llength $removed] hold buffers removed: $removed"
  }
  return $removed
}
