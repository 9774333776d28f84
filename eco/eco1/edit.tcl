# ============================================================================
# edit.tcl : ECO 1 netlist patch on the released routed chip
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_REPO)/flow/tamarin_frd/lines.tcl
source $::env(TOP_REPO)/eco/eco1/place_route.tcl
package require json

load_design eco1_start.odb eco1_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set patch [json::json2dict [read [open $::env(ECO1_PATCH)]]]
set log [open $::env(ECO1_CHANGES) w]

# Registers by their synthesis names, without the type suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if { [is_sequential [$inst getMaster]] } {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} key
    dict set registers $key $inst
  }
}

proc register { key } {
  if { ![dict exists $::registers $key] } {
    error "ECO 1: register $key is not in the released chip"
  }
  return [dict get $::registers $key]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE" && ![is_sequential $master] }]
}

proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      if { [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0 } {
        return 0
      }
    }
  }
  return 1
}

set touched_nets [dict create]
proc touch { net } {
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set ::touched_nets [$net getName] 1
  }
}

foreach gate [dict get $patch gates] {
  dict for {pin ref} [dict get $gate pins] {
    if { [dict exists $ref instance] } {
      register [dict get $ref instance]
    }
  }
}
foreach target [dict get $patch changed] {
  register [dict get $target register]
}
foreach key [dict get $patch removed] {
  register $key
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The router's pin access is left to detailed_route, after the edit: built
# here, it kept the cells that the sweep removes, and the router crashed
# on them (signal 11 in FlexPA::genInstRowPattern).
remove_fillers_kept
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patched cones
# ----------------------------------------------------------------------------

set new_insts {}
set new_nets [dict create]
proc net_of { ref } {
  if { [dict exists $ref internal] } {
    set name eco1_net[dict get $ref internal]
    if { ![dict exists $::new_nets $name] } {
      dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
  }
  if { [dict exists $ref instance] } {
    set iterm [[register [dict get $ref instance]] findITerm [dict get $ref pin]]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "ECO 1: [dict get $ref instance]/[dict get $ref pin] drives no net"
    }
    touch $net
    return $net
  }
  error "ECO 1: cone input $ref is neither a register nor a new net"
}

foreach gate [dict get $patch gates] {
  set name eco1[dict get $gate name]
  set master [$db findMaster [dict get $gate cell]]
  if { $master == "NULL" } {
    error "ECO 1: no master [dict get $gate cell]"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin ref} [dict get $gate pins] {
    [$inst findITerm $pin] connect [net_of $ref]
  }
  lappend new_insts $inst
  puts $log "added $name [dict get $gate cell]"
}

# Each changed register input moves to its patched cone, and the old cone
# is left to the sweep below.
set seeds {}
foreach target [dict get $patch changed] {
  set iterm [[register [dict get $target register]] findITerm [dict get $target pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of [dict get $target source]]
  lappend seeds $old
  touch $old
  puts $log "reconnected [dict get $target register]/[dict get $target pin]"
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

set removed {}
proc sweep { nets } {
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || ![is_logic $inst] || ![drives_nothing $inst] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend nets [$input getNet]
          touch [$input getNet]
        }
      }
      lappend ::removed [$inst getName]
      puts $::log "removed [$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
}
sweep $seeds

# A scan input, a lockup latch, or a buffer or delay cell of the scan path
# that leads only to those
proc scan_load { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [$inst getName]] } {
    return 1
  }
  if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach load [loads_of [$output getNet]] {
        if { ![scan_load $load] } {
          return 0
        }
      }
    }
  }
  return 1
}

# Registers that the patch no longer has leave their scan chain. Their data
# inputs go first, so that the sweep also takes logic that fed a register
# back to itself. Each load left on the output then takes the register's
# scan input instead, and a functional load left there is a patch error.
set seeds {}
foreach key [dict get $patch removed] {
  set iterm [[register $key] findITerm D]
  lappend seeds [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
}
sweep $seeds

set seeds {}
foreach key [dict get $patch removed] {
  set inst [register $key]
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach load [loads_of $output] {
    set pin [[$load getMTerm] getName]
    set load_inst [$load getInst]
    if { ![scan_load $load] } {
      error "ECO 1: removed $key still drives [$load_inst getName]/$pin"
    }
    $load disconnect
    $load connect $scan_in
    puts $log "restitched [$load_inst getName]/$pin from $key to [$scan_in getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isInputSignal] } {
      lappend seeds $net
    }
    touch $net
  }
  lappend removed [$inst getName]
  puts $log "removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
sweep $seeds

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, taken
# over a few passes so that a chain of new cells spreads between its ends.
proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set new_names [lmap inst $new_insts { $inst getName }]
foreach inst $new_insts {
  $inst setLocation 0 0
}
for { set pass 0 } { $pass < 10 } { incr pass } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[$other getInst] getName] eq [$inst getName] } {
          continue
        }
        if { $pass == 0 && [lsearch -exact $new_names [[$other getInst] getName]] >= 0 } {
          continue
        }
        lassign [centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 0 } {
      $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    }
  }
}

legalize $new_insts $log
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
reroute [dict keys $touched_nets] eco1_edit $log
orfs_write_db $::env(RESULTS_DIR)/eco1_edit_routed.odb
restore_fillers $log ECO1_FILLER_
utl::report "ECO 1: [llength $new_insts] cells added, [llength $removed] removed, [dict size $touched_nets] nets rerouted"
close $log

orfs_write_db $::env(RESULTS_DIR)/eco1_edit.odb
