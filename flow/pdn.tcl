# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, with vertical M9 straps that are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.5 -pitch 10.8 -offset 2.7

# The M8 straps lie midway between two rails: an M8 strap above a rail would cut that rail
# off from every stacked via along its length. The offset places a strap's centre, so that it
# keeps 75 nm from the M8 pads of the stacks on both rails.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.19 -pitch 10.8 -offset 2.835

# Stacks of two cut columns keep the vertical signal layers open between them. The cut pitch
# of 0.114 um holds V6 to V8 spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run across each macro on M4 and take stacked vias up to the M9 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen
