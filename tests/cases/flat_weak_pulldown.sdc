# Appended to the top's SDC. The top's last repeater before bank 3's cfg_addr[2] gets a weak
# pull-down, so its output falls in 150 ps (the timer gives it about 35 ps) and rises as timed.
# On run 34 at SS in func that input has the least latest-input margin of any partition pin
# (77 ps falling, 92 ps rising) and 226 ps of setup slack inside the bank, so only its
# latest-input budget misses, and only on the falling edge.
set feed [get_pins -of_objects [get_nets -of_objects [get_pins {u_bank3/cfg_addr[2]}]] -filter "direction == output"]
if {[llength $feed] != 1 || [get_property $feed is_hierarchical]} {
    error {bank 3's cfg_addr[2] is not driven by exactly one cell of the top}
}
set feed_cell [get_cells -of_objects $feed]
set_assigned_delay -cell -fall -max -from [get_pins -of_objects $feed_cell -filter "direction == input"] -to $feed 150
