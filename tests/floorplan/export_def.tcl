read_db $::env(FLOORPLAN_CHECK_ODB)
write_def $::env(FLOORPLAN_CHECK_DEF)
