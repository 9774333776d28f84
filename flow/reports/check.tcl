# ============================================================================
# check.tcl : reads every report and writes the summary
# ============================================================================

set folder $::env(REPORTS)
set levels {frd_lane tamarin_frd}
set modes  {func_a func_b shift}
set number {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?}

proc fail {message} {
  puts stderr "reports: $message"
  exit 1
}

# Header lines and sections of a report. A section starts at a line
# '==== NAME', and a report that the session finished ends in '==== end'.
proc sections {path required} {
  if {![file exists $path]} {
    fail "report $path missing"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set parts [dict create header {}]
  set name header
  foreach line $lines {
    if {[regexp {^==== (.+)$} $line -> name]} {
      dict set parts $name {}
    } else {
      dict lappend parts $name $line
    }
  }
  foreach name [list {*}$required end] {
    if {![dict exists $parts $name]} {
      fail "section '$name' missing in $path"
    }
  }
  return $parts
}

proc header {parts path key} {
  foreach line [dict get $parts header] {
    if {[regexp "^$key\\s+(\\S.*)$" $line -> value]} {
      return $value
    }
  }
  fail "header '$key' missing in $path"
}

# Every non-empty line of a section must match the pattern
proc rows {parts path section pattern} {
  set found {}
  foreach line [dict get $parts $section] {
    if {[string trim $line] eq ""} {
      continue
    }
    set match [regexp -inline -- $pattern $line]
    if {$match eq ""} {
      fail "figure not read in section '$section' of $path: '$line'"
    }
    lappend found [lrange $match 1 end]
  }
  if {$found eq ""} {
    fail "section '$section' of $path is empty"
  }
  return $found
}

set summary [open $folder/summary.tsv.part w]
set console {}
set worst_slack [dict create]
proc row {args} {
  puts $::summary [join $args "\t"]
  if {[lindex $args 0] ne "timing"} {
    lappend ::console [join $args "  "]
    return
  }
  lassign $args kind level mode corner check group wns
  set key "$level $mode $corner $check"
  if {![dict exists $::worst_slack $key] || $wns < [lindex [dict get $::worst_slack $key] 0]} {
    dict set ::worst_slack $key [list $wns $group]
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {exec git rev-parse --short HEAD} commit]} {
  fail "commit not read: $commit"
}
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with uncommitted changes"
}
row run commit $commit
foreach {key signoff} [list lane $::env(LANE_SIGNOFF) top $::env(TOP_SIGNOFF)] {
  set json $signoff/report.json
  if {![file exists $json]} {
    fail "$json missing"
  }
  set file [open $json]
  set text [read $file]
  close $file
  if {![regexp {"verdict":\s*"(\w+)"} $text -> verdict]} {
    fail "verdict not read from $json"
  }
  row run $key [file normalize $signoff] $verdict [clock format [file mtime $json] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set group_pattern "^group\\s+(\\S+)\\s+wns\\s+($number)\\s+tns\\s+($number)\\s+endpoints\\s+(\\d+)\\s+violating\\s+(\\d+)$"
set srams {}

foreach level {frd_lane tamarin_frd flat} {
  foreach mode $modes {
    foreach corner {slow fast} {
      set path $folder/timing/$level.$mode.$corner.rpt
      set parts [sections $path {setup hold}]
      foreach key {level mode corner netlist parasitics annotation} {
        header $parts $path $key
      }
      set session_corner [header $parts $path corner]
      foreach line [dict get $parts header] {
        if {[regexp {^view\s+(\S*RM_IHPSG13_\S+)$} $line -> view]} {
          dict set srams [list $view $level $session_corner] 1
        }
      }

      foreach {check type} {setup max hold min} {
        foreach group_row [rows $parts $path $check $group_pattern] {
          lassign $group_row group wns tns endpoints violating
          row timing $level $mode $corner $check $group $wns $tns $endpoints $violating

          # Each path of the group's section must be read whole, and the
          # first must carry the group's worst slack
          set section "$check paths $group"
          if {![dict exists $parts $section]} {
            fail "section '$section' missing in $path"
          }
          set blocks {}
          foreach line [dict get $parts $section] {
            if {[string match "Startpoint:*" $line]} {
              lappend blocks {}
            }
            if {$blocks ne ""} {
              lset blocks end [list {*}[lindex $blocks end] $line]
            }
          }
          if {$blocks eq ""} {
            fail "no path in section '$section' of $path"
          }
          set index 0
          foreach block $blocks {
            incr index
            set text [join $block "\n"]
            if {![regexp -line {^Endpoint: \S+} $text]
                || ![regexp -line {^Path Group: (.+)$} $text -> block_group]
                || [string map {" " _} $block_group] ne $group
                || ![regexp -line {^Path Type: (\S+)$} $text -> block_type] || $block_type ne $type
                || ![regexp -line {data arrival time$} $text]
                || ![regexp -line "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\\s*$" $text -> slack]} {
              fail "path $index of section '$section' unparsed in $path"
            }
            if {$index == 1 && abs($slack - $wns) > 0.0015} {
              fail "worst path of section '$section' gives $slack ns against $wns ns in $path"
            }
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flat check
# ----------------------------------------------------------------------------

foreach mode $modes {
  foreach corner {slow fast} {
    set path $folder/flat/$mode.$corner.log
    if {![file exists $path]} {
      fail "report $path missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set label "^$mode\\s+$corner\\s+"
    set figures {}
    foreach check {setup hold} {
      if {![regexp -line "$label[format %-5s $check] worst slack\\s+($number) ns, (\\d+) endpoints below 0$" $text -> wns count]} {
        fail "figure not read in $path: $check slack"
      }
      lappend figures $wns $count
    }
    set insertion -
    set skew -
    if {$mode ne "shift"
        && ![regexp -line "${label}core  insertion ($number) ns \\(limit $number\\), skew ($number) ns" $text -> insertion skew]} {
      fail "figure not read in $path: core insertion and skew"
    }
    if {![regexp -line "${label}verdict (PASS|FAIL)$" $text -> verdict]} {
      fail "figure not read in $path: verdict"
    }
    row flat $mode $corner {*}$figures $insertion $skew $verdict
  }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_pattern "^group\\s+(\\S+)\\s+internal\\s+($number)\\s+switching\\s+($number)\\s+leakage\\s+($number)\\s+total\\s+($number)$"
foreach mode $modes {
  set basis [dict get {func_a workload func_b scaled shift vectorless} $mode]
  foreach level $levels {
    set path $folder/power/$level.$mode.rpt
    set parts [sections $path [expr {$level eq "tamarin_frd" ? {power lanes} : {power}}]]
    foreach key {level mode corner netlist parasitics activity} {
      header $parts $path $key
    }
    if {$mode ne "shift"} {
      if {![regexp "^($number) " [header $parts $path scale] -> scale]} {
        fail "figure not read in $path: scale"
      }
      if {![regexp {^(\d+) pins and ports of (\d+)} [header $parts $path annotated] -> annotated listed]} {
        fail "figure not read in $path: annotated"
      }
    }
    foreach line [dict get $parts header] {
      if {[regexp {^view\s+(\S*RM_IHPSG13_\S+)$} $line -> view]} {
        dict set srams [list $view $level [header $parts $path corner]] 1
      }
    }
    foreach group_row [rows $parts $path power $power_pattern] {
      lassign $group_row group internal switching leakage total
      row power $level $mode $group $internal $switching $leakage $total $basis
      if {$group eq "Total"} {
        set totals($level) $total
      }
    }
    if {![info exists totals($level)]} {
      fail "figure not read in $path: Total"
    }
    set view_power($level) 0.0
    if {$level eq "tamarin_frd"} {
      set lanes [rows $parts $path lanes "^instance\\s+(u_lane\\d)\\s+total\\s+($number)$"]
      if {[llength $lanes] != 4} {
        fail "[llength $lanes] lanes in section 'lanes' of $path, 4 expected"
      }
      foreach lane $lanes {
        set view_power($level) [expr {$view_power($level) + [lindex $lane 1]}]
      }
    }
  }

  # The top reads the lanes as views, whose power is replaced by four
  # times the lane's own
  set top_own [expr {$totals(tamarin_frd) - $view_power(tamarin_frd)}]
  row chip $mode $top_own $totals(frd_lane) [expr {$top_own + 4 * $totals(frd_lane)}] $basis
  unset totals
}

# SRAM views: a view of another corner than the session's is typical-only
foreach place [dict keys $srams] {
  lassign $place view level session_corner
  set tag [lindex [split $session_corner _] 0]
  set kind [expr {[string match *_${tag}_* [file tail $view]] ? "per_corner" : "typical_only"}]
  row sram $level $session_corner [file tail $view] $kind
}

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

set ir_limit 0.0
array set ir_total {VDD 0.0 VSS 0.0}
set rail_pattern "^rail\\s+(VDD|VSS)\\s+supply\\s+($number) V\\s+worst\\s+($number) mV\\s+average\\s+($number) mV\\s+drop\\s+($number) %\\s+power\\s+($number) W\\s+nodes\\s+(\\d+)$"
foreach level $levels {
  set path $folder/ir/$level.rpt
  set parts [sections $path {rails}]
  header $parts $path source
  if {![regexp "^($number) %$" [header $parts $path limit] -> limit]} {
    fail "figure not read in $path: limit"
  }
  set rails [dict create]
  foreach line [dict get $parts rails] {
    if {[string trim $line] eq "" || [string match "node *" $line]} {
      continue
    }
    if {![regexp $rail_pattern $line -> rail supply worst average drop watts nodes]} {
      fail "figure not read in section 'rails' of $path: '$line'"
    }
    if {![regexp -line "^node\\s+$rail\\s+$number mV at (\\S+ on \\S+ \\(\[^)\]+\\))$" [join [dict get $parts rails] "\n"] -> node]} {
      fail "figure not read in section 'rails' of $path: worst node of $rail"
    }
    dict set rails $rail $drop
    row ir $level $rail $drop $worst $limit $node
    set ir_total($rail) [expr {$ir_total($rail) + $drop}]
  }
  foreach rail {VDD VSS} {
    if {![dict exists $rails $rail]} {
      fail "rail $rail missing in $path"
    }
  }
  set ir_limit [expr {$ir_limit + $limit}]
}
foreach rail {VDD VSS} {
  row irtotal $rail $ir_total($rail) $ir_limit
}

close $summary
file rename -force $folder/summary.tsv.part $folder/summary.tsv

# ----------------------------------------------------------------------------
# Console summary
# ----------------------------------------------------------------------------

foreach line $console {
  puts $line
}
dict for {key value} $worst_slack {
  puts [format "timing  %-32s  worst %8.3f ns in %s" $key {*}$value]
}
puts "reports: every report read, summary in $folder/summary.tsv"
