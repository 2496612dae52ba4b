# Partition flow settings, by stage

export DESIGN_NAME = oce_part
DESIGN_JSON = designs/oce_part.json
LEVEL_DIR = flow/part
FLOW_SDC = flow/sdc/oce_part_flow.sdc
# clk in ps, in every mode but scan shift
export CORE_CLOCK_PERIOD = 943

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS = R L SL
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
export LIB_FILES = $(call corner_libs,SS)
MACRO_MASTERS = fakeregfile_64x64
export MACRO_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Synthesis
# DFFHQx4 and the other flops without a scan twin are barred, so that every
# register can be swapped to SDFH after the floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export SYNTH_EFFORT = medium
export SLVT_MAX_PERCENT = 32
export SYNTH_BLACKBOXES =
export SYNTH_INCLUDE_DIRS =
export SYNTH_DONT_TOUCH =

# Floorplan
export CORE_UTILIZATION = 52
# Die width and height in um where the outline is fixed; empty derives the width from the netlist
export FIXED_DIE_SIZE =
export HISTORY_MACRO_REGEXP = history
export MACRO_STACK_GAP = 1.08
export SOUTH_LOGIC_HEIGHT = 2.16
export CORE_MARGIN_Y = 1.08
# The outline steps by common multiples of the site, row and M2 to M6 track
# pitches, so that the partition's pins fall on the top's tracks.
export OUTLINE_GRID_X = 2.16
export OUTLINE_GRID_Y = 4.32
# M4 track pitch, which the macros' pins follow
export MACRO_TRACK_PITCH = 0.048
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.54
# Room in front of the macro pins for about five hold buffers on each input
export MACRO_PIN_STRIP_WIDTH = 3.24
export MACRO_PIN_STRIP_DENSITY = 40
export EDGE_PIN_LAYER = M5
export EDGE_PIN_MARGIN = 10.8
export SOUTH_PIN_PITCH = 0.48
export SCAN_PIN_LAYER = M3
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 8
export PARTITION_INSTANCES =
export SCAN_SWAP_PATTERN = DFFHQNx*
export SCAN_TWIN_MAP = DFFHQN SDFH
export SCAN_EXCLUDE_CLOCKS =
# SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1.
export SCAN_TWIN_AREA_RATIO = 1.25
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_COLUMN_WIDTH = 4.32
export SCAN_NOT_LAST = *stage_first*
export LOCKUP_CELL = DLLx1_ASAP7_75t_R

# Power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 4.32
export PDN_M5_OFFSET = 1.08
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 4.32
export PDN_M6_OFFSET = 1.08
export PDN_MACRO_HALO = 0.54
export PDN_MACRO_M5_PITCH = 0.864
export PDN_MACRO_M5_OFFSET = 0.54

# Placement
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1
# Spare cells, in groups on a grid after the global placement. A group can serve a metal fix
# within one pitch of wire at the slow corner (specification, section "Spare cells").
export SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 19.44
export SPARE_MIN_RUN = 2.16
export SPARE_DENSE_PATTERNS = g_lane* u_ls_accum.*
export CLOCK_WIRE_LAYER = M5
# For the congestion estimate after placement
export ROUTING_LAYER_ADJUSTMENT = 0.3
export REPORT_PATH_COUNT = 20
TIMING_MODES = func capture mbist shift

# Clock tree and repair
# Stages from the clock tree on time the slow corner for setup and the fast one
# for hold, in one session.
export FAST_LIB_FILES = $(call corner_libs,FF)
export CLOCK_PORTS = clk
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export MACRO_CLOCK_PINS = rclk wclk
# Each macro's two clock pins load 50 fF.
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
# Sign-off holds clock pins to 60 ps at the typical corner; the tree is built to
# that at the slow one.
export CTS_MAX_SLEW = 60
# Port registers must stay within 30 ps of the mean arrival.
export CTS_MAX_SKEW = 30
# Each output port that shares its net with logic inside gets a buffer of its own, so that the
# top's load does not time the paths inside. Without it the scan_out[6] net also fed a collar's
# expected register, and the top's lighter load made that mbist hold path 50 ps shorter in place
# than alone; on the grade's first layout scan_out[0] did the same to bist_cmd_write_q by 9.6 ps.
export PORT_ISOLATION = 1
export SETUP_MARGIN = 10
# The top reads hold inside the partition a few ps worse than the partition alone.
export HOLD_MARGIN = 8
# Hold buffers must stay under 10% of the cell area; the repair warns past this share of cells.
export HOLD_BUFFER_PERCENT = 10
export HOLD_BUFFER_PATTERN = hold*

# Decaps after the tree and its repair: half of each gap, keeping 0.54 um free at both
# ends for routed repair
export DECAP_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
export DECAP_FILL = 0.5
export DECAP_KEEP = 0.54
export DECAP_MIN_GAP = 1.62

# Routing
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Fillers and GDS
# Each threshold flavour has its own implant, so each has its own fillers.
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit's register files have no layout; the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY = fakeregfile_.*

# Abstract and timing views
# Each corner's view is written in a session of its own from an SDC without
# port drivers, since a session with several corners gives every view the slow
# clock-to-output, and a driver on the clock port adds its delay to every arc.
export VIEW_CORNERS = ss tt ff
VIEW_LIB_FILES_ss = $(call corner_libs,SS)
VIEW_LIB_FILES_tt = $(call corner_libs,TT)
VIEW_LIB_FILES_ff = $(call corner_libs,FF)
export VIEW_SDC = $(abspath flow/sdc/oce_part_view.sdc)

# Picture
export PICTURE_RESOLUTION = 0.05
