# Repair settings of the router at the top, sourced after the design is read
# The top logic region is three quarters empty, so area is cheap against period, and
# the repairs may take the higher effort.
set_opt_config -area_per_period 20
set_effort high
# Every port keeps its own buffer, which sign-off asks for, also where a repair would
# find it of no gain.
set_opt_config -keep_port_buffers 1
