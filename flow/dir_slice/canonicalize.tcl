# OpenROAD's Verilog reader takes no parameter on an instance, and the partitions' are their defaults.
setparam -unset ENTRIES t:dir_tracker
