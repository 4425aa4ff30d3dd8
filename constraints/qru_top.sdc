# mode
# signoff names the mode in SIGNOFF_MODE. The flow sets none and gets the
# func clocks with scan_en and test_mode left free, so that shift paths get
# hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "qru_top.sdc: unknown mode $mode"
}
set constraints_dir [file dirname [file normalize [info script]]]

# clk
set core_period 9.435
set clk_period [expr {$mode eq "shift" ? 40.0 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

source $constraints_dir/grade.tcl

# flow margin for hold into the partitions
# Flat timing of run T27 with R9 read hold into the partitions' inputs
# 0.14 ns worse than the top's flow had read it on the partitions' timing
# views: -0.089 ns at fast func (own check flat_timing, u_distrib channel 3
# out_data[29] into u_part3's u_dist_skid), where the flow's hold repair had
# left at least its 0.05 ns margin. On that path the partition's first
# clock buffer, driven through the pin by the top's leaf buffer, takes
# 0.662 ns at the fast corner; the views do not carry that. In the flow's
# own mode the hold uncertainty at the partitions' clock pins is therefore
# 0.20 ns, so that hold repair keeps 0.15 ns more on every check into a
# partition. Sign-off's modes keep the clock's 0.05 ns.
if {$mode eq "flow"} {
    set_clock_uncertainty -hold 0.20 [get_pins u_part*/clk]
}

# flow margin for the flag lookup
# The lookup from the select registers to the held row crosses the flag
# array through trees of fanout buffers and single-size gates. In run T27
# the flow read that path +0.46 ns at global route and -1.554 ns on the
# routed extraction, where its nets carried two to three times the
# estimated load (0.36 pF on a buf_2). With the flag array (T28) the path
# read +0.98 ns after the tree, so a margin of 0.5 ns left its trees
# unrepaired. Before routing, the flow's own mode therefore takes a setup
# uncertainty of 1.5 ns at the held row's clock pins, which asks repair for
# 1.2 ns to spare, 60% of T27's gap, on nets that the array made shorter.
# The ECO repairs on the extraction, where the gap does not exist, and
# leaves this margin out; sign-off's modes keep the clock's 0.3 ns.
if {$mode eq "flow" && ![info exists ::env(ECO_STAGE)]} {
    set_clock_uncertainty -setup 1.5 [get_pins u_stage.u_flags.held_row*_reg/CLK]
}

# test controls
switch $mode {
    func {
        # functional mode: no shift
        set_case_analysis 0 [get_ports scan_en]
        # functional mode: reset synchronisers in the path
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # shift mode: every flop takes its scan input
        set_case_analysis 1 [get_ports scan_en]
        # shift mode: resets come straight from the pins
        set_case_analysis 1 [get_ports test_mode]
    }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# joining input
set_input_delay {*}$core_outside -max 4.7 [get_ports {join_valid join_data* join_tone* join_kind* join_index*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {join_valid join_data* join_tone* join_kind* join_index*}]
set_output_delay {*}$core_outside -max 4.7 [get_ports join_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports join_ready]

# coefficient output
set_input_delay {*}$core_outside -max 3.8 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports coef_ready]
set_output_delay {*}$core_outside -max 3.8 [get_ports {coef_valid coef_data* coef_tone* coef_kind* coef_index* coef_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {coef_valid coef_data* coef_tone* coef_kind* coef_index* coef_last}]

# register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out*]

# scan chains
# chains 0 to 3 shift on clk, chain 4 on ring_clk
set scan_budget 4.0
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max $scan_budget $core_scan
set_output_delay {*}$core_outside -min 0.0 $core_scan
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[4]}]

# scan_en and test_mode in the flow
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
}

# resets
# rst_n is asserted asynchronously and released through a two-flop
# synchroniser on clk, or in test mode reaches the flops directly; one core
# period bounds its spread
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# the release is resynchronised, so there is no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n as rst_n, on the ring side
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
# the release is resynchronised, so there is no hold relation to any clock
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core handshake
# clk and ring_clk are asynchronous. Every path between them carries a
# synchronised request or acknowledge, or a command or status word held
# until its synchronised handshake is seen, two edges later; one core period
# bounds the skew between the word's bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# status and acknowledge, the other way
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
