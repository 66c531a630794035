read_db $::env(CHECKS_ODB)
file mkdir [file dirname $::env(CHECKS_NETLIST)]
write_verilog $::env(CHECKS_NETLIST)

if { ![info exists ::env(CHECKS_SPEF)] } {
  exit 0
}

# placement estimate of the wires, for use before the flow has extracted them
foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
exit 0
