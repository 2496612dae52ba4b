# Top constraints shared by every mode; the mode file sets timing_mode first

# Core clock period of the die: 943 ps at 1.06 GHz, 833 ps for the 1.2 GHz grade
if {![info exists ::env(CORE_CLOCK_PERIOD)]} {
    error "CORE_CLOCK_PERIOD is not set"
}
set core_period $::env(CORE_CLOCK_PERIOD)

# Mode settings
switch -- $timing_mode {
    func    { set clk_period $core_period; set test_enable 0 }
    shift   { set clk_period 5000;         set test_enable 1 }
    capture { set clk_period $core_period; set test_enable 1 }
    mbist   { set clk_period $core_period; set test_enable 0 }
    tap     { set clk_period $core_period }
    flow    { set clk_period $core_period; set test_enable 0 }
    default { error "unknown top mode $timing_mode" }
}

# Inner pins
set test_mode_pins [get_pins {u_reg_port.u_reg_clock_mux.u_cell/A2 u_reg_port.u_reg_clock_mux.u_select_inverter/A
    u_tap.u_data_clock_mux.u_cell/A2 u_tap.u_data_clock_mux.u_select_inverter/A}]
set bist_mode_registers [get_cells {u_bist_mode_sync.stage_second* u_link_*.bist_mode_out*
    u_ref_store.bist_mode_q* u_tap_history.bist_mode_q*}]
set tap_state_registers [get_cells {u_tap.u_controller.state*}]
set tap_decode_registers [get_cells {u_tap.u_controller.capture_* u_tap.u_controller.shift_* u_tap.u_controller.update_*}]
set register_tree [get_pins u_reg_port.u_reg_clock_mux.u_cell/Y]
set tck_data_tree [get_pins u_tap.u_data_clock_mux.u_cell/Y]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Clock muxes in the TAP mode
if {$timing_mode eq "tap"} {
    # test_mode switches the register-port tree and the TCK data tree between their own clock and
    # clk, so each mux output carries both as generated clocks that never meet. They are
    # combinational, because the timer would otherwise trace their latency through test_ctrl
    # and the select, a register path that no clock edge takes.
    create_generated_clock -name reg_tree_func -source [get_ports reg_clk] -master_clock reg_clk \
        -combinational -add $register_tree
    create_generated_clock -name reg_tree_test -source [get_ports clk] -master_clock clk \
        -combinational -add $register_tree
    create_generated_clock -name tck_tree_func -source [get_ports tck] -master_clock tck \
        -combinational -add $tck_data_tree
    create_generated_clock -name tck_tree_test -source [get_ports clk] -master_clock clk \
        -combinational -add $tck_data_tree
    # Only one source of each mux reaches its tree at a time.
    set_clock_groups -physically_exclusive -group reg_tree_func -group reg_tree_test
    # Only one source of each mux reaches its tree at a time.
    set_clock_groups -physically_exclusive -group tck_tree_func -group tck_tree_test
    # test_mode switches the muxes only at an update of TEST_CTRL during test set-up and at an
    # assertion of trst_n, with the register port and the TAP data registers idle, so a glitch
    # on their trees is harmless and the selects get no gating check against either clock.
    # reset_hold clears one tck edge after TEST_CTRL, so its fall never switches them.
    set_disable_inferred_clock_gating [get_cells {u_reg_port.u_reg_clock_mux.u_cell u_tap.u_data_clock_mux.u_cell}]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Test controls
source [file join [file dirname [info script]] oce_registers.tcl]
if {$timing_mode ne "tap"} {
    # test_mode drives only the selects of the two clock muxes, and its TAP gate also takes trst_n,
    # so the mode is held at the selects. The flow keeps the functional trees.
    # test_mode changes only through the TAP during test set-up, from a register off the chains on
    # the raw tck tree, so it is never timed as data.
    set_case_analysis $test_enable $test_mode_pins
}
if {$timing_mode in {func capture mbist tap}} {
    # scan_en selects the scan input of every flop and opens every clock gate. Scan shift times it
    # as data on the shift clock, and the other modes hold it low.
    set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode in {func capture}} {
    # bist_mode hands the macros to their collars, so each register that carries it is held low
    # where it is constant. Scan capture's patterns load 0 into every one of them (production test,
    # section "Pattern constraints"). MBIST times them as data, since bist_mode rises, falls and
    # aborts runs while the collars run, and in shift they move along their chains.
    foreach register $bist_mode_registers { hold_register $register 0 }
}
if {$timing_mode in {shift capture}} {
    # During scan test the TAP controller rests in Run-Test/Idle (code 1), so no data register
    # shifts tdi while its tree runs on clk.
    foreach register $tap_state_registers {
        set bit [regsub {.*state\[([0-9]+)\].*} [get_full_name $register] {\1}]
        hold_register $register [expr {$bit == 0}]
    }
    # The registered state decodes are all low in Run-Test/Idle.
    foreach register $tap_decode_registers { hold_register $register 0 }
}

# Port groups
set detector_inputs [get_ports {*_smp_* *_dec_*}]
set detector_outputs [get_ports {*_ref_*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_chain_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set resets [get_ports {rst_n reg_rst_n trst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $detector_inputs
set_load 10 [all_outputs]
set_load 5 $detector_outputs

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
if {$timing_mode eq "tap"} {
    set register_outside [at_mean_arrival reg_tree_func]
    set tdi_outside [at_mean_arrival tck_tree_func]
} else {
    set register_outside [at_mean_arrival reg_clk]
    set tdi_outside [at_mean_arrival tck]
}
set tck_outside [at_mean_arrival tck]

# Detector links
set_input_delay {*}$core_outside -max 330 $detector_inputs
set_input_delay {*}$core_outside -min 15 $detector_inputs
set_output_delay {*}$core_outside -max 330 $detector_outputs
set_output_delay {*}$core_outside -min 0 $detector_outputs

# Register port
if {$timing_mode in {shift capture}} {
    # With test_mode set the register-port tree runs on clk while the tester keeps the port idle.
    # Bound its pins like asynchronous pins and drop their hold.
    set_max_delay 1800 -ignore_clock_latency -from $register_inputs
    set_false_path -hold -from $register_inputs
    set_max_delay 1800 -ignore_clock_latency -to $register_outputs
    set_false_path -hold -to $register_outputs
} else {
    set_input_delay {*}$register_outside -max 2200 $register_inputs
    set_input_delay {*}$register_outside -min 0 $register_inputs
    set_output_delay {*}$register_outside -max 2200 $register_outputs
    set_output_delay {*}$register_outside -min 0 $register_outputs
}

# Scan pins
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 2500 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_output_delay {*}$core_outside -max 2500 $scan_outputs
    set_output_delay {*}$core_outside -min 0 $scan_outputs
} elseif {$timing_mode eq "flow"} {
    # The flow times shift paths at the functional clock, so that hold repair sees them. The
    # scan pins keep nothing outside, so that the period is left to their wires, which run the
    # strip's length to the far partitions; their own budget is timed in shift at 5 ns.
    set_input_delay {*}$core_outside -max 0 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_output_delay {*}$core_outside -max 0 $scan_outputs
    set_output_delay {*}$core_outside -min 0 $scan_outputs
} else {
    # Outside shift the tester holds the scan pins and ignores scan_out, while the scan input pins
    # of the flops keep their checks. Bound them like asynchronous pins and drop their hold.
    set_max_delay 1800 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    set_max_delay 1800 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}

# TAP pins
set_input_delay {*}$tck_outside -max 10000 [get_ports tms]
set_input_delay {*}$tck_outside -min 0 [get_ports tms]
set_input_delay {*}$tdi_outside -max 10000 [get_ports tdi]
set_input_delay {*}$tdi_outside -min 0 [get_ports tdi]
# tdo changes on the falling edge of tck and the chip samples it on the rising edge, so its
# budget is kept before that rising edge.
set_output_delay {*}$tck_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Resets
# rst_n, reg_rst_n and trst_n are asynchronous to every clock and enter through synchronizers,
# so each gets a bound in place of a budget, and no hold check.
set_max_delay 1800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings
# clk, reg_clk and tck are asynchronous. Every path between them ends on a synchronizer's first
# stage, on handshake data held behind a synchronizer, or on a static setting, so each gets a
# bound and no hold check.
set clock_sources [dict create core {clk reg_tree_test tck_tree_test} register {reg_clk reg_tree_func} tap {tck tck_tree_func}]
set exclusive_pairs {reg_tree_test reg_tree_func reg_tree_func reg_tree_test tck_tree_test tck_tree_func tck_tree_func tck_tree_test}
dict for {launch launch_clocks} $clock_sources {
    dict for {capture capture_clocks} $clock_sources {
        if {$launch eq $capture} continue
        foreach launch_clock $launch_clocks {
            foreach capture_clock $capture_clocks {
                if {[llength [get_clocks -quiet $launch_clock]] == 0 || [llength [get_clocks -quiet $capture_clock]] == 0} continue
                # The two sources of one clock mux never meet, and a bound here would undo their group.
                if {[dict exists $exclusive_pairs $launch_clock] && [dict get $exclusive_pairs $launch_clock] eq $capture_clock} continue
                # Bounded crossing between asynchronous clocks.
                set_max_delay 1800 -ignore_clock_latency -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]
                # No hold check across asynchronous clocks.
                set_false_path -hold -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]
            }
        }
    }
}

# Lockup latches in tap mode
# A lockup latch matters only in shift, where the register-port and TCK data trees run on clk.
# In tap mode scan_en is held low, so nothing passes a latch. The trees' own clocks stop at
# the latches, where a latch would open half a tck or reg_clk period after the launch, which
# no crossing bound allows.
if {$timing_mode eq "tap"} {
    set lockup_clocks [get_pins -quiet scan_lockup_*/CLK]
    if {[llength $lockup_clocks]} {
        set_clock_sense -stop_propagation -clocks [get_clocks {tck_tree_func reg_tree_func}] $lockup_clocks
        # With no data through them, the latches launch from their own edge on clk, as in the
        # other modes, and take no time from the tree that feeds them.
        set_disable_timing -from D -to Q [get_cells scan_lockup_*]
    }
}
