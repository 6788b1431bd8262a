# Table of a partition's port budgets by mode, and the clock arrival that they count from
# Usage: tclsh port_budgets.tcl FINAL_REPORT VIEWS_DIR SDC... (the table goes to stdout)

lassign $argv final_report views_dir
set sdc_files [lrange $argv 2 end]
if {![llength $sdc_files]} {
  puts stderr "usage: port_budgets.tcl FINAL_REPORT VIEWS_DIR SDC..."
  exit 2
}

# Commands that set no budget, a driver or a load
set ignored {set_clock_uncertainty set_max_transition set_timing_derate set_case_analysis set_max_delay
  set_false_path set_propagated_clock}

# One SDC evaluated with stand-ins for the timer's commands. Port lists stay patterns, and
# at_mean_arrival gives a reference pin named 'mean'. A command outside the stand-ins stops here.
proc evaluate {sdc} {
  set box [interp create]
  foreach command $::ignored {
    $box alias $command list
  }
  $box eval {
    set records {}
    proc get_ports {patterns} {
      return [list ports $patterns]
    }
    proc get_clocks {args} {
      return [list clocks $args]
    }
    proc get_lib_cells {args} {
      return [list lib_cells $args]
    }
    proc all_inputs {args} {
      return [expr {"-no_clocks" in $args ? "all_data_inputs" : "all_inputs"}]
    }
    proc all_outputs {args} {
      return [list all_outputs]
    }
    proc source {path} {
      if {$path ne "/opt/signoff/sdc.tcl"} {
        error "port_budgets: sources $path"
      }
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin mean]
    }
    proc create_clock {args} {
      set name ""
      set period ""
      while {[string match -* [lindex $args 0]]} {
        set args [lassign $args option value]
        switch -- $option {
          -name {set name $value}
          -period {set period $value}
          -waveform {}
          default {error "port_budgets: create_clock $option"}
        }
      }
      lappend ::records [list clock $name $period [lindex $args 0]]
    }
    proc port_delay {direction arguments} {
      set clock ""
      set side ""
      while {[string match -* [lindex $arguments 0]]} {
        set arguments [lassign $arguments option]
        switch -- $option {
          -clock {set arguments [lassign $arguments clock]}
          -reference_pin {set arguments [lassign $arguments reference]}
          -max {set side max}
          -min {set side min}
          default {error "port_budgets: set_${direction}_delay $option"}
        }
      }
      if {$side eq "" || [llength $arguments] != 2} {
        error "port_budgets: set_${direction}_delay needs -max or -min, a delay and ports"
      }
      lappend ::records [list delay $direction $side {*}$arguments $clock]
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
    proc set_driving_cell {args} {
      set cell ""
      while {[string match -* [lindex $args 0]]} {
        set args [lassign $args option value]
        switch -- $option {
          -lib_cell {set cell $value}
          -pin {}
          default {error "port_budgets: set_driving_cell $option"}
        }
      }
      lappend ::records [list driver $cell [lindex $args 0]]
    }
    proc set_load {value ports} {
      lappend ::records [list load $value $ports]
    }
  }
  set source [open $sdc]
  $box eval [read $source]
  close $source

  # Group names from the SDC's own variables, as spine_inputs gives spine
  set groups {}
  foreach variable [$box eval {info globals}] {
    if {[$box eval [list array exists ::$variable]]} {
      continue
    }
    set value [$box eval [list set ::$variable]]
    if {[lindex $value 0] eq "ports"} {
      dict set groups $value [regsub {_(inputs|outputs)$} $variable ""]
    }
  }
  set records [$box eval {set records}]
  interp delete $box
  return [list $records $groups]
}

# The last driver or load that covers a port group, as in the SDC
proc covering {records kind target {clock 0}} {
  set found -
  set all [expr {$clock ? {all_inputs} : {all_inputs all_data_inputs all_outputs}}]
  foreach record $records {
    lassign $record type value ports
    if {$type ne $kind} {
      continue
    }
    if {$ports eq $target || $ports in $all ||
        ([lindex $ports 0] eq "ports" && [lindex $target 0] eq "ports" &&
         [llength [lmap pattern [lindex $target 1] {expr {$pattern in [lindex $ports 1] ? {} : $pattern}}]] == 0)} {
      set found $value
    }
  }
  return $found
}

set rows {}
foreach sdc $sdc_files {
  set mode [lindex [split [file rootname [file tail $sdc]] _] end]
  lassign [evaluate $sdc] records groups
  set delays {}
  foreach record $records {
    switch [lindex $record 0] {
      clock {
        lassign $record type name period ports
        lappend rows [list $mode clock input - - [covering $records driver $ports 1] - \
          "[lindex $ports 1] ($name, $period ps)"]
      }
      delay {
        lassign $record type direction side value ports
        if {![dict exists $groups $ports]} {
          error "port_budgets: $sdc sets a $direction delay on ports that no variable names: $ports"
        }
        dict set delays [list $ports $direction] $side $value
      }
    }
  }
  dict for {key sides} $delays {
    lassign $key ports direction
    foreach side {max min} {
      if {![dict exists $sides $side]} {
        error "port_budgets: $sdc has no -$side $direction delay for [dict get $groups $ports]"
      }
    }
    set driver [expr {$direction eq "input" ? [covering $records driver $ports] : "-"}]
    set load [expr {$direction eq "output" ? [covering $records load $ports] : "-"}]
    lappend rows [list $mode [dict get $groups $ports] $direction [dict get $sides max] [dict get $sides min] \
      $driver $load [lindex $ports 1]]
  }
}

# Clock arrivals: the final report's mean with the SDC's clock driver, and each view's session
# without it
set with_driver {}
set source [open $final_report]
foreach line [split [read $source] "\n"] {
  if {[regexp {^clock (\S+): insertion .* mean ([0-9.]+) ps at the registers} $line -> corner mean]} {
    dict set with_driver $corner $mean
  }
}
close $source
set in_view {}
foreach corner {SS TT FF} {
  set source [open $views_dir/views_$corner.log]
  foreach line [split [read $source] "\n"] {
    if {[regexp "^views: clock arrival at the lane's registers (\[0-9.\]+) ps at $corner\$" $line -> mean]} {
      dict set in_view $corner $mean
    }
  }
  close $source
  foreach {table file} [list with_driver $final_report in_view $views_dir/views_$corner.log] {
    if {![dict exists [set $table] $corner]} {
      error "port_budgets: $file gives no clock arrival at $corner"
    }
  }
}

puts "[regsub {_[^_]+$} [file rootname [file tail [lindex $sdc_files 0]]] {}] port budgets"
puts ""
puts "Delays are in ps from the mean clock arrival at the lane's registers, loads in fF. Every"
puts "placement of the lane takes the same budgets."
puts ""
set format "%-6s %-8s %-9s %6s %5s  %-18s %4s  %s"
puts [format $format mode group direction max min "driving cell" load ports]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "Clock arrival at the lane's registers (clk, ps, mean over the registers)"
puts ""
puts [format "%-6s %16s %16s" corner "lane's SDC" "Liberty view"]
foreach corner {SS TT FF} {
  puts [format "%-6s %16s %16s" $corner [dict get $with_driver $corner] [dict get $in_view $corner]]
}
puts ""
puts "The first column is the final report's mean with the SDC's driving cell on clk, as"
puts "at_mean_arrival sees it when the lane is timed alone. The Liberty views are written without"
puts "driving cells, so the top times the lane against the second column."
