# Partition supply grid: M1 and M2 rails, M5 and M6 straps with the pins on M6, and a
# grid over each register file that joins its M4 rails from M5
source flow/stages/level.tcl
read_db $build/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $grid_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $grid_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
lassign $grid_macro_m5 width spacing pitch offset
define_pdn_grid -name register_files -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

write_db $build/grid.odb
