# ============================================================================
# write_netlist.tcl     Verilog netlist of a database, for simulation
# ============================================================================

foreach name {CHECK_DB CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_netlist: $name is not set"
  }
}
if {![file isfile $::env(CHECK_DB)]} {
  error "write_netlist: $::env(CHECK_DB) does not exist"
}

read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: $::env(CHECK_DB) written to $::env(CHECK_NETLIST)"
