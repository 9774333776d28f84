# ============================================================================
# rst_credit.tcl : rst_n credit needed at the lane reset pins
# ============================================================================

proc fail {message} {
  puts stderr "rst_credit: $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF LANE_VIEW} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) missing"
  }
}
set script [file normalize [info script]]
set repo   [file dirname [file dirname [file dirname $script]]]
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}

# ----------------------------------------------------------------------------
# Flat and view sessions
# ----------------------------------------------------------------------------

# The lane netlist and the lane view cannot be linked in one session, so
# without CREDIT_KIND the script starts itself once for each, both at once.
if {![info exists ::env(CREDIT_KIND)]} {
  foreach kind {flat view} {
    set ::env(CREDIT_KIND) $kind
    set pipe($kind) [open "|sta -no_init -threads 1 -exit $script 2>@1" r]
  }
  unset ::env(CREDIT_KIND)

  set slacks [dict create]
  set failed 0
  foreach kind {flat view} {
    set output [read $pipe($kind)]
    if {[catch {close $pipe($kind)} message]} {
      puts $output
      puts stderr "rst_credit: $kind session failed ($message)"
      set failed 1
      continue
    }
    foreach line [split $output \n] {
      if {[string match "RESULT *" $line]} {
        lassign [split $line " "] -> session lane slack endpoint
        dict set slacks $session $lane [list $slack $endpoint]
      }
    }
  }
  if {$failed} {
    exit 1
  }

  # Flow credit from the same view
  source [file join $repo flow common lane_credit.tcl]
  set channel [open $::env(LANE_VIEW)]
  set text [read $channel]
  close $channel
  if {[catch {
    set insertion [liberty_value $text clk max_clock_tree_path cell_rise]
    set credit [lane_reset_credit $::env(LANE_VIEW)]
  } message]} {
    fail $message
  }

  puts ""
  puts "rst_n to lane rst_n, shift, slow_1p08V_125C"
  puts "top netlist      [file normalize $::env(TOP_NETLIST)]"
  puts "top parasitics   [file normalize $::env(TOP_SPEF)]"
  puts "lane netlist     [file normalize $::env(LANE_NETLIST)]"
  puts "lane parasitics  [file normalize $::env(LANE_SPEF)]"
  puts "lane view        [file normalize $::env(LANE_VIEW)]"
  puts ""
  puts "slack and credit in ns"
  puts [format "%-8s %11s %11s %11s %11s %11s %11s %11s  %s" \
    lane "flat slack" "view slack" needed insertion "fixed term" "flow credit" margin "flat endpoint"]
  set problems {}
  foreach lane $lanes {
    set figures {}
    foreach kind {flat view} {
      if {![dict exists $slacks $kind $lane]} {
        lappend problems "$lane has no $kind slack"
        continue
      }
      lassign [dict get $slacks $kind $lane] slack endpoint
      if {![string is double -strict $slack]} {
        lappend problems "$lane $kind slack '$slack' not read"
        continue
      }
      dict set figures $kind $slack
      dict set figures ${kind}_end $endpoint
    }
    if {![dict exists $figures flat] || ![dict exists $figures view]} {
      puts [format "%-8s %11s" $lane missing]
      continue
    }
    set flat [dict get $figures flat]
    set view [dict get $figures view]
    set needed [expr {$view - $flat}]
    set margin [expr {$credit - $needed}]
    puts [format "%-8s %11.4f %11.4f %11.4f %11.4f %11.4f %11.4f %11.4f  %s" $lane $flat $view $needed \
      $insertion [expr {$needed - $insertion}] $credit $margin [dict get $figures flat_end]]
    if {$margin < 0} {
      lappend problems [format "%s needs %.4f ns, the flow credits %.4f ns" $lane $needed $credit]
    }
  }
  puts ""
  foreach problem $problems {
    puts "rst_credit: $problem"
  }
  if {[llength $problems]} {
    puts "rst_credit: FAIL"
    exit 1
  }
  puts "rst_credit: PASS"
  exit 0
}
set kind $::env(CREDIT_KIND)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join $repo flow common views.tcl]
foreach view [signoff_views slow] {
  read_liberty $view
}
if {$kind eq "flat"} {
  read_verilog $::env(LANE_NETLIST)
} else {
  read_liberty $::env(LANE_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design tamarin_frd

foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq ""} {
    fail "$kind: $lane not found"
  }
  if {[get_property $cell is_hierarchical] != ($kind eq "flat")} {
    fail "$kind: $lane is not linked to the lane [expr {$kind eq "flat" ? "netlist" : "view"}]"
  }
}

read_spef $::env(TOP_SPEF)
if {$kind eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc [file join $repo sdc tamarin_frd_shift.sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Worst rst_n path through each lane pin
# ----------------------------------------------------------------------------

# Flat, the worst path runs on into the lane to a recovery, enable or data
# check. With the view it ends at the pin on the view's rst_n arc.
foreach lane $lanes {
  set pin [get_pins $lane/rst_n]
  if {$kind eq "flat"} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_n] -through $pin -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_n] -to $pin -group_path_count 1] 0]
  }
  if {$path eq ""} {
    fail "$kind: no path from rst_n through $lane/rst_n"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$kind eq "flat" && ![string match $lane/* $endpoint]} {
    fail "$kind: worst path through $lane/rst_n ends outside the lane at $endpoint"
  }
  puts [format "RESULT %s %s %.4f %s" $kind $lane [get_property $path slack] $endpoint]
}
