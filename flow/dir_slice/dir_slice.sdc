# Slice top constraints in ps and fF, for the modes func, bist and shift and for the flow's
# own mode, which leaves every mode pin free. The partitions are timed by their own views.
set mode $::env(SIGNOFF_MODE)

# Clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Register files
# None is in this level's own netlist. Flat timing links the partitions' netlists in, and there
# the register files, which have a typical view only, carry the partitions' doubled derate, on
# their own setup and hold checks too. The early check factor grows the hold requirement.
set register_files [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*"]
if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
    set_timing_derate -early -cell_check 1.10 $register_files
    set_timing_derate -late -cell_check 1.10 $register_files
}

# Mode pins
if {$mode eq "func"} {
    # Mission mode keeps scan and test logic idle, and the tester holds the scan inputs low.
    # The BIST select stays free so that its changes are timed here.
    set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
} elseif {$mode eq "bist"} {
    # BIST runs at speed with scan and test logic idle and the scan inputs held low.
    set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
    # The sequencer's BIST select flop is held set. Its cell has only an inverted output, so QN is held at 0.
    set_case_analysis 0 [get_pins -hierarchical *bist_mode\$*/QN]
} elseif {$mode eq "shift"} {
    # Scan shift holds test_mode, which no logic reads, and scan_en stays live for capture
    # cycles. The register files' clock gates open on their own read and write enables alone,
    # with their test inputs tied low, so the register files' clocks are timed here too.
    set_case_analysis 1 [get_ports test_mode]
}

# Partition pins
# Only SnpData and SnpInv exist, so the banks drive snoop opcode bits 2 and 3 from tie cells.
# Their views have no arcs there, and the tracker pins they reach are held at 0.
set_case_analysis 0 [get_pins {u_bank*/rs_snoop_op[2] u_bank*/rs_snoop_op[3]}]

# Drivers and loads. The top's nets run across the die, and a weak gate on a long one took
# 860 ps after global routing, so data slew is held to 200 ps and repair buffers them.
set_max_transition 200 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports scan_out[*]]

# Ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mesh-stop channels
set channel_inputs [get_ports {hreq_valid hreq_flit[*] dreq_valid dreq_flit[*] srsp_valid srsp_flit[*] cmp_credit snp_credit mreq_credit}]
set channel_outputs [get_ports {hreq_credit dreq_credit srsp_credit cmp_valid cmp_flit[*] snp_valid snp_flit[*] mreq_valid mreq_flit[*]}]
set_input_delay {*}$outside -max 470 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 470 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test pins. The flow gives them the whole period, because they switch at shift speed only.
set test_delay [expr {$mode eq "flow" ? 0 : 4000}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
if {$mode eq "flow"} {
    set_input_delay {*}$outside 0 [get_ports test_mode]
}
if {$mode in {func bist}} {
    # The tester samples scan_out only in shift mode, so no functional path ends there.
    set_false_path -to [get_ports scan_out[*]]
}
