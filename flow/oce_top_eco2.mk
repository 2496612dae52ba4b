# ECO 2 of the 1.06 GHz die: the released top's routed database, changed in metal alone
# (MBIST abort flag as STATUS bit 10, and revision 2)

include flow/oce_top.mk

ECO_FROM_LEVEL = oce_top
ECO_NAME = eco2

# RTL and bench change, applied to a copy
ECO_PATCH_DIR = eco/abort_flag
ECO_BENCH_DEFINES = OCE_IDCODE_VERSION=2
ECO_BENCH_RUNS =

# Gate-level patch on the released netlist
ECO_PATCH = eco/abort_flag/patch.toml
