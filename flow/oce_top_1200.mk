# Top flow settings of the 1.2 GHz grade: the 1.06 GHz die's, with these changes

include flow/oce_top.mk

DESIGN_JSON = designs/oce_top_1200.json
export CORE_CLOCK_PERIOD = 833
PARTITION_LEVEL = oce_part_1200

# Global and detailed route
# The south channel's east-west links keep to M4 to M6 (M5 for the hops between them), so that
# they run on M4 and M6 along the channel and leave M2 to pin access; M7 is vertical and carries
# straps. The nets are those of the link stages' ports and of the partitions' south pins,
# followed through their repeaters.
export LINK_LAYERS = M4-M6

# Spares
# A tenth of the 833 ps period is 83 ps for a fix through one spare gate, which the kit's slow
# cells reach at 17.8 um of wire (specification, section Spare cells), so the groups stand on a
# 17.28 um grid.
export SPARE_PITCH = 17.28

# Routed repair
# With a margin of 2 ps, sign-off's fast corner missed hold by 0.025 ps at
# yq_dec_context[4], which the router's own timing had above that margin.
export ROUTED_HOLD_MARGIN = 6
