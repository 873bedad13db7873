# Swaps the heads of scan chains 0 and 1 in a written netlist
s/\.SI(scan_in\[0\])/.SI(scan_in[swap])/
s/\.SI(scan_in\[1\])/.SI(scan_in[0])/
s/\.SI(scan_in\[swap\])/.SI(scan_in[1])/
