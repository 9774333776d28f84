# ============================================================================
# power.tcl : power of one level and mode, typical corner
# ============================================================================

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner typ
if {$level ni {frd_lane tamarin_frd} || $mode ni {func_a func_b shift}} {
  error "power: unknown level $level or mode $mode"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # No testbench run covers shift. Every input is taken to toggle on half
  # of the shift cycles, as random scan data does, and sta carries that
  # along the chains. A global activity is not set because report_power
  # then crashes in this sta.
  set_power_activity -input -activity 0.5 -duty 0.5
  puts $report "activity         vectorless, 0.5 toggles per shift cycle on every input"
} else {
  # Toggle rate (per second) and duty of each pin and port in the workload
  # run, keyed by the full name with '.' before the pin
  set workload $::env(ACTIVITY)
  set rates [dict create]
  set file [open $workload]
  while {[gets $file line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
      continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
        || ![string is double -strict $rate] || ![string is double -strict $duty]} {
      error "power: activity line '$line' not read"
    }
    dict set rates [string map {\\ {}} $name] [list $rate $duty]
  }
  close $file
  if {[dict size $rates] == 0} {
    error "power: no activity read from $workload"
  }

  # The workload runs the core on plan A. Plan B is taken as the same work
  # per core cycle at plan B's period, so every rate is scaled by the ratio
  # of the periods, except on the pads and trees of clk_a and clk_b ahead
  # of the clock mux, which run at their own rates in both plans. The walk
  # passes a test clock mux only on its functional input (A0).
  set workload_clock [expr {$level eq "frd_lane" ? "clk" : "clk_a"}]
  set mode_clock     [expr {$level eq "frd_lane" ? "clk" : ($mode eq "func_b" ? "clk_b" : "clk_a")}]
  if {![dict exists $rates $workload_clock]} {
    error "power: clock $workload_clock not found in $workload"
  }
  set workload_period [expr {2e9 / [lindex [dict get $rates $workload_clock] 0]}]
  set mode_period     [get_property [get_clocks $mode_clock] period]
  set scale [expr {$workload_period / $mode_period}]

  # Pads and trees ahead of the clock mux
  set kept [dict create]
  if {$level eq "tamarin_frd" && $mode eq "func_b"} {
    foreach port {clk_a clk_b} {
      set nets [list [get_nets $port]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
          dict set kept [string map {\\ {} / .} [get_full_name $pin]] 1
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if {[get_property $pin direction] eq "input"
              && ([regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $master]
                  || ($master eq "sg13g2_mux2_2" && [get_property $pin lib_pin_name] eq "A0"))} {
            # The clock load cells drive nothing, and sta gives NULL for their net
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              set next [get_nets -quiet -of_objects $output]
              if {$next ne "NULL"} {
                lappend nets $next
              }
            }
          }
        }
      }
    }
  }

  # Workload rates on pins and ports
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $rates $name]} {
      continue
    }
    lassign [dict get $rates $name] rate duty
    if {![dict exists $kept $name]} {
      set rate [expr {$rate * $scale}]
    }
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  }

  # Clock ports take their rate from the SDC's clocks
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![dict exists $rates $name]} {
      continue
    }
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $scale * 1e-9}] -duty $duty
    incr annotated
  }

  # A name that no longer matches would leave the pin at sta's default
  # activity, so nearly every entry must find its pin
  if {$annotated < 0.95 * [dict size $rates]} {
    error "power: activity set on $annotated of [dict size $rates] workload pins and ports"
  }
  puts $report "activity         [file normalize $workload]"
  puts $report [format "scale            %.4f (workload core period %.3f ns, %s period %.3f ns), %d pins kept" \
    $scale $workload_period $mode $mode_period [dict size $kept]]
  puts $report "annotated        $annotated pins and ports of [dict size $rates] in the workload"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $report "==== power"
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
    puts $text
    error "power: group $group not read from the power report"
  }
  puts $report [format "group  %-14s  internal %.6e  switching %.6e  leakage %.6e  total %.6e" \
    $group $internal $switching $leakage $total]
}

# The lanes are Liberty views at the top, and their power comes from the
# lane's own report
if {$level eq "tamarin_frd"} {
  puts $report "==== lanes"
  foreach lane [get_cells u_lane*] {
    sta::redirect_string_begin
    report_power -instances $lane -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+u_lane\d\s*$} $text -> internal switching leakage total]} {
      puts $text
      error "power: power of [get_full_name $lane] not read"
    }
    puts $report [format "instance  %-8s  total %.6e" [get_full_name $lane] $total]
  }
}

puts $report "==== end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
