# Member table moved onto the counter files

source $::env(FLOW_DIR)/common/load.tcl
source $flow_dir/common/checks.tcl
read_physical
read_slow_libraries
read_db $::env(ODB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4000}] $y
    $inst setPlacementStatus FIRM
  }
}
check_macros
