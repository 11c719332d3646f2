# Verilog netlist of a database, for the gate-level checks
source flow/settings.tcl
source flow/common.tcl

load_views
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
