# Floorplan and flow settings of the directory bank
set block_lefs [list $platform/lef/fakeregfile_128x64.lef]
set block_libs [dict create slow [list $lib_dir/fakeregfile_128x64.lib] typical [list $lib_dir/fakeregfile_128x64.lib] fast [list $lib_dir/fakeregfile_128x64.lib]]

# Outline
set utilization 0.54
set aspect_ratio 1.0
set core_margin 1.08

# Register files stand in four columns of two at the west edge, with each pair's pins facing a
# 4 um channel. The halo is 1 um on the channel sides, which leaves 2 um of rows for buffers,
# and 2 um on the sides that face logic.
set macro_master fakeregfile_128x64
set pin_channel 4.0
set macro_halo 1.0
set logic_halo 2.0

# Routing and pins
set min_layer M2
set max_layer M6
set pin_layers {M4 M6}
set pin_side east

# Supply grid: M1 and M2 rails, M5 and M6 straps (width spacing pitch offset), pins on M6
set grid_m5 {0.12 0.072 5.4 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}
set grid_macro_m5 {0.12 0.072 2.16 0.6}

# Placement
set place_density 0.65

# Hold margin at the tree, and 5 ps less at global routing. At the default 15, run 36's bank
# left global routing with +10.6 ps of hold at FF from bist_data into a register file's write
# data, and sign-off on the routed extraction read -1.8 ps there, with the register files'
# hold check derated. Setup had +38.7 ps at SS.
set hold_margin 25
