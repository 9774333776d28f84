# ============================================================================
# layout_views.tcl : netlists and abstract of one final database
# ============================================================================

set level $::env(LEVEL)
set out   $::env(OUT)

read_db $::env(ODB)
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  error "layout_views: $::env(ODB) holds [$block getName], not $level"
}

# Fill and decap cells have no signal pin and stay out of both netlists
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  }
}

file mkdir $out/verilog
write_verilog -remove_cells $physical $out/verilog/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/verilog/$level.pg.v

if { [info exists ::env(LEF)] && $::env(LEF) ne "" } {
  file mkdir [file dirname $::env(LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

puts "layout_views: $level netlists in $out/verilog, [llength $physical] physical masters left out"
