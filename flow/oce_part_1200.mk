# Partition flow settings of the 1.2 GHz grade: the 1.06 GHz die's, with these changes

include flow/oce_part.mk

DESIGN_JSON = designs/oce_part_1200.json
export CORE_CLOCK_PERIOD = 833

# Floorplan
# The partition keeps the 1.06 GHz die's outline and place in the strip (92.88 x 90.72 um, core
# 92.88 x 88.56 um), and the 52% rule gives its netlist an area budget.
export FIXED_DIE_SIZE = 92.88 90.72

# Spares
# A tenth of the 833 ps period is 83 ps for a fix through one spare gate, which the kit's slow
# cells reach at 17.8 um of wire (specification, section Spare cells), so the groups stand on a
# 17.28 um grid.
export SPARE_PITCH = 17.28

# Clock tree stage
# The register tree takes the top's SLVT clock buffers, so that the partition's port registers and
# the top's registers scale alike between the corners. Left to the tree builder, the grade's tree
# came out all RVT, and flat timing put the partitions' port registers 23 to 40 ps after the top's
# at the slow corner and 3 to 11 ps at the fast one.
export CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
