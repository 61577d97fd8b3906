# One tap cell taken off the ground net

source $::env(FLOW_DIR)/common/load.tcl
source $flow_dir/common/checks.tcl
read_physical
read_slow_libraries
read_db $::env(ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    [$inst findITerm VSS] disconnect
    break
  }
}
check_supplies
