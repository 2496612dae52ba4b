# Clock latency at the partitions' port registers and at the top's registers, one corner
# A port register is one that a partition's data pin reaches, or is reached from, through
# buffers and inverters alone (the inputs' hold buffers among them). The clock, reset and
# scan enable pins fan out to every register and are left out.
proc is_repeater_pin {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc port_registers {net_name direction} {
  set registers {}
  set nets [list $net_name]
  while {[llength $nets]} {
    set next {}
    foreach name $nets {
      foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne $direction} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential]} {
          lappend registers [get_full_name $cell]
        } elseif {[is_repeater_pin $pin]} {
          set other [expr {$direction eq "input" ? "output" : "input"}]
          foreach cell_pin [get_pins -of_objects $cell -filter "direction == $other"] {
            lappend next [get_full_name [get_nets -of_objects $cell_pin]]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc latency_line {name clock_pins} {
  set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
  set count [llength $arrivals]
  if {$count == 0} {
    return "$name 0"
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $arrivals]
  format "%s %d %.1f %.1f %.1f" $name $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]
}

set latency_report [open $::env(FLAT_LATENCY_REPORT) w]
foreach inst $::env(PARTITION_INSTANCES) {
  set registers {}
  foreach pin [get_pins $inst/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in $::env(LATENCY_SKIP_PORTS)} {
      continue
    }
    # The net inside the instance, which need not carry the port's name
    set inside [[$pin term] net]
    if {$inside eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend registers {*}[port_registers [get_full_name $inside] input]
    } else {
      lappend registers {*}[port_registers [get_full_name $inside] output]
    }
  }
  set clock_pins [get_pins -of_objects [get_cells [lsort -unique $registers]] -filter "is_clock"]
  puts $latency_report [latency_line $inst $clock_pins]
}

# The top's own registers as sign-off counts them: rising-edge registers of the core
# clock, clock gates left out
set top_pins {}
foreach pin [all_registers -rise_clock [get_clocks $::env(CORE_CLOCK_PORT)] -edge_triggered -clock_pins] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    continue
  }
  if {[lindex [split [get_full_name $pin] /] 0] ni $::env(PARTITION_INSTANCES)} {
    lappend top_pins $pin
  }
}
puts $latency_report [latency_line top $top_pins]

# Registers that a metal change added to the top, each on its own line
if {[info exists ::env(LATENCY_REGISTERS)]} {
  foreach name $::env(LATENCY_REGISTERS) {
    puts $latency_report [latency_line register:$name [get_pins $name/CLK]]
  }
}
close $latency_report
