# Partition constraints shared by every mode; the mode file sets timing_mode first

# Core clock period of the die: 943 ps at 1.06 GHz, 833 ps for the 1.2 GHz grade
if {![info exists ::env(CORE_CLOCK_PERIOD)]} {
    error "CORE_CLOCK_PERIOD is not set"
}
set core_period $::env(CORE_CLOCK_PERIOD)

# Mode settings
switch -- $timing_mode {
    func    { set clk_period $core_period }
    shift   { set clk_period 5000 }
    capture { set clk_period $core_period }
    mbist   { set clk_period $core_period }
    flow    { set clk_period $core_period }
    view    { set clk_period $core_period }
    default { error "unknown partition mode $timing_mode" }
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Macro derates and held registers
source [file join [file dirname [info script]] oce_registers.tcl]
set partition_prefix ""
source [file join [file dirname [info script]] oce_part_cells.tcl]

# Test controls
# scan_en selects the scan input of every flop and opens every clock gate. Scan shift times it as
# data on the shift clock, and the other modes hold it low. bist_mode is held as its register is.
if {$timing_mode in {func capture mbist}} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode in {func capture}} {
    set_case_analysis 0 [get_ports bist_mode]
}

# Port groups
set detector_inputs [get_ports {smp_* dec_*}]
set detector_outputs [get_ports {ref_*}]
set south_inputs [get_ports {rst_n epoch_start fit_dn_* bist_mode bist_cmd_*}]
set south_outputs [get_ports {fit_up_* bist_fail*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
# The timing views leave the drivers out, because a view would count the clock driver into
# every arc; the top adds its own.
if {$timing_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $detector_inputs
}
set_load 10 [all_outputs]
set_load 5 $detector_outputs

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Detector links
set_input_delay {*}$outside -max 330 $detector_inputs
set_input_delay {*}$outside -min 15 $detector_inputs
set_output_delay {*}$outside -max 330 $detector_outputs
set_output_delay {*}$outside -min 0 $detector_outputs

# Top-facing ports
# Every south port faces a top register one hop away. The top keeps two thirds of the core period
# in 5 ps steps (630 ps at 943, 555 ps at 833) for its clock-to-output and the repeated wire along
# the south channel. The partition keeps the rest for its port buffer and port register.
set south_outside [expr {5 * round($core_period * 2.0 / 3.0 / 5.0)}]
set_input_delay {*}$outside -max $south_outside $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_outside $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan enable
# scan_en comes from the die's west pin through the top's tree. In shift the top keeps 3,100 ps,
# the pin's 2,500 ps and 600 ps of tree; at the core period the pin keeps nothing and the top's tree 300 ps.
# The partition keeps the rest for its own tree.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$outside -max 3100 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max 300 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains
switch -- $timing_mode {
    shift {
        # scan_in comes from the die's west pins (2,500 ps outside) over up to 480 um of repeated
        # wire, so the partition keeps 1,500 ps of the 5 ns shift clock. scan_out feeds the top's
        # lockup latch beside the port, which needs only half the shift period.
        set_input_delay {*}$outside -max 3500 $scan_inputs
        set_input_delay {*}$outside -min 0 $scan_inputs
        set_output_delay {*}$outside -max 2500 $scan_outputs
        set_output_delay {*}$outside -min 0 $scan_outputs
    }
    flow - view {
        # The flow times shift paths at the functional clock, so that hold repair sees them.
        set_input_delay {*}$outside -max $south_outside $scan_inputs
        set_input_delay {*}$outside -min 0 $scan_inputs
        set_output_delay {*}$outside -max $south_outside $scan_outputs
        set_output_delay {*}$outside -min 0 $scan_outputs
    }
    default {
        # Outside shift the tester holds scan_in and ignores scan_out, while the scan input pins
        # of the flops keep their checks. Bound both like asynchronous pins and drop their hold.
        set_max_delay 1800 -ignore_clock_latency -from $scan_inputs
        set_false_path -hold -from $scan_inputs
        set_max_delay 1800 -ignore_clock_latency -to $scan_outputs
        set_false_path -hold -to $scan_outputs
    }
}
