# Layout side of a functional patch: the planned edits into the database, places for the new cells, clock leaves,
# scan chains and the nets to route again

# Pins of every routed net, to find the nets whose pins change
proc eco::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list "" [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco::routed_nets {block} {
  set routed [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed [$net getName] [net_pins $net]
    }
  }
  return $routed
}

# The planned edits, in order
proc eco::apply {block} {
  variable operations
  set db [ord::get_db]
  set added {}
  set removed {}
  foreach operation $operations {
    switch [lindex $operation 0] {
      add {
        lassign $operation - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          utl::error FLW 1120 "No master $master_name for $name."
        }
        odb::dbInst_create $block $master $name
        lappend added $name
      }
      connect {
        lassign $operation - name pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      remove {
        set inst [$block findInst [lindex $operation 1]]
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
        lappend removed [lindex $operation 1]
      }
    }
  }
  return [list $added $removed]
}

# New cells go to the mean place of the pins they connect, loads first, then legalize alone
proc eco::place_new {block names} {
  set db_units [$block getDbUnitsPerMicron]
  set placed [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $names {
      set inst [$block findInst $name]
      set loads {}
      set others {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ([lsearch -exact $names [$neighbour getName]] >= 0 &&
              ![dict exists $placed [$neighbour getName]])} {
            continue
          }
          # A partition's pin can be far from its corner, so a block counts at its pin.
          set point [$neighbour getLocation]
          if {[[$neighbour getMaster] isBlock]} {
            set box [$other getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          if {[$iterm isOutputSignal]} {
            lappend loads $point
          } else {
            lappend others $point
          }
        }
      }
      set points [expr {[llength $loads] ? $loads : $others}]
      if {![llength $points]} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
  foreach name $names {
    if {![dict exists $placed $name]} {
      utl::error FLW 1121 "New cell $name connects to nothing placed."
    }
  }
  legalize $block $names $names
}

# Legalize only the named cells: every other placed cell is locked meanwhile
# A new cell keeps one free site on each side, because a cell that abuts it can lose its pin access points. A
# resized cell gets none, so that it stays where it stood if it fits (padded, two resized flops of the partition
# moved and broke the frozen placement).
proc eco::legalize {block names {new {}}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [lmap name $new {$block findInst $name}]
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Clock leaf of the same gating: the clock net of the nearest register whose clock has the new register's signature
proc eco::join_clock {block name pin signature} {
  upvar #0 ::eco::D_master master ::eco::D_conn conn
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [array names master] {
    if {$other eq $name || ![dict exists $conn($other) $pin] ||
        [dict get [master_info $master($other)] kind] ne "state"} {
      continue
    }
    set net [dict get $conn($other) $pin]
    if {[value D $net] != $signature} {
      continue
    }
    lassign [[$block findInst $other] getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1122 "No register shares the clock of $name."
  }
  [$inst findITerm $pin] connect [$block findNet $best]
  utl::info FLW 1123 "$name clocked from $best."
  return $best
}

# Scan: the new flop goes just ahead of the nearest chained flop on the same clock, so it takes that flop's scan
# input (from the previous flop, a hold buffer or the scan port) and feeds it. The chain count and every chain's
# ends, the lockup latches among them, stay as they were.
proc eco::splice_scan {block name signature} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] ||
        [[$other findITerm SI] getNet] eq "NULL" ||
        [value D [[[$other findITerm CLK] getNet] getName]] != $signature} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1124 "No scan chain near $name."
  }
  set shift_in [$best findITerm SI]
  set shift_net [$shift_in getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $shift_net
  # The top's scan_en leaves are dont_touch, so that repair keeps the tree; the new flop joins one all the same.
  set enable [[$best findITerm SE] getNet]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch $held
  $shift_in disconnect
  $shift_in connect $output
  utl::info FLW 1126 "$name takes [$shift_net getName] and feeds the scan input of [$best getName]."
}

# Route the nets whose pins changed and the new ones
# The router can stop with DRT-1231 on a pin beside a new cell that has lost its access points, on a net that the
# change never touched. That net is freed too and the route run again, three times at most. Freeing the nets of
# every cell within a micron of a change instead (1,369 nets on the partition) left 231 violations between clock
# nets and the rails after 64 passes, so only named nets are freed.
proc eco::route_changes {block routed report iterations} {
  set freed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [dict exists $routed $name] \
        && [dict get $routed $name] ne [net_pins $net]} {
      dict set freed $name $net
    }
  }
  dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 1132 "Routing again [dict size $freed] nets whose pins changed, and the new nets."
  global_route -end_incremental

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
      utl::error FLW 1137 "Detailed route stopped on attempt $attempt: $message"
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {"\\" ""} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1138 "Pin $pin of DRT-1231 is not in the database."
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 1136 "Attempt $attempt: pin $pin had no access point, so net [$net getName] is routed again too."
    }
  }
}
