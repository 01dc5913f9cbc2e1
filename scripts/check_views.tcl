# Port budgets in the written views of one revision: VIEWS=DIR VIEW_REVISION=base|eco openroad -exit -no_init THIS

set views $::env(VIEWS)
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : ""}]
set column [lsearch -exact {base eco} $revision]
if {$column < 0} {
  puts "FAIL unknown revision '$revision', not base or eco"
  exit 1
}

# Port delays of mode func (ps): ports, direction, clock, maximum in the base and in the ECO
# revision. Every minimum is 0. The first row that matches a port binds, and a port that no row
# matches must have no delay.
set budgets {
  {^(mclk_rst_n|dfi[01]_init_complete)$} input  mclk    0    0
  {^cfg_rst_n$}                          input  cfg_clk 0    0
  {^host_}                               input  mclk    560  680
  {^host_}                               output mclk    560  680
  {^dfi[01]_}                            output mclk    500  625
  {^dp0_}                                output mclk    500  500
  {^dp1_}                                output mclk    500  560
  {^reg_}                                input  cfg_clk 4000 4000
  {^reg_}                                output cfg_clk 4000 4000
  {^scan_in\[[0-6]\]$}                   input  mclk    500  500
  {^scan_out\[[0-6]\]$}                  output mclk    500  500
  {^scan_in\[7\]$}                       input  cfg_clk 4000 4000
  {^scan_out\[7\]$}                      output cfg_clk 4000 4000
}
set periods {mclk 1250 cfg_clk 10000}

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

# SDC stand-ins. Delays are kept by port, then by {direction clock min|max rise|fall}.
proc sdc_name {args} {
  return [lindex $args end]
}
proc sdc_clock {args} {
  set period ""
  set name ""
  foreach {option value} [lrange $args 0 end-1] {
    switch -- $option {
      -name { set name $value }
      -period { set period $value }
      default { error "create_clock option $option" }
    }
  }
  dict set ::clocks $name $period
}
proc sdc_delay {direction args} {
  set clock ""
  set sides {min max}
  set edges {rise fall}
  set values {}
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -add_delay {}
      -max - -min { set sides [list [string range $word 1 end]] }
      -rise - -fall { set edges [list [string range $word 1 end]] }
      default {
        if {![string is double -strict $word]} {
          error "set_${direction}_delay option $word"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 1 || $clock eq ""} {
    error "set_${direction}_delay without one value and a clock"
  }
  foreach port [concat {*}[lindex $args end]] {
    foreach side $sides {
      foreach edge $edges {
        set key [list $direction $clock $side $edge]
        set earlier [expr {[dict exists $::delays $port $key] ? [dict get $::delays $port $key] : {}}]
        dict set ::delays $port $key [concat $earlier [lindex $values 0]]
      }
    }
  }
}

foreach corner {slow fast} {
  set liberty $views/lodwar_mcs_$corner.lib
  set sdc $views/lodwar_mcs_func_$corner.sdc
  foreach file [list $liberty $sdc] {
    if {![file exists $file]} {
      puts "FAIL missing view $file"
      exit 1
    }
  }

  # Ports of the timing model, bit by bit
  read_liberty $liberty
  set directions {}
  foreach pin [get_lib_pins lodwar_mcs_$corner/lodwar_mcs/*] {
    if {![$pin is_bus]} {
      dict set directions [get_name $pin] [get_property $pin direction]
    }
  }
  if {[dict size $directions] == 0} {
    puts "FAIL no port of lodwar_mcs in $liberty"
    exit 1
  }

  # Written SDC, read in an interpreter that knows only the commands below, so that any other
  # command stops the check
  set ::clocks {}
  set ::delays {}
  set reader [interp create -safe]
  $reader alias get_ports sdc_name
  $reader alias get_clocks sdc_name
  $reader alias get_pins sdc_name
  $reader alias get_lib_cells sdc_name
  $reader alias create_clock sdc_clock
  $reader alias set_input_delay sdc_delay input
  $reader alias set_output_delay sdc_delay output
  foreach command {current_design set_clock_uncertainty set_propagated_clock set_max_delay
                   set_false_path set_case_analysis set_timing_derate set_driving_cell set_drive
                   set_load} {
    $reader alias $command concat
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  if {[catch {$reader eval $text} message]} {
    puts "FAIL $sdc not understood: $message"
    exit 1
  }
  interp delete $reader

  foreach {clock period} $periods {
    if {![dict exists $::clocks $clock]} {
      fail "$corner: clock $clock is missing from $sdc"
    } elseif {abs([dict get $::clocks $clock] - $period) > 0.01} {
      fail "$corner: clock $clock has the period [dict get $::clocks $clock], not $period ps"
    }
  }

  # Every port against the first row that matches it
  set matched {}
  set wrong 0
  dict for {port direction} $directions {
    set row ""
    foreach {pattern row_direction clock base eco} $budgets {
      if {[regexp $pattern $port] && $direction eq $row_direction} {
        set row [list $pattern $direction $clock [lindex [list $base $eco] $column]]
        break
      }
    }
    set found [expr {[dict exists $::delays $port] ? [dict get $::delays $port] : {}}]
    set expected {}
    if {$row ne ""} {
      lassign $row pattern direction clock maximum
      dict lappend matched $pattern,$direction $port
      foreach side {min max} {
        foreach edge {rise fall} {
          dict set expected [list $direction $clock $side $edge] [expr {$side eq "max" ? $maximum : 0}]
        }
      }
    }
    set problem ""
    dict for {key values} $found {
      if {![dict exists $expected $key]} {
        set problem "has an unexpected $key delay of [join $values {, }] ps"
      } elseif {[llength $values] != 1 || abs([lindex $values 0] - [dict get $expected $key]) > 0.01} {
        set problem "has the $key delay [join $values {, }] ps, not [dict get $expected $key] ps"
      }
    }
    dict for {key value} $expected {
      if {![dict exists $found $key]} {
        set problem "has no $key delay"
      }
    }
    if {$problem ne ""} {
      incr wrong
      if {$wrong <= 10} {
        fail "$corner: port $port $problem"
      }
    }
  }
  if {$wrong > 10} {
    fail "$corner: $wrong ports in all with a delay other than the $revision budget"
  }
  foreach port [dict keys $::delays] {
    if {![dict exists $directions $port]} {
      fail "$corner: $sdc times $port, which the timing model does not have"
    }
  }

  foreach {pattern direction clock base eco} $budgets {
    set maximum [lindex [list $base $eco] $column]
    if {![dict exists $matched $pattern,$direction]} {
      fail "$corner: no $direction port matches $pattern"
    } elseif {$wrong == 0} {
      pass "$corner: [llength [dict get $matched $pattern,$direction]] $direction ports $pattern at $maximum ps on $clock"
    }
  }
}

if {$::failures > 0} {
  puts "check_views: failures $::failures in the $revision views in $views"
  exit 1
}
puts "check_views: the $revision views in $views carry the $revision budgets"
exit 0
