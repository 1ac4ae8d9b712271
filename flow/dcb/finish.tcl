source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/eco.odb
set reports $::env(LEVEL_BUILD)/reports

# FILL
# Plain filler cells only, because the kit's decap cells break Metal1
# spacing beside some neighbours.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $::env(LEVEL_BUILD)/final.odb
write_def $::env(LEVEL_BUILD)/final.def
write_verilog -remove_cells $fillers $::env(LEVEL_BUILD)/final.v
