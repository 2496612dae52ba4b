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

# Clock tree stage
export PARTITION_CLOCK_BUFFERS = u_part_xi 0 u_part_xq 0 u_part_yi 1 u_part_yq 1
# YI's and YQ's detector inputs take a delay cell for hold at the fast corner. On the grade's
# layout of release 1.6 sign-off read yq_dec_context[4] at -0.025 ps and a one-corner session
# the inputs of both partitions at 1.0 to 2.7 ps, against about 12 ps at XI and XQ, while the
# router's own timing, and with it the routed repair at any margin, kept them above 8 ps.
export DETECTOR_DELAY_PORTS = yi_smp_* yi_dec_* yq_smp_* yq_dec_*
