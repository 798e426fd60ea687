# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The flow leaves the test inputs free, so that shift and capture paths are
# repaired along with the functional ones. Mode shift leaves scan_en free as
# well, so that its moves between shift and capture are timed as data.
if {$test_mode ne "free"} {
    set_case_analysis $test_mode [get_ports test_mode]
}
if {$scan_en ne "free"} {
    set_case_analysis $scan_en [get_ports scan_en]
}
# Shift holds the reset inactive, so that the chains are never cleared while they shift.
if {$reset ne "free"} {
    set_case_analysis $reset [get_ports rst_n]
}

# LOADS AND DRIVERS
# The abstract views are written without drivers, because each corner's view
# is made alone and a driver would bring the slow corner's delay into every arc.
set inputs [get_ports -filter "direction == input && name != clk"]
if {$driver ne "none"} {
    set_driving_cell -lib_cell $driver -pin X [get_ports -filter "direction == input"]
}
set_load 0.02 [all_outputs]

# PORTS
# Every port faces a register of the chip level, or the chip's bank read
# multiplexers and message FIFO arbiter, which need up to 40% of the period
# with the wire across the centre band. The engine keeps the other 60%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN ENABLE
# The chip delays scan_en so that it reaches this pin no earlier than clk
# reaches the engine's registers, which covers the tester's 0 ns edge once
# for both engines. The chip's tree and those delays may then bring it up to
# 8 ns after the tester's latest 16 ns, and the engine keeps the rest of the
# 40 ns period for its own tree.
if {$scan_en eq "free" && $test_mode eq "1"} {
    set_input_delay {*}$outside -max 24.0 [get_ports scan_en]
}
