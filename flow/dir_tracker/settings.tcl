# Floorplan and flow settings of the tracker
set block_lefs [list $platform/lef/fakeregfile_64x64.lef]
set block_libs [dict create slow [list $lib_dir/fakeregfile_64x64.lib] typical [list $lib_dir/fakeregfile_64x64.lib] fast [list $lib_dir/fakeregfile_64x64.lib]]

# Outline, height over width
set utilization 0.54
set aspect_ratio 2.0
set core_margin 1.08

# The two payload register files sit at the south end as a mirrored pair facing one channel
set macro_master fakeregfile_64x64
set pin_channel 4.0
set macro_halo 1.0

# Routing and pins
set min_layer M2
set max_layer M6
set pin_layers {M4 M6}
set south_pin_layers {M5}

# Supply grid: M1 and M2 rails, M5 and M6 straps (width spacing pitch offset), pins on M6
set grid_m5 {0.12 0.072 5.4 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}
# The payload register files draw the most current per area, so their own straps are four
# times as dense as the banks' (0.54% drop at 0.12 um every 2.16 um). Straps of 0.216 um took
# the kit's wide-rule M4-M5 via, whose 0.096 um M4 box breaks M4.W.3 over the register files
# (run 21's top DRC); at 0.12 um every 1.08 um the via is the plain one, and a regridded copy
# of run 19 read 0.35% of drop.
set grid_macro_m5 {0.12 0.072 1.08 0.3}

# Global routing keeps 10% of the vertical layers free for the detailed router, not 25%. Each
# lane's pick and the snoop, finish and response units read every table entry, and in a block
# twice as tall as it is wide those wires cross its middle rows on M3 and M5. With 25% on every
# layer, run 36's tracker ended global routing with 3,051 vertical overflows in the band from
# 95 to 123 um (trial 35, 280 at 80 to 90 um), and the router asked for 10%.
set layer_adjustments {M3 0.10 M5 0.10}

# Placement
set place_density 0.65

# Slew margin of repair at global routing, in percent of the limit. At 10, a BUFx3 left
# driving 110 um of wire came out of routing at 324 ps against 320 (run 19).
set groute_slew_margin 20

# The top stacks bank 2 on bank 0 at this grid, which the bank-facing pins follow
set stack_grid 8.64

# The victim and lookup inputs fan out across the table, so their buffers stay at the pins.
set anchor_input_buffers 1
