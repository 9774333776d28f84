# ============================================================================
# excerpt.tcl : run-record excerpts from the report summary
# ============================================================================

source [file join [file dirname [info script]] .. common run_names.tcl]

set file [open $::env(SUMMARY)]
set rows [lmap line [split [string trim [read $file]] "\n"] { split $line "\t" }]
close $file

proc select {kind} {
  lmap fields $::rows { if {[lindex $fields 0] ne $kind} continue; lrange $fields 1 end }
}

proc signed {value} {
  format %+.3f $value
}

# A paragraph wrapped at 76 columns, with a blank line after it
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

# A reStructuredText table with columns as wide as their widest cell
proc table {header body} {
  set widths {}
  foreach line [list $header {*}$body] {
    set column 0
    foreach cell $line {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set text [list $rule [format_row $header $widths] $rule]
  foreach line $body {
    lappend text [format_row $line $widths]
  }
  lappend text $rule
  return "[join $text \n]\n"
}

proc format_row {line widths} {
  set cells {}
  foreach cell $line width $widths {
    lappend cells [format %-${width}s $cell]
  }
  return [string trimright [join $cells "  "]]
}

# Estimates: any session that read a typical-only SRAM view
set typical_only [lmap view [select sram] { if {[lindex $view 3] ne "typical_only"} continue; lindex $view 2 }]
set mark [expr {[llength $typical_only] > 0 ? " (estimate)" : ""}]

set out {}
set name [file tail $::env(EXCERPT)]
set title "tamarin_frd reports: timing, power and static IR drop"
lappend out \
  ".. [string repeat = 75]" \
  ".. $name : report excerpts, written by flow/reports/excerpt.tcl" \
  ".. [string repeat = 75]" \
  "" \
  [string repeat = [string length $title]] \
  $title \
  [string repeat = [string length $title]] \
  ""

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set commit [lindex [lsearch -index 0 -inline [select run] commit] 1]
lappend out "1 Run" "=====" ""
set sentence "These excerpts were written by ``make reports`` at commit $commit\
from the sign-off outputs listed below."
if {$::env(RUN) ne ""} {
  append sentence " The outputs are those of $::env(RUN)."
}
append sentence " The reports themselves stay in [record_name [file dirname $::env(SUMMARY)]]."
lappend out {*}[paragraph $sentence]
set body {}
foreach run [select run] {
  lassign $run key folder verdict written
  if {$key eq "commit"} {
    continue
  }
  lappend body [list [dict get {lane frd_lane top tamarin_frd} $key] [record_name $folder] "SIGNOFF $verdict" $written]
}
lappend out [table {Level Folder Verdict Written} $body]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

lappend out "2 Timing" "========" ""
lappend out {*}[paragraph "Each line below is one sta session on sign-off's netlist and parasitics\
under the mode's constraints, which carry the 5% derates. The worst slack\
names its path group, and TNS and failing endpoints are summed over the path\
groups, so that an endpoint in two groups counts twice. Flat is the top with\
the four lanes linked as netlists.$mark"]
set body {}
foreach level {frd_lane tamarin_frd flat} {
  foreach mode {func_a func_b shift} {
    foreach corner {slow fast} {
      set line [list $level $mode $corner]
      foreach check {setup hold} {
        set worst ""
        set total 0.0
        set violating 0
        set endpoints 0
        foreach timing [select timing] {
          lassign $timing row_level row_mode row_corner row_check group wns tns count failing
          if {"$row_level $row_mode $row_corner $row_check" ne "$level $mode $corner $check"} {
            continue
          }
          if {$worst eq "" || $wns < [lindex $worst 0]} {
            set worst [list $wns $group]
          }
          set total [expr {$total + $tns}]
          incr violating $failing
          incr endpoints $count
        }
        lappend line "[signed [lindex $worst 0]] ([lindex $worst 1])" [format %.3f $total] "$violating of $endpoints"
      }
      lappend body $line
    }
  }
}
lappend out [table {Level Mode Corner "Setup WNS (ns)" "Setup TNS" "Setup failing" "Hold WNS (ns)" "Hold TNS" "Hold failing"} $body]

lappend out {*}[paragraph "The flat check (flow/common/flat_timing.tcl) gave these lines on the same\
netlists. Its core insertion delay and skew are taken from the clock pads\
through the clock mux to every core register of the top and the lanes."]
set body {}
foreach flat [select flat] {
  lassign $flat mode corner setup setup_count hold hold_count insertion skew verdict
  lappend body [list $mode $corner [signed $setup] [signed $hold] $insertion $skew $verdict]
}
lappend out [table {Mode Corner "Setup (ns)" "Hold (ns)" "Insertion (ns)" "Skew (ns)" Verdict} $body]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

lappend out "3 Power" "=======" ""
lappend out {*}[paragraph "Power is given at the typical corner (1.20 V, 25 C) with the typical\
parasitics. In func_a the toggle rates of the testbench's workload run,\
averaged over the whole run, are used as sign-off recorded them, with the\
lane SRAMs counted in full (specification, sections 9.5 and 9.6). The workload runs plan A only, so func_b\
takes the same rates scaled by the ratio of the core periods, and shift takes\
0.5 toggles per shift cycle on every input, carried along the chains by sta.\
Both are estimates. The chip is the top's own logic and pads with four times\
the lane, whose activity is that of u_lane0.$mark"]
set body {}
foreach chip [select chip] {
  lassign $chip mode top lane total basis
  set note [dict get {workload "workload" scaled "workload, scaled (estimate)" vectorless "vectorless (estimate)"} $basis]
  lappend body [list $mode $note [format %.2f [expr {$lane * 1e3}]] [format %.2f [expr {$top * 1e3}]] [format %.2f [expr {$total * 1e3}]]]
}
lappend out [table {Mode Activity "Lane (mW)" "Top own (mW)" "Chip (mW)"} $body]

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

lappend out "4 Static IR drop" "================" ""
lappend out {*}[paragraph "The drops are those of sign-off's own analysis at the workload's power\
(ir/ of each level), read from its logs and node voltages. The limits are\
the two levels' shares of the specification's drop per rail."]
set body {}
foreach ir [select ir] {
  lassign $ir level rail drop worst limit node
  lappend body [list $level $rail [format %.3f $drop] [format %.3f $worst] [format %.1f $limit] [lindex $node 0]]
}
foreach total [select irtotal] {
  lassign $total rail drop limit
  lappend body [list "both levels" $rail [format %.3f $drop] "" [format %.1f $limit] ""]
}
lappend out [table {Level Rail "Drop (%)" "Worst (mV)" "Limit (%)" "Worst node"} $body]

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

lappend out "5 SRAM views" "============" ""
set views [lsort -unique [lmap view [select sram] { lindex $view 2 }]]
set cold [lsearch -inline -glob $views *_m55C.lib]
if {$typical_only eq ""} {
  set sentence "Every session read the SRAM Liberty view of its own corner, so no figure\
rests on a typical-only view."
  if {$cold ne ""} {
    append sentence " The fast sessions (-40 C) read the SRAM views characterized at -55 C."
  }
  lappend out {*}[paragraph "$sentence The views were these:"]
} else {
  lappend out {*}[paragraph "Some sessions read a typical-only SRAM view, and their figures are\
estimates: [join [lsort -unique $typical_only] {, }]. The views were these:"]
}
foreach view $views {
  lappend out "- ``$view``"
}
lappend out ""

set file [open $::env(EXCERPT) w]
puts -nonewline $file [join $out "\n"]
close $file
