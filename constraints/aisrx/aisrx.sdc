# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]

# LANE AND SPI CLOCKS
# In the test modes the clock multiplexers feed every lane and SPI register
# from clk, so these clocks exist only in the functional modes.
if {!$test_mode} {
    create_clock -name lane0_clk -period 52.08 [get_ports lane0_clk]
    create_clock -name lane1_clk -period 52.08 [get_ports lane1_clk]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
    # The SPI frame flop is clocked by the falling edge of spi_cs_n, which
    # releases the shift logic from reset at the start of a frame.
    create_clock -name spi_frame -period 50.0 [get_ports spi_cs_n]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# test_mode selects the test clocks and the reset bypass, scan_en the shift
# path of the scan flops and the clock gates' test enable. Mode shift leaves
# scan_en free, so that its rise and fall are timed against the tester's
# window below.
set_case_analysis $test_mode [get_ports test_mode]
if {$scan_en ne "free"} {
    set_case_analysis $scan_en [get_ports scan_en]
}
# The test modes hold the reset pad inactive, so that no chain is cleared
# while it shifts or captures.
if {$test_mode} {
    set_case_analysis 1 [get_ports rst_n]
}

# LOADS AND BOARD EDGES
set_load 10.0 [all_outputs]
set_input_transition 0.5 [get_ports -filter "direction == input"]

if {!$test_mode} {
    # SAMPLE LANES
    # I and the frame are launched on the rising edge and Q on the falling
    # edge; each is captured on the opposite edge.
    foreach lane {0 1} {
        set inputs [get_ports "lane${lane}_d* lane${lane}_frame"]
        set_input_delay -clock lane${lane}_clk -max 10.0 $inputs
        set_input_delay -clock lane${lane}_clk -min 0.0 $inputs
        set_input_delay -clock lane${lane}_clk -clock_fall -max 10.0 -add_delay $inputs
        set_input_delay -clock lane${lane}_clk -clock_fall -min 0.0 -add_delay $inputs
    }

    # SPI
    # The host changes MOSI and chip select after the falling edge of SCLK and
    # samples MISO at the rising edge, so each side has half a period.
    set inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -clock_fall -max 10.0 $inputs
    set_input_delay -clock spi_sclk -clock_fall -min 0.0 $inputs
    set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # SCAN PINS
    # The chains' inputs are held still in the functional modes; they are
    # given half a period so that every input stays constrained.
    set_input_delay -clock clk -max [expr {0.5 * $period}] [get_ports scan_in*]
    set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
    # The flow leaves scan_en free so that its buffer tree is built and the
    # shift paths get hold repair from the tester's 0 ns edge. Scan enable and
    # scan data change only in the test modes, where clk runs at 40 ns, so
    # their setup is not timed at the functional period here.
    if {$scan_en eq "free"} {
        set_input_delay -clock clk -max 0.0 [get_ports scan_en]
        set_input_delay -clock clk -min 0.0 [get_ports scan_en]
        if {[llength $scan_flops] > 0} {
            # The falling-edge flops (the lanes' Q and frame flops and the
            # MISO register) capture scan_en at the falling edge of clk in the
            # test modes, 4 ns after the tester's latest change, and have no
            # hold check from it there. Their enables get those 4 ns here and
            # no hold check, because the lane and SPI clocks line up with the
            # edges of clk in this mode, and hold repair would otherwise put
            # the tree's hold delays ahead of them too. The frame flop runs on
            # the rising edge of clk in the test modes.
            set falling_names [lmap flop [all_registers -cells -edge_triggered \
                -fall_clock [get_clocks {clk lane0_clk lane1_clk spi_sclk}]] {get_full_name $flop}]
            set rising_enables {}
            set falling_enables {}
            foreach flop $scan_flops {
                set enable [get_pins -of_objects $flop -filter "name == SCE"]
                if {[get_full_name $flop] in $falling_names} {
                    lappend falling_enables $enable
                } else {
                    lappend rising_enables $enable
                }
            }
            set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SCD"]
            set_false_path -setup -to $rising_enables
            if {[llength $falling_enables] > 0} {
                set_max_delay 4.0 -from [get_ports scan_en] -to $falling_enables
                set_false_path -hold -from [get_ports scan_en] -to $falling_enables
            }
        }
    }

    # LANE CROSSINGS
    # Each lane FIFO passes its Gray pointers and its frame, overflow and
    # ready flags through synchronizers, and an entry is read only behind the
    # synchronized write pointer. The lane's CONTROL reset bit enters through
    # the lane's reset synchronizer. Each path is bounded by one clk period.
    foreach lane {0 1} {
        set fifo "u_core.u_rx_front.g_lane?${lane}?.u_lane"
        set writes [get_cells "$fifo.write_gray* $fifo.g_entry* $fifo.frame_toggle* $fifo.overflow_toggle*"]
        set_max_delay -ignore_clock_latency $period -from $writes -to [get_clocks clk]
        set_false_path -hold -from $writes -to [get_clocks clk]
        set reads [get_cells "$fifo.read_gray* $fifo.core_ready* u_core.u_clk_rst.lane_reset_q?${lane}?*"]
        set_max_delay -ignore_clock_latency $period -from $reads -to [get_clocks lane${lane}_clk]
        set_false_path -hold -from $reads -to [get_clocks lane${lane}_clk]
    }

    # SPI CROSSINGS
    # The request toggle and the holding register cross to clk, and the read
    # word crosses back while the dummy byte is shifted. Each path is bounded
    # by one clk period.
    set holding [get_cells u_core.u_spi_slave.request_*]
    set_max_delay -ignore_clock_latency $period -from $holding -to [get_clocks clk]
    set_false_path -hold -from $holding -to [get_clocks clk]
    set read_word [get_cells u_core.u_regs.response_data*]
    set_max_delay -ignore_clock_latency $period -from $read_word -to [get_clocks spi_sclk]
    set_false_path -hold -from $read_word -to [get_clocks spi_sclk]
    # The frame flop releases the shift logic's reset at least half an SCLK
    # period before the first rising edge.
    set shift_resets [get_pins -of_objects [get_cells u_core.u_spi_slave.*] -filter "name =~ RESET*"]
    set_max_delay -ignore_clock_latency 25.0 -from [get_clocks spi_frame] -to $shift_resets
    set_false_path -hold -from [get_clocks spi_frame] -to $shift_resets

    # ASYNCHRONOUS PINS
    # rst_n and pps pass through synchronizers, rst_n also clears the SPI
    # holding register and the frame flop directly, and irq is read by the
    # host at any time. Each is bounded by one clk period.
    set_input_delay -clock clk 0.0 [get_ports {rst_n pps}]
    set reset_ends [get_pins -of_objects [get_cells "u_core.u_clk_rst.u_core_reset.* u_core.u_clk_rst.frame_armed* u_core.u_spi_slave.request_*"] -filter "name =~ RESET*"]
    set_max_delay -ignore_clock_latency $period -from [get_ports rst_n] -to $reset_ends
    set_false_path -hold -from [get_ports rst_n] -to $reset_ends
    set pps_ends [get_pins u_core.u_clk_rst.u_pps_sync.first_stage*/D]
    set_max_delay -ignore_clock_latency $period -from [get_ports pps] -to $pps_ends
    set_false_path -hold -from [get_ports pps] -to $pps_ends
    set_max_delay -ignore_clock_latency $period -to [get_ports irq]
    set_false_path -hold -to [get_ports irq]

    # SCAN HOPS
    # A chain passes to another clock domain where a segment ends. With
    # scan_en low no flop selects its scan input, so a hop between two clocks
    # keeps only the crossings' bound.
    set hop_ends {}
    foreach flop $scan_flops {
        set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
        foreach clock [get_property $clock_pin clocks] {
            dict lappend hop_ends [get_property $clock name] [get_pins -of_objects $flop -filter "name == SCD"]
        }
    }
    dict for {clock ends} $hop_ends {
        set others [get_clocks [lsearch -all -inline -not {clk lane0_clk lane1_clk spi_sclk spi_frame} $clock]]
        set_max_delay -ignore_clock_latency $period -from $others -to $ends
        set_false_path -hold -from $others -to $ends
    }
} else {
    # TESTER PINS
    # The tester drives and strobes every pin against clk at 25 MHz. The scan
    # pins have 16 ns, counted from clk at its pad, so the 0 ns edge of
    # scan_en must outlast the clock's insertion delay to every rising-edge
    # scan flop and clock gate. The functional inputs change 5 ns after the
    # rising edge and settle within 12 ns, and the functional outputs are
    # strobed 8 ns before the next one, because the lanes' Q flops capture and
    # MISO launches on the falling edge.
    set scan_inputs [get_ports "scan_in* scan_en"]
    set_input_delay -clock clk -max 16.0 $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
    set_output_delay -clock clk -max 16.0 [get_ports scan_out*]
    set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
    set inputs [get_ports -filter "direction == input && name != clk && name != test_mode && name != rst_n && name !~ scan_*"]
    set_input_delay -clock clk -max 12.0 $inputs
    set_input_delay -clock clk -min 5.0 $inputs
    set outputs [get_ports -filter "direction == output && name !~ scan_*"]
    set_output_delay -clock clk -max 8.0 $outputs
    set_output_delay -clock clk -min 0.0 $outputs
}
