# Appended to the top's SDC. The top's last repeater before bank 3's cfg_addr[2] gets a weak
# pull-down, so its output falls in 450 ps (the timer gives it about 35 ps) and rises as timed.
# On run 37 at SS in func that input arrives 471.6 ps into the cycle against its 823.2 ps
# budget, so only its latest-input budget misses, and only on the falling edge. The delay is
# sized from that layout's margin: a layout with over 415 ps of falling margin at this pin
# passes it, and the target then fails with its own message.
set feed [get_pins -of_objects [get_nets -of_objects [get_pins {u_bank3/cfg_addr[2]}]] -filter "direction == output"]
if {[llength $feed] != 1 || [get_property $feed is_hierarchical]} {
    error {bank 3's cfg_addr[2] is not driven by exactly one cell of the top}
}
set feed_cell [get_cells -of_objects $feed]
set_assigned_delay -cell -fall -max -from [get_pins -of_objects $feed_cell -filter "direction == input"] -to $feed 450
