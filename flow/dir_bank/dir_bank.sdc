# Directory bank constraints in ps and fF, for the modes func, bist and shift
# and for the flow's own mode, which leaves every mode pin free.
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
# The register files have a typical view only, so they carry twice the derate, on their own
# setup and hold checks too. A cell-delay derate reaches only the arcs through them, and the
# early check factor is above one because it scales the hold requirement itself.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode pins
if {$mode eq "func"} {
    # Mission mode keeps scan and test logic idle. The BIST select stays free, so that its
    # changes are timed here.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "bist"} {
    # BIST runs at speed with scan and test logic idle.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # The BIST select flop is held set, so that the collar drives every register file pin.
    # Its cell has only an inverted output, so QN is held at 0.
    set_case_analysis 0 [get_pins -hierarchical *bist_active*/QN]
} elseif {$mode eq "shift"} {
    # Scan shift holds test_mode, which no logic reads, and scan_en stays live for capture
    # cycles. The register files' clock gates open on their own read and write enables alone,
    # with their test inputs tied low, so the register files' clocks are timed here too.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Partition ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {$mode ne "flow" || [get_name $port] ni {scan_en test_mode}} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
# The lookup and BIST inputs reach the register files' clock gates in the same cycle. A gate's
# clock leads the register file's by the gate's own delay, and with the register files clocked
# at the registers' mean arrival the gate checks its enable about 110 ps before the registers'
# edge, with about 70 ps of setup at SS, where release 1.0 gave a lookup 353 ps inside the bank.
# In run 26's flat timing at SS the lookups reached the banks at most 225 ps after the bank's
# mean arrival (the tracker's lookup register clocked, and the top's wires), and the BIST
# commands from the top's sequencer at most 469 ps. In func and bist a lookup input therefore
# gets 35% of the period outside (412 ps) and a BIST input 50% (588 ps); shift keeps 70%.
set lookups {}
set bist {}
if {$mode ne "shift"} {
    foreach port $inputs {
        set name [get_name $port]
        if {[string match lk_* $name]} {
            lappend lookups $port
        } elseif {[string match bist_* $name]} {
            lappend bist $port
        }
    }
    set inputs [lmap port $inputs {expr {$port in $lookups || $port in $bist ? [continue] : $port}}]
    set_input_delay {*}$outside -max [expr {0.35 * $period}] $lookups
    set_input_delay {*}$outside -max [expr {0.50 * $period}] $bist
    set_input_delay {*}$outside -min 0 [concat $lookups $bist]
}
set_input_delay {*}$outside -max [expr {0.70 * $period}] $inputs
# The earliest input may change at the mean clock arrival itself. It comes from a flop in a
# peer or in the top, whose clock may lead this partition's by the spread of the feeds, and
# in run 24's flat timing at FF a bank's result reached the tracker 22 ps after the bank's
# clock, which led the tracker's by 17 ps. At 30 ps, the budget of runs 15 to 24, flat timing
# missed it by up to 24.6 ps.
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
if {$mode eq "flow"} {
    # The flow gives scan_en and test_mode the whole period. They switch at shift speed only,
    # and the sign-off modes hold them or time them at 10 ns.
    set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
}
