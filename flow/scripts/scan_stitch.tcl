namespace eval scan_stitch {
  variable here [file dirname [info script]]
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable clock_cache [dict create]
  variable asynchronous_inputs {rst_n presetn}
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::input_port {net} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

# a cell with one signal input and one output, such as a buffer or an inverter
proc scan_stitch::single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      incr outputs
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { $outputs == 1 && [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return NULL
}

# clock root port and nearest clock gate of a clock net
proc scan_stitch::trace_clock {net} {
  variable clock_cache
  set start [$net getName]
  if { [dict exists $clock_cache $start] } {
    return [dict get $clock_cache $start]
  }
  set branch ""
  while { 1 } {
    set port [input_port $net]
    if { $port != "" } {
      break
    }
    set iterm [driver $net]
    if { $iterm == "NULL" } {
      error "scan stitch: clock net $start has no driver"
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { $branch == "" } {
        set branch [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if { $input == "NULL" } {
      error "scan stitch: clock net $start passes [$inst getName], which is neither a buffer nor a clock gate"
    }
    set net [$input getNet]
  }
  if { $branch == "" } {
    set branch $port
  }
  dict set clock_cache $start [list $port $branch]
  return [list $port $branch]
}

# the instance or port behind a net, through buffers and inverters
proc scan_stitch::source_of {net} {
  while { $net != "NULL" } {
    set port [input_port $net]
    if { $port != "" } {
      return [list port $port]
    }
    set iterm [driver $net]
    if { $iterm == "NULL" } {
      return {none ""}
    }
    set inst [$iterm getInst]
    set input [single_input $inst]
    if { $input == "NULL" } {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  return {none ""}
}

# whether another clock's flop lies within a few cells of logic behind a net
proc scan_stitch::takes_foreign_data {net port flop_domain} {
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level < 4 } { incr level } {
    set next {}
    foreach current $frontier {
      if { $current == "NULL" || [dict exists $seen $current] } {
        continue
      }
      dict set seen $current 1
      set iterm [driver $current]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $flop_domain $inst] } {
        if { [dict get $flop_domain $inst] != $port } {
          return 1
        }
        continue
      }
      if { [regexp {^(ICG|DLL|DHL|SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getSigType] == "SIGNAL" } {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc scan_stitch::place_at {inst x y} {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc scan_stitch::vt_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# disconnect whatever drives a tied-off port and remove the logic left without loads
proc scan_stitch::free_port_net {net} {
  variable block
  set work {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend work [$iterm getInst]
      $iterm disconnect
    }
  }
  while { [llength $work] > 0 } {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    set loaded 0
    set input_nets {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" || [$iterm getSigType] != "SIGNAL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        if { [$other getBTermCount] > 0 || [$other getITermCount] > 1 } {
          set loaded 1
        }
      } else {
        lappend input_nets $other
      }
    }
    if { $loaded } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        odb::dbNet_destroy $other
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $input_nets {
      set source [driver $input_net]
      if { $source != "NULL" && [$input_net getBTermCount] == 0 && [$input_net getITermCount] == 1 } {
        lappend work [$source getInst]
      }
    }
  }
}

# the chains' order comes from scan_order.py: each clock-gate branch's flops
# together, in location order, the branches along one path, cut into chains
# within the balance bound
proc scan_stitch::order_chains {domains first_stage plan max_length} {
  if { [info exists ::env(REPORTS_DIR)] } {
    set work $::env(REPORTS_DIR)
  } else {
    set work .
  }
  set table $work/scan_flops.tsv
  set stream [open $table w]
  puts $stream "instance\tx\ty\tclock\tbranch\tfirst_stage"
  set by_name [dict create]
  dict for {port flops} $domains {
    foreach flop $flops {
      lassign $flop inst x y branch
      set name [$inst getName]
      set level 0
      if { [string match *first_stage* $name] } {
        set level 2
      } elseif { [dict exists $first_stage $inst] } {
        set level 1
      }
      puts $stream [join [list $name $x $y $port $branch $level] "\t"]
      dict set by_name $name $flop
    }
  }
  close $stream
  set arguments {}
  dict for {port indices} $plan {
    lappend arguments --plan "$port:[join $indices ,]"
  }
  set order $work/scan_flop_order.tsv
  variable here
  set script [file join $here scan_order.py]
  if { [info exists ::env(PYTHON)] && $::env(PYTHON) != "" } {
    set python $::env(PYTHON)
  } else {
    set python python3
  }
  puts [exec $python $script --flops $table --out $order --max-length $max_length {*}$arguments]
  set chains [dict create]
  set stream [open $order r]
  gets $stream header
  if { $header != "chain\tposition\tinstance" } {
    error "scan stitch: $order has the header $header"
  }
  set placed 0
  while { [gets $stream line] >= 0 } {
    lassign [split $line "\t"] index position name
    if { ![dict exists $by_name $name] } {
      error "scan stitch: $order names $name, which is no scan flop"
    }
    dict lappend chains $index [dict get $by_name $name]
    incr placed
  }
  close $stream
  if { $placed != [dict size $by_name] } {
    error "scan stitch: $order places $placed of [dict size $by_name] scan flops"
  }
  return $chains
}

namespace eval scan_stitch {
  if { [$block findInst scan_out_buffer_0] != "NULL" } {
    error "scan stitch: the chains are stitched already"
  }
  set max_length $::env(SCAN_CHAIN_LENGTH)
  set plan {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} pclk {15}}

  # scan flops by clock
  set domains [dict create]
  set first_stage [dict create]
  set flop_domain [dict create]
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    lassign [trace_clock [[$inst findITerm CLK] getNet]] port branch
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y $branch]
    dict set flop_domain $inst $port
  }
  if { $unplaced > 0 } {
    error "scan stitch: $unplaced scan flops are not placed yet"
  }
  foreach port [dict keys $domains] {
    if { ![dict exists $plan $port] } {
      error "scan stitch: [llength [dict get $domains $port]] scan flops on $port, which has no chain"
    }
  }

  # flops that take a reset port or another clock's data count as synchronizer first stages;
  # the search reaches past the synchronous reset gating, so some qualified captures count too
  dict for {inst port} $flop_domain {
    set d_net [[$inst findITerm D] getNet]
    lassign [source_of $d_net] kind source
    if { [string match *first_stage* [$inst getName]]
         || ($kind == "port" && [lsearch -exact $asynchronous_inputs $source] >= 0)
         || [takes_foreign_data $d_net $port $flop_domain] } {
      dict set first_stage $inst 1
    }
  }

  set ordered [order_chains $domains $first_stage $plan $max_length]

  set summary {}
  set listing {}
  set total_lockups 0
  dict for {port indices} $plan {
    if { ![dict exists $domains $port] } {
      error "scan stitch: no scan flops on $port"
    }
    set flops [dict get $domains $port]
    set chains [llength $indices]
    if { [llength $flops] > $chains * $max_length } {
      error "scan stitch: [llength $flops] flops on $port do not fit $chains chains of $max_length"
    }

    foreach index $indices {
      if { ![dict exists $ordered $index] } {
        error "scan stitch: the order has no chain $index"
      }
      set members [dict get $ordered $index]

      # the synchronizer rule, which the order keeps: no chain ends on a
      # first stage, and a synchronizer's first stage is followed by a flop of
      # its own branch, never by a lockup latch
      if { [dict exists $first_stage [lindex $members end 0]] } {
        error "scan stitch: chain $index ends on the first stage [[lindex $members end 0] getName]"
      }
      for { set i 0 } { $i < [llength $members] - 1 } { incr i } {
        if { [string match *first_stage* [[lindex $members $i 0] getName]]
             && [lindex $members $i 3] != [lindex $members [expr { $i + 1 }] 3] } {
          error "scan stitch: chain $index has [[lindex $members $i 0] getName] ahead of another branch"
        }
      }

      set in_term [$block findBTerm "scan_in\[$index\]"]
      set out_term [$block findBTerm "scan_out\[$index\]"]
      if { $in_term == "NULL" || $out_term == "NULL" } {
        error "scan stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
      }
      set previous_net [$in_term getNet]
      if { $previous_net == "NULL" } {
        set previous_net [odb::dbNet_create $block "scan_in_net_$index"]
        $in_term connect $previous_net
      }
      set previous ""
      set lockups 0
      set link 0
      foreach flop $members {
        lassign $flop inst x y branch
        if { $previous != "" && $branch != [lindex $previous 3] } {
          # a lockup latch, open while the launching clock is low, gives the capture half a cycle of hold
          lassign $previous launch launch_x launch_y
          set latch [odb::dbInst_create $block \
            [$db findMaster DLLx1_ASAP7_75t_[vt_of $launch]] "scan_lockup_${index}_$lockups"]
          set latch_net [odb::dbNet_create $block "scan_lockup_net_${index}_$lockups"]
          [$latch findITerm D] connect $previous_net
          [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
          [$latch findITerm Q] connect $latch_net
          place_at $latch [expr { ($x + $launch_x) / 2 }] [expr { ($y + $launch_y) / 2 }]
          lappend listing [list $index $link lockup [$latch getName] $port [lindex $previous 3]]
          set previous_net $latch_net
          incr lockups
          incr link
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous $flop
        set stage [expr { [dict exists $first_stage $inst] ? "first_stage" : "flop" }]
        lappend listing [list $index $link $stage [$inst getName] $port $branch]
        incr link
      }

      # tied-off outputs may share one net, so each port gets its own
      set out_net [$out_term getNet]
      if { $out_net != "NULL" && [$out_net getBTermCount] > 1 } {
        $out_term disconnect
        set out_net NULL
      }
      if { $out_net == "NULL" } {
        set out_net [odb::dbNet_create $block "scan_out_net_$index"]
        $out_term connect $out_net
      }
      free_port_net $out_net
      lassign $previous last last_x last_y
      set buffer [odb::dbInst_create $block \
        [$db findMaster BUFx2_ASAP7_75t_[vt_of $last]] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous_net
      [$buffer findITerm Y] connect $out_net
      place_at $buffer $last_x $last_y

      incr total_lockups $lockups
      lappend summary [list $index $port [llength $members] $lockups \
        [[lindex $members 0 0] getName] [$last getName] \
        [expr { [dict exists $first_stage $last] ? "yes" : "no" }]]
    }
  }

  # reports
  if { [info exists ::env(REPORTS_DIR)] } {
    set report_dir $::env(REPORTS_DIR)
  } else {
    set report_dir .
  }
  set stream [open $report_dir/scan_chains.tsv w]
  puts $stream "chain\tclock\tlength\tlockups\tfirst\tlast\tlast_is_first_stage"
  foreach row [lsort -integer -index 0 $summary] {
    puts $stream [join $row "\t"]
  }
  close $stream
  set stream [open $report_dir/scan_order.tsv w]
  puts $stream "chain\tposition\tkind\tinstance\tclock\tbranch"
  foreach row $listing {
    puts $stream [join $row "\t"]
  }
  close $stream

  puts "scan stitch: [llength $summary] chains, $total_lockups lockup latches,\
    [dict size $first_stage] flops kept off the chain ends"
  foreach row [lsort -integer -index 0 $summary] {
    puts [format "  chain %2d %-5s %5d flops %4d lockups" {*}[lrange $row 0 3]]
  }
}
