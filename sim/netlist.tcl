# ============================================================================
# netlist.tcl : simulation netlist written from a placed database
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Pad-ring filler, corner and bond-pad cells have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [string match bondpad_* $name] || [string match sg13g2_Filler* $name]
         || $name == "sg13g2_Corner" } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Core clock at the mux output, for the phase monitor
set join [$block findInst u_clkmux.u_or.u_cell]
if { $join != "NULL" } {
  puts "core clock net: [[[$join findITerm X] getNet] getName]"
}
