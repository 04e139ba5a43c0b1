# Flat timing of one mode at one corner

# The SDC runs at global level, so the session keeps its own names in a namespace.
namespace eval flat {
  variable design $::env(FLAT_DESIGN)
  variable corner $::env(FLAT_CORNER)
  variable mode $::env(FLAT_MODE)
  variable session $::env(FLAT_SESSION)
  variable kit $::env(FLOW_HOME)/platforms/asap7
  variable started [clock seconds]
  file mkdir $session
  variable results [open $session/results.txt w]
}
sta::set_thread_count 2
suppress_msg 1212

# print the phase with the time and peak memory so far
proc phase {name} {
  set channel [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
  close $channel
  puts [format "flat_sta: phase %s (%d s, peak %.2f GB)" $name [expr {[clock seconds] - $::flat::started}] [expr {$peak / 1048576.0}]]
  flush stdout
}

proc result {key value} {
  puts "flat_sta: $key = $value"
  puts $::flat::results "$key $value"
  flush $::flat::results
}

proc need {path} {
  if {![file isfile $path] || ![file readable $path]} { error "missing file $path" }
  return $path
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# run a script and return what it reported, warnings included
proc said {script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message options]
  set text [sta::redirect_string_end]
  if {$failed} { return -options $options $message }
  return $text
}

# keep the warnings in a file and show the first few
proc keep_warnings {text file} {
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  foreach line [lrange $lines 0 4] { puts "  $line" }
  if {[llength $lines] > 5} { puts "  ... [llength $lines] in all, in $file" }
  return [llength $lines]
}

proc slack_ps {seconds} {
  if {abs($seconds) > 1e10} { return none }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# read one SPEF at the top or under an instance
# A flat layout whose names hold a slash gets another divider in its SPEF, so the session takes the file's own while reading.
proc read_parasitics {path design {instance ""}} {
  set channel [open $path]
  set divider /
  set named ""
  while {[gets $channel line] >= 0} {
    regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> named
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  if {$named ne $design} { error "$path is a SPEF of '$named', not $design" }
  sta::set_path_divider $divider
  set failed [catch {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  } message options]
  sta::set_path_divider /
  if {$failed} { return -options $options $message }
}

# hold slack of paths that start and end inside a cell list
proc inner_hold {cells} {
  set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return none }
  return [slack_ps [[lindex $ends 0] slack]]
}

proc run {} {
  namespace upvar ::flat design design corner corner mode mode session session kit kit

  set tile_netlist [need $::env(FLAT_TILE_NETLIST)]
  set tile_spef [need $::env(FLAT_TILE_SPEF)]
  set sdc [need $::env(FLAT_SDC)]
  set spef_limit $::env(FLAT_SPEF_WARNINGS)
  if {$design eq "kuching_dre"} {
    set top_netlist [need $::env(FLAT_TOP_NETLIST)]
    set top_spef [need $::env(FLAT_TOP_SPEF)]
  } elseif {$design ne "dre_tile"} {
    error "FLAT_DESIGN is kuching_dre or dre_tile, not $design"
  }
  puts "flat_sta: $design, mode $mode, corner $corner"

  # read the releases that the tile's views and sign-off read
  # The ICG cells' falling arc has a condition that disables the default arc, so a clock gate held open by case analysis
  # (SE at 1 in shift) would pass no rising edge. A session copy of each SEQ library drops that condition, as sign-off does.
  phase liberty
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  file mkdir $session/liberty
  set mended 0
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      set lib [need $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
      if {$group eq "SEQ"} {
        set text [slurp $lib]
        incr mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set lib $session/liberty/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $lib
    }
  }
  if {!$mended} { error "found no ICG falling arc with the enable condition in the SEQ libraries" }
  result icg_arcs_mended $mended
  read_liberty [need $kit/lib/NLDM/fakeram_256x64.lib]

  # link, every tile as the tile's own netlist
  phase netlist
  read_verilog $tile_netlist
  if {$design eq "kuching_dre"} { read_verilog $top_netlist }
  link_design -no_black_boxes $design
  set tiles {}
  if {$design eq "kuching_dre"} {
    set tiles [lsort [lmap tile [get_cells -filter "ref_name == dre_tile" *] { get_full_name $tile }]]
    result tiles [llength $tiles]
    if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
      error "found [llength $tiles] dre_tile instances, expected $::env(FLAT_TILE_COUNT)"
    }
    foreach tile $tiles {
      if {[[get_cells $tile] is_leaf]} { error "$tile links to a leaf cell, not to the tile's netlist" }
    }
  }
  result instances [llength [get_cells -hierarchical *]]

  # annotate the top, then each tile with its own SPEF
  # Every SPEF goes in before the first timing query: a driver's load is reduced once and kept, so a net that crosses
  # into a tile would otherwise miss the tile's part of its wire.
  phase parasitics
  set text [said {
    if {$design eq "kuching_dre"} {
      read_parasitics $top_spef kuching_dre
      foreach tile $tiles { read_parasitics $tile_spef dre_tile $tile }
    } else {
      read_parasitics $tile_spef dre_tile
    }
  }]
  set warnings [keep_warnings $text $session/spef_warnings.rpt]
  result spef_warnings $warnings

  # count drivers without parasitics
  # The clock tree's dummy loads (clkload*) drive no net, and such an output is listed too, so it is counted apart.
  report_parasitic_annotation -report_unannotated > $session/unannotated.rpt
  set text [slurp $session/unannotated.rpt]
  foreach pattern {{Found (\d+) unannotated drivers} {Found (\d+) partially unannotated drivers}} {
    if {![regexp $pattern $text -> count]} { error "report_parasitic_annotation gave no count for '$pattern'" }
  }
  set unannotated 0
  set floating 0
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr floating
    } else {
      incr unannotated
    }
  }
  result unannotated_drivers $unannotated
  result outputs_without_net $floating
  if {$warnings + $unannotated > $spef_limit} {
    error "parasitics: $warnings SPEF warnings and $unannotated unannotated drivers, more than the $spef_limit allowed"
  }

  # constrain as sign-off does, refusing any warning
  phase constraints
  set ::clock_tree_built 1
  # the port budgets' reference pins of the top's own sign-off run (the SDC reads them in flat timing only)
  if {$design eq "kuching_dre"} {
    if {![info exists ::env(FLAT_PORT_REFERENCES)]} { error "no FLAT_PORT_REFERENCES for the top" }
    set ::flat_port_references [dict create {*}$::env(FLAT_PORT_REFERENCES)]
    result port_references $::flat_port_references
  }
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set text [said {
    uplevel #0 [list source $sdc]
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
  }]
  if {[keep_warnings $text $session/sdc_warnings.rpt]} { error "$sdc raised warnings in mode $mode" }
  result sdc $sdc

  # count unconstrained endpoints, apart from those inside the tiles
  # In tiles_off every tile clock is held at 0, so no register inside a tile is timed there.
  phase timing
  check_setup -verbose -unconstrained_endpoints > $session/unconstrained.rpt
  set text [string trim [slurp $session/unconstrained.rpt]]
  set unconstrained 0
  if {$text ne "" && ![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.} $text -> unconstrained]} {
    error "check_setup said something unparsed:\n[string range $text 0 400]"
  }
  set pins [lrange [split $text \n] 1 end]
  if {[llength $pins] != $unconstrained} { error "check_setup listed [llength $pins] of $unconstrained unconstrained endpoints" }
  set inside 0
  foreach pin $pins {
    if {[lindex [split [string trim $pin] /] 0] in $tiles} { incr inside }
  }
  result unconstrained_endpoints $unconstrained
  result unconstrained_in_tiles $inside
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $session/check_setup.rpt
  result check_setup_faults [regexp -all -line {^Warning} [slurp $session/check_setup.rpt]]

  # worst slack and TNS of setup and hold
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack -$side]
    result ${check}_wns_ps [expr {abs($worst) > 1e10 ? "none" : [format %.1f $worst]}]
    result ${check}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $session/$check.rpt
  }
  set judged [expr {$corner eq "FF" ? "min" : "max"}]
  puts "flat_sta: worst endpoints of [expr {$judged eq "max" ? "setup" : "hold"}]"
  report_checks -path_delay $judged -group_path_count 3 -format end -digits 1

  # hold inside each tile, to compare with the tile alone
  if {$corner eq "FF" && $mode eq "func"} {
    if {$design eq "kuching_dre"} {
      foreach tile $tiles { result tile_hold_ps.$tile [inner_hold [get_cells $tile/*]] }
    } else {
      result tile_hold_ps.alone [inner_hold [get_cells *]]
    }
  }
  phase done
  result done 1
}

if {[catch run message]} {
  puts "flat_sta: ERROR $message"
  close $::flat::results
  exit 1
}
close $::flat::results
