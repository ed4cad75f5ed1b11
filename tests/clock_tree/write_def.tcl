read_db $::env(CLOCK_FIGURES_ODB)
write_def $::env(CLOCK_FIGURES_DEF)
