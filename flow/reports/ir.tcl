# ============================================================================
# ir.tcl : static IR drop of each rail of one level
# ============================================================================

set level  $::env(LEVEL)
set folder $::env(IR_DIR)

# Share of the drop given to this level by its locked limits
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
  error "ir: ir_drop_pct not found in signoff/$level.limits.toml"
}

set report [open $::env(REPORT).part w]
puts $report "level            $level"
puts $report "source           [file normalize $folder]"
puts $report "limit            $limit %"
puts $report "==== rails"

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set supply ""
foreach rail {VDD VSS} {
  set log $folder/$rail.log
  if {![file exists $log]} {
    error "ir: $log not found"
  }
  set file [open $log]
  set text [read $file]
  close $file
  foreach {key label} {volts "Supply voltage" average "Average IR drop" watts "Total power"} {
    if {![regexp -line "^$label\\s*:\\s*$number\\s+\[VW\]\\s*$" $text -> value]} {
      error "ir: '$label' not read from $log"
    }
    set $key $value
  }
  if {$rail eq "VDD"} {
    set supply $volts
  }

  # Worst node: lowest voltage on VDD, highest on VSS
  set csv $folder/$rail.voltage.csv
  if {![file exists $csv]} {
    error "ir: $csv not found"
  }
  set file [open $csv]
  gets $file
  set node ""
  set nodes 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir: line '$line' of $csv not read"
    }
    set drop [expr {$rail eq "VDD" ? $supply - [lindex $fields 5] : [lindex $fields 5]}]
    if {$node eq "" || $drop > [lindex $node 0]} {
      set node [list $drop {*}[lrange $fields 0 4]]
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    error "ir: no node in $csv"
  }

  lassign $node node_drop instance terminal layer x y
  puts $report [format "rail  %-3s  supply %.3f V  worst %.4f mV  average %.4f mV  drop %.4f %%  power %.4e W  nodes %d" \
    $rail $supply [expr {$node_drop * 1e3}] [expr {$average * 1e3}] [expr {100.0 * $node_drop / $supply}] $watts $nodes]
  puts $report [format "node  %-3s  %.4f mV at %s/%s on %s (%s, %s)" \
    $rail [expr {$node_drop * 1e3}] $instance $terminal $layer $x $y]
}

puts $report "==== end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
