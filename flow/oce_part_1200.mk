# Partition flow settings of the 1.2 GHz grade: the 1.06 GHz die's, with these changes

include flow/oce_part.mk

DESIGN_JSON = designs/oce_part_1200.json
export CORE_CLOCK_PERIOD = 833

# Floorplan
# The partition keeps the 1.06 GHz die's outline and place in the strip (92.88 x 90.72 um, core
# 92.88 x 88.56 um), and the 52% rule gives its netlist an area budget.
export FIXED_DIE_SIZE = 92.88 90.72
