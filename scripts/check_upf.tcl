# UPF read back against the top's database

set upf_file $::env(UPF_FILE)
set db_file $::env(UPF_DB)
set tile_master dre_tile
set always_on_supply VDD
set switched_supply VDD_SW
set ground_supply VSS
set buffer_pattern {^(BUFx|HB[0-9]x)}

set failures 0

proc fail {what} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "check_upf: FAIL $what"
  }
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "none"
  }
  return [$net getName]
}

# Follow a net through buffers to the pins it drives
proc loads_through_buffers {net source_inst} {
  global buffer_pattern
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $source_inst || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp $buffer_pattern $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set loads [concat $loads [loads_through_buffers [$output getNet] $inst]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net back through buffers to its source net
proc source_through_buffers {net} {
  global buffer_pattern
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $buffer_pattern [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Read the database
puts "check_upf: database $db_file"
if {![file exists $db_file]} {
  puts "check_upf: FAIL no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Read the UPF and keep the reader's messages
puts "check_upf: UPF $upf_file"
if {![file exists $upf_file]} {
  puts "check_upf: FAIL no UPF $upf_file"
  exit 1
}
utl::teeStringBegin
set status [catch {read_upf -file $upf_file} message]
set messages [utl::teeStringEnd]
if {$status} {
  fail "reader stopped: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line]} {
    fail "reader: $line"
  }
}

# Report the domains and resolve their elements
set top_domain ""
set element_domain [dict create]
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
  fail "no power domain created"
}
foreach domain $domains {
  set name [$domain getName]
  set elements [$domain getElements]
  puts [format "check_upf: domain %-9s voltage %.2f V, %d elements: %s" $name [$domain getVoltage] \
    [llength $elements] $elements]
  foreach element $elements {
    if {$element eq "."} {
      if {$top_domain ne ""} {
        fail "both $top_domain and $name hold the top scope"
      }
      set top_domain $name
    } elseif {[$block findInst $element] eq "NULL" && [$block findModInst $element] eq "NULL"} {
      fail "element $element of $name names no instance"
    } elseif {[dict exists $element_domain $element]} {
      fail "element $element is in [dict get $element_domain $element] and $name"
    } else {
      dict set element_domain $element $name
    }
  }
  foreach isolation [$domain getIsolations] {
    set cells {}
    foreach master [$isolation getIsolationCells] {
      lappend cells [$master getName]
    }
    puts [format "check_upf: isolation %s of %s: %s, clamp %s, signal %s active %s, location %s, cells %s" \
      [$isolation getName] $name [$isolation getAppliesTo] [$isolation getClampValue] \
      [$isolation getIsolationSignal] [$isolation getIsolationSense] [$isolation getLocation] $cells]
  }
}
if {$top_domain eq ""} {
  fail "no domain holds the top scope (.)"
}

# Report the supply nets
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    puts [format "check_upf: supply net %-7s %-6s %6d pins" [$net getName] [$net getSigType] [llength [$net getITerms]]]
  }
}
foreach supply [list $always_on_supply $switched_supply $ground_supply] {
  if {[$block findNet $supply] eq "NULL"} {
    fail "no supply net $supply"
  }
}

# Place every instance in a domain and check its supplies
set tile_domain ""
set counts [dict create]
set tiles 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set domain $top_domain
  set matched ""
  dict for {element element_name} $element_domain {
    if {($name eq $element || [string first "$element." $name] == 0 || [string first "$element/" $name] == 0)
        && [string length $element] > [string length $matched]} {
      set matched $element
      set domain $element_name
    }
  }
  dict incr counts $domain

  if {$master eq $tile_master} {
    incr tiles
    if {$domain eq $top_domain} {
      fail "tile $name is in the always-on domain $domain"
    } elseif {$tile_domain eq ""} {
      set tile_domain $domain
    } elseif {$domain ne $tile_domain} {
      fail "tile $name is in $domain, other tiles in $tile_domain"
    }
    set want_power $switched_supply
  } else {
    if {$domain ne $top_domain} {
      fail "$master $name is in $domain, not in the always-on domain $top_domain"
    }
    set want_power $always_on_supply
  }

  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && [net_name [$iterm getNet]] ne $want_power} {
      fail "$name [[$iterm getMTerm] getName] on [net_name [$iterm getNet]], expected $want_power"
    } elseif {$type eq "GROUND" && [net_name [$iterm getNet]] ne $ground_supply} {
      fail "$name [[$iterm getMTerm] getName] on [net_name [$iterm getNet]], expected $ground_supply"
    }
  }
}
if {$tiles == 0} {
  fail "no $tile_master instance in the database"
}
dict for {domain count} $counts {
  puts [format "check_upf: %-9s %6d instances" $domain $count]
}
puts "check_upf: $tiles $tile_master instances in $tile_domain on $switched_supply, the rest in $top_domain on $always_on_supply"

# Check that every tile output is isolated as the strategy says
if {$tile_domain ne ""} {
  set tile_pd [$block findPowerDomain $tile_domain]
  set isolations [$tile_pd getIsolations]
  if {[llength $isolations] == 0} {
    fail "no isolation strategy for $tile_domain"
  }
  foreach isolation $isolations {
    set strategy [$isolation getName]
    set cells {}
    foreach master [$isolation getIsolationCells] {
      lappend cells [$master getName]
    }
    if {[$isolation getAppliesTo] ne "outputs" || [$isolation getClampValue] ne "0"
        || [$isolation getLocation] ne "parent" || [$isolation getIsolationSense] ne "low"} {
      fail "$strategy is not an isolation of outputs to 0 in the parent, active low"
    }
    set signal [$block findNet [$isolation getIsolationSignal]]
    if {$signal eq "NULL"} {
      fail "isolation signal [$isolation getIsolationSignal] of $strategy is no net"
      continue
    }
    if {[llength $cells] == 0} {
      fail "$strategy names no isolation cell"
    }
    set clamped 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tile_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [loads_through_buffers [$iterm getNet] $inst] {
          set clamp [$load getInst]
          set enabled 0
          foreach pin [$clamp getITerms] {
            if {$pin ne $load && [$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"
                && [source_through_buffers [$pin getNet]] eq $signal} {
              set enabled 1
            }
          }
          if {[lsearch -exact $cells [[$clamp getMaster] getName]] < 0 || !$enabled} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] reaches [$clamp getName] ([[$clamp getMaster] getName]) without the $strategy clamp"
          } else {
            incr clamped
          }
        }
      }
    }
    puts "check_upf: $strategy: $clamped tile output loads are [join $cells {, }] cells enabled by [$isolation getIsolationSignal]"
    if {$clamped == 0} {
      fail "no tile output is clamped by $strategy"
    }
  }
}

if {$failures > 0} {
  puts "check_upf: FAIL $failures problems"
  exit 1
}
puts "check_upf: PASS"
exit 0
