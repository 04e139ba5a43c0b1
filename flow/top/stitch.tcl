# Top scan chains across clk and reg_clk

# the net on a flop's QN, made if the flop drives nothing yet
proc output_net {block flop name} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $pin connect $net
  }
  return $net
}

# the clock net at the root of a flop's clock, past any clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

# stitch the top's chains by location, each clock in one run
# Flops behind a clock gate count as its root clock's. The reg_clk flops form one run at the end of the chain whose
# strip holds most of them, behind a lockup latch on clk.
# A chain never ends on a synchronizer's first stage, whose output must feed nothing but the second stage.
proc stitch_top_chains {chains in_port out_port {column_um 4.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_net [[$block findBTerm clk] getNet]
  set reg_net [[$block findBTerm reg_clk] getNet]

  # sort the scan flops by clock
  set core {}
  set reg {}
  foreach flop [scan_flops] {
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    if {$clock eq $core_net} {
      lappend core [list $flop {*}[inst_center $flop]]
    } elseif {$clock eq $reg_net} {
      lappend reg [list $flop {*}[inst_center $flop]]
    } else {
      error "stitch: [$flop getName] is clocked by [expr {$clock eq "NULL" ? "nothing" : [$clock getName]}], not clk or reg_clk"
    }
  }
  set count [expr {[llength $core] + [llength $reg]}]
  if {[llength $core] < $chains || ![llength $reg]} { error "stitch: [llength $core] clk and [llength $reg] reg_clk flops" }

  # balance the chains to within one flop
  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
  }

  # give the reg_clk run to the strip around the run's mean x
  set core [lsort -integer -index 1 $core]
  set mean 0.0
  foreach entry $reg { set mean [expr {$mean + [lindex $entry 1]}] }
  set mean [expr {$mean / [llength $reg]}]
  set host 0
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {min([llength $core] - 1, $first + [lindex $sizes $chain] - 1)}]
    if {[lindex $core $last 1] >= $mean || $chain == $chains - 1} { set host $chain; break }
    incr first [lindex $sizes $chain]
  }

  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $::vts 0]]]
  set first 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {[lindex $sizes $chain] - ($chain == $host ? [llength $reg] : 0)}]
    set strip [lrange $core $first [expr {$first + $size - 1}]]
    incr first $size
    set width [expr {double([lindex $strip end 1] - [lindex $strip 0 1]) / $dbu}]
    set columns [expr {max(2, 2 * int(round($width / $column_um / 2.0)))}]
    set order [snake [lmap entry $strip { lindex $entry 0 }] $columns]
    set runs [list $order]
    if {$chain == $host} {
      lappend runs [snake [lmap entry $reg { lindex $entry 0 }] 2]
    }

    # move a synchronizer's first stage off the end of the chain
    set tail [lindex $runs end]
    for {set i [expr {[llength $tail] - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *first_stage* [[lindex $tail $i] getName]]} break
    }
    if {$i < 0} { error "stitch: chain $chain has only synchronizer first stages in its last run" }
    set tail [concat [lrange $tail 0 [expr {$i - 1}]] [lrange $tail [expr {$i + 1}] end] [list [lindex $tail $i]]]
    lset runs end $tail

    # scan_in, then QN to SI along each run, a lockup latch between the runs, then scan_out
    connect_port "$in_port\[$chain\]" [[lindex $runs 0 0] findITerm SI]
    set previous [lindex $runs 0 0]
    foreach run $runs {
      if {$previous ne [lindex $run 0]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $core_net
        [$latch findITerm D] connect [output_net $block $previous scan_${chain}_lockup_d]
        set net [odb::dbNet_create $block scan_${chain}_lockup_q]
        [$latch findITerm Q] connect $net
        [[lindex $run 0] findITerm SI] connect $net
        puts "stitch: chain $chain changes from clk to reg_clk through [$latch getName]"
        set previous [lindex $run 0]
      }
      foreach flop [lrange $run 1 end] {
        [$flop findITerm SI] connect [output_net $block $previous scan_${chain}_[$flop getId]]
        set previous $flop
      }
    }
    connect_port "$out_port\[$chain\]" [$previous findITerm QN]
    set length [tcl::mathop::+ {*}[lmap run $runs { llength $run }]]
    lappend lengths $length
    puts "stitch: chain $chain has $length flops in [llength $runs] run(s), ending on [[lindex $runs end end] getName]"
  }

  # check the balance and the count
  if {[tcl::mathop::+ {*}$lengths] != $count} { error "stitch: [tcl::mathop::+ {*}$lengths] flops stitched of $count" }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "stitch: chains of $lengths flops" }
  return $lengths
}
