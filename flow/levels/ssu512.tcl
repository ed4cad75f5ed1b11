# MACROS
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist

# FLOORPLAN
# The outline comes from the derivative's first synthesis at 52% starting
# utilization and 1.6:1, as the specification's section on the derivative derives it.
set core_sites 4700                 ;# 2,256.00 um
set core_rows 372                   ;# 1,406.16 um

# PINS
# ssu's pin order spread over this outline by flow/levels/pin_spread.py
set pin_file flow/levels/ssu512_pins.csv

# CLOCK TREE
# Each macro's read clock leads its read-data registers, which gives the macro's
# slow read access the time that the core period lacks.
set read_clock_lead 0.45
