# Scan flop swap and chain stitch

# read a localparam of the RTL package
proc package_param {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "$name not found in $file"
  }
  return $value
}

# swap every DFFHQN for the SDFH of its size and Vt
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt under its own name.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} { error "scan_swap: no net for port $enable_port" }
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> size tag]} continue
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    if {$master eq "NULL"} { error "scan_swap: no scan twin for $old_master" }

    # keep the connections and place of the old flop
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # rebuild it as a scan flop
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
  }
  set left [llength [scan_flops DFF*]]
  if {$left} { error "scan_swap: $left flops without a scan twin remain" }
  puts "scan_swap: $swapped flops swapped to SDFH, SE on $enable_port"
  return $swapped
}

proc scan_flops {{pattern SDFH*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order flops in a serpentine of an even number of columns, from the top and back to it
proc snake {flops columns} {
  set entries {}
  foreach flop $flops { lappend entries [list $flop {*}[inst_center $flop]] }
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lrange $entries $first $last]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 2 $slice] { lappend order [lindex $entry 0] }
  }
  return $order
}

# order flops by clock net, each net's flops in a serpentine of their own
# Neighbours under one clock gate share a tree branch, so their shift paths need few hold buffers. Nets are taken from
# the top of the strip down.
proc snake_by_clock {flops column_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach flop $flops { dict lappend groups [[$flop findITerm CLK] getNet] $flop }
  set ranked {}
  dict for {net members} $groups {
    set y 0.0
    foreach flop $members { set y [expr {$y + [lindex [inst_center $flop] 1]}] }
    lappend ranked [list [expr {$y / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set members [lindex $entry 1]
    set xs [lmap flop $members { lindex [inst_center $flop] 0 }]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set columns [expr {max(2, 2 * int(round($width / $column_um / 2.0)))}]
    lappend order {*}[snake $members [expr {min($columns, max(2, [llength $members] / 2))}]]
  }
  return [list $order [dict size $groups]]
}

# free a port from the RTL's tie, with the buffers that synthesis put after it
proc free_port {port} {
  set net [$port getNet]
  set doomed {}
  while {1} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {![llength $drivers]} break
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$net ne [$port getNet] && $loads != 1} {
      error "[$port getName] is tied through $master [$inst getName], whose net also feeds other logic"
    }
    lappend doomed $inst
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "[$port getName] is driven by $master [$inst getName], not by a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach inst $doomed {
    foreach iterm [$inst getITerms] {
      set inner [$iterm getNet]
      if {$inner ne "NULL" && $inner ne [$port getNet] && ![$inner isSpecial]} {
        $iterm disconnect
        if {![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} { odb::dbNet_destroy $inner }
      }
    }
    odb::dbInst_destroy $inst
  }
  return [llength $doomed]
}

# connect a port to a flop pin
proc connect_port {port_name pin} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} { error "no port $port_name" }
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT"} {
    free_port $port
    set flop_net [$pin getNet]
    if {$flop_net eq "NULL"} {
      $pin connect $net
    } else {
      # let the flop's output net take over the port
      $net mergeNet $flop_net
    }
  } else {
    $pin connect $net
  }
}

# stitch scan flops into chains by location after global placement
# Chain k takes the k-th strip of flops from the left, so chains differ by at most one flop.
# SDFH has only QN, so each stage inverts the shifted data.
proc scan_stitch {chains in_port out_port {column_um 4.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach flop [scan_flops] { lappend flops [list $flop {*}[inst_center $flop]] }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < $chains} { error "scan_stitch: $count scan flops for $chains chains" }

  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach entry [lrange $flops $first $last] { lappend strip [lindex $entry 0] }
    lassign [snake_by_clock $strip $column_um] order nets

    # scan_in, then QN to SI along the chain, then scan_out
    connect_port "$in_port\[$chain\]" [[lindex $order 0] findITerm SI]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$chain]_$i"]
        $previous connect $net
      }
      [[lindex $order $i] findITerm SI] connect $net
    }
    connect_port "$out_port\[$chain\]" [[lindex $order end] findITerm QN]
    lappend sizes [llength $order]
    puts "scan_stitch: chain $chain has [llength $order] flops under $nets clock nets"
  }
  return $sizes
}
