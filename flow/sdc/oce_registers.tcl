# Case analysis on the value that a register holds

proc hold_register {register value} {
    set output [get_pins -of_objects $register -filter "direction == output"]
    set inverted [string match */QN [get_full_name $output]]
    # The caller's mode holds this register; the flop may keep only the complement on QN.
    set_case_analysis [expr {$inverted ? 1 - $value : $value}] $output
}
