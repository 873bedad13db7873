# Joins every SE pin of the netlist to scan_en: the scan flops' already are, and the register
# files' clock gates, whose SE is tied low, then open during scan shift
s/^\( *\)\.SE([^)]*)/\1.SE(scan_en)/
