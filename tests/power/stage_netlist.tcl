# The netlist of one saved stage, for the workload run.
set database $::env(STAGE_POWER_ODB)
read_db $database
write_verilog $::env(STAGE_POWER_DIR)/ssu.v
puts "stage power: netlist of $database written"
