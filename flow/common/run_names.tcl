# ============================================================================
# run_names.tcl : repository-relative file names for run records
# ============================================================================

# A file in the build folder (BUILD_DIR) is named build/ and its path
# there, a file of the repository by its path in the repository, and any
# other file by its base name, as in run_names.py.
set run_names_repository [file normalize [file join [file dirname [info script]] .. ..]]

proc record_name { path } {
  set absolute [file normalize $path]
  if { [info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" } {
    set folder [file normalize $::env(BUILD_DIR)]
    if { [string first $folder/ $absolute] == 0 } {
      return build/[string range $absolute [string length $folder/] end]
    }
  }
  if { [string first $::run_names_repository/ $absolute] == 0 } {
    return [string range $absolute [string length $::run_names_repository/] end]
  }
  return [file tail $absolute]
}
