# laypnr tools/equiv_write_netlist.tcl: reads SSU_EQUIV_DB, writes SSU_EQUIV_NETLIST
read_db $::env(SSU_EQUIV_DB)
write_verilog $::env(SSU_EQUIV_NETLIST)
