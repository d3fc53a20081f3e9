# source once the tree is built and the design is timed, then call
# clock_report::run; clock_report::port_groups alone serves the flow

namespace eval clock_report {
  variable depth 3
  variable port_skew_limit 30.0
  variable interfaces {s_axi_ m_axi_ sc_ st_ cm_ apb_}
  variable skipped {clk pclk rst_n presetn scan_en test_mode scan_*}
}

proc clock_report::is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc clock_report::is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_report::signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
      continue
    }
    if { ($direction == "in" && [$iterm isInputSignal])
         || ($direction == "out" && [$iterm isOutputSignal]) } {
      lappend result $iterm
    }
  }
  return $result
}

# registers within a few cells of logic ahead of or behind a port
# buffers and inverters count no level, so that repair buffers added on the
# way to a port leave the set as it is
proc clock_report::port_registers {bterm} {
  variable depth
  set found {}
  set frontier [list [$bterm getNet]]
  set seen [dict create]
  set forward [expr { [$bterm getIoType] == "INPUT" }]
  for { set level 0 } { $level <= $depth } { incr level } {
    set next {}
    while { [llength $frontier] } {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if { $net == "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if { $forward == [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          if { !$forward || [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          }
          continue
        }
        if { [regexp {^(ICG|DLL|DHL)} [[$inst getMaster] getName]] } {
          continue
        }
        foreach other [signal_iterms $inst [expr { $forward ? "out" : "in" }]] {
          if { [is_repeater $inst] } {
            lappend frontier [$other getNet]
          } else {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

proc clock_report::interface_of {name} {
  variable interfaces
  foreach prefix $interfaces {
    if { [string match $prefix* $name] } {
      return $prefix
    }
  }
  return ""
}

# {interface {instance name instance}} of every signal port but the clocks,
# resets and scan ports; a port of no known interface is an error
proc clock_report::port_groups {} {
  variable skipped
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set skip 0
    foreach pattern $skipped {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    set interface [interface_of $name]
    if { $interface == "" } {
      error "clock_report: port $name belongs to no interface"
    }
    foreach inst [port_registers $bterm] {
      dict set groups $interface [$inst getName] $inst
    }
  }
  return $groups
}

proc clock_report::clock_pin {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if { $pin == "" } {
    error "clock_report: [$inst getName] has no CLK pin"
  }
  return $pin
}

# the latency midway between early and late, without the derates, in ps
proc clock_report::arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($late) > 1e6 } {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc clock_report::clock_of {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if { [llength $names] != 1 } {
    error "clock_report: [get_full_name $pin] is clocked by {$names}"
  }
  return [lindex $names 0]
}

# drivers of the clock nets from a pin up to its port
proc clock_report::clock_drivers {pin} {
  set drivers {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      break
    }
    lappend drivers [get_full_name $driver]
    set cell_inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set inputs {}
    foreach input $cell_inputs {
      if { [llength $cell_inputs] == 1 || [get_property [get_property $input liberty_port] is_clock] } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set pin [lindex $inputs 0]
  }
  return $drivers
}

proc clock_report::summary {name clock arrivals} {
  if { [llength $arrivals] == 0 } {
    return [list $name $clock 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list $name $clock [llength $arrivals] [format %.1f $low] [format %.1f $high] \
    [format %.1f [expr { $high - $low }]] [format %.1f $mean]]
}

proc clock_report::run {corner} {
  variable port_skew_limit
  set block [ord::get_db_block]
  set failures {}

  # parasitics on every clock net up to the port registers
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
    error "clock_report: report_parasitic_annotation gave no count"
  }
  set unannotated [dict create]
  foreach line [lrange [split $annotation \n] 1 end] {
    set line [string map {\\ ""} [string trim $line]]
    if { $line != "" && ![string match Found* $line] } {
      dict set unannotated $line 1
    }
  }

  # port registers by interface
  set groups [port_groups]
  set rows {}
  set extremes {}
  set by_clock [dict create]
  set checked [dict create]
  foreach interface [lsort [dict keys $groups]] {
    set arrivals {}
    set clocks {}
    set earliest {}
    set latest {}
    foreach inst [dict values [dict get $groups $interface]] {
      set pin [clock_pin $inst]
      set value [arrival $pin]
      set clock [clock_of $pin]
      lappend arrivals $value
      lappend clocks $clock
      dict lappend by_clock $clock $value
      if { $earliest == "" || $value < [lindex $earliest 0] } {
        set earliest [list $value [$inst getName]]
      }
      if { $latest == "" || $value > [lindex $latest 0] } {
        set latest [list $value [$inst getName]]
      }
      foreach driver [clock_drivers $pin] {
        if { [dict exists $checked $driver] } {
          break
        }
        dict set checked $driver 1
        if { [dict exists $unannotated [string map {\\ ""} $driver]] } {
          lappend failures "clock net driven by $driver has no parasitics"
        }
      }
    }
    set clocks [lsort -unique $clocks]
    lappend rows [summary "ports $interface" [join $clocks ,] $arrivals]
    lappend extremes [format "early %-8s %7.1f ps %s" $interface {*}$earliest]
    lappend extremes [format "late  %-8s %7.1f ps %s" $interface {*}$latest]
  }
  foreach clock [lsort [dict keys $by_clock]] {
    lappend rows [summary "ports on $clock" $clock [dict get $by_clock $clock]]
  }

  # macros, at both clock pins
  set macro_arrivals {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    foreach pin_name {rclk wclk} {
      lappend macro_arrivals [arrival [get_pins "[$inst getName]/$pin_name"]]
    }
  }
  lappend rows [summary "macros" clk $macro_arrivals]

  # every register, for reference
  set all_arrivals {}
  foreach inst [$block getInsts] {
    if { [is_register $inst] && ![string match spare_* [$inst getName]] } {
      lappend all_arrivals [arrival [clock_pin $inst]]
    }
  }
  lappend rows [summary "all registers" - $all_arrivals]

  puts "corner $corner"
  puts [format "%-20s %-6s %7s %9s %9s %9s %9s" group clock count min_ps max_ps skew_ps mean_ps]
  foreach row $rows {
    puts [format "%-20s %-6s %7s %9s %9s %9s %9s" {*}$row]
  }
  foreach line $extremes {
    puts $line
  }

  set port_row [lsearch -inline -index 0 $rows "ports on clk"]
  if { $port_row == "" } {
    lappend failures "no clk port registers found"
  } elseif { [lindex $port_row 5] > $port_skew_limit } {
    lappend failures "skew at the clk port registers [lindex $port_row 5] ps at $corner (limit $port_skew_limit)"
  }
  foreach failure $failures {
    puts "FAIL clock_report: $failure"
  }
  if { ![llength $failures] } {
    puts "PASS clock_report: skew at the clk port registers [lindex $port_row 5] ps at $corner (limit $port_skew_limit)"
  }

  if { [info exists ::env(CLOCK_REPORT)] } {
    set stream [open $::env(CLOCK_REPORT) w]
    puts $stream [join {group clock count min_ps max_ps skew_ps mean_ps} "\t"]
    foreach row $rows {
      puts $stream [join $row "\t"]
    }
    close $stream
  }
  return [expr { [llength $failures] ? "FAIL" : "PASS" }]
}
