# Top flow settings of the 1.2 GHz grade: the 1.06 GHz die's, with these changes

include flow/oce_top.mk

DESIGN_JSON = designs/oce_top_1200.json
export CORE_CLOCK_PERIOD = 833
PARTITION_LEVEL = oce_part_1200
