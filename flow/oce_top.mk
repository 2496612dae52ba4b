# Top flow settings, by stage

export DESIGN_NAME = oce_top
DESIGN_JSON = designs/oce_top.json
LEVEL_DIR = flow/top
FLOW_SDC = flow/sdc/oce_top_flow.sdc
# clk in ps, in every mode but scan shift
export CORE_CLOCK_PERIOD = 943

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS = R L SL
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES = $(foreach vt,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
export MACRO_MASTERS = fakeram_256x64
export PARTITION_MASTER = oce_part
PARTITION_LEVEL = oce_part
PARTITION_RESULTS = $(FLOW_BUILD)/$(PARTITION_LEVEL)
export PARTITION_LEF = $(abspath $(PARTITION_RESULTS)/oce_part.lef)
export PARTITION_LIB = $(abspath $(PARTITION_RESULTS)/oce_part_ss.lib)
export MACRO_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_LEF)
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(PARTITION_LIB)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Synthesis
# The partition stays a black box in synthesis, and its abstract and timing
# model join at layout.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
export SYNTH_EFFORT = medium
export SLVT_MAX_PERCENT = 32
export SYNTH_BLACKBOXES = $(PARTITION_MASTER)
export SYNTH_MACRO_LIB_FILES = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_INCLUDE_DIRS =
# The revision cells: each bit's unused tie stays for a later metal change.
export SYNTH_DONT_TOUCH = u_tap.u_revision_*.u_*

# Floorplan
export PARTITION_INSTANCES = u_part_xi u_part_xq u_part_yi u_part_yq
export PIN_STRIP_WIDTH = 4.32
export CORE_MARGIN = 1.08
export CORE_MARGIN_SOUTH = 0.54
export WEST_PORT_PATTERNS = reg_* scan_* tck tms tdi tdo trst_n
export CHANNEL_FREE_NETS = clk
export PARTITION_CHANNEL = 2.16
# A strip of rows along the north edge, above the partitions, for the detector ports' buffers
export NORTH_STRIP = 4.32
# The channel's signals run on M4 and M6, 20.8 and 15.6 tracks per um of height.
# Half of them are left for the clock trunk, the repeaters' pins and the straps.
export SOUTH_CHANNEL_TRACKS_PER_UM = 36.4
export SOUTH_CHANNEL_TRACK_USE = 0.5
export SOUTH_CHANNEL_MIN = 10.8
export TOP_LOGIC_UTILIZATION = 55
export STRIP_ASPECT = 5
export TAP_HISTORY_INSTANCE = u_tap_history.*
export REF_STORE_INSTANCE = u_ref_store.*
export TOP_MACRO_GAP = 25.92
# The channel's mouths into the top logic, kept free by the global placer
export CHANNEL_MOUTH_WIDTH = 8.64
# Region of the TAP's registers in the south-west corner of the top logic
export TAP_REGION_WIDTH = 43.2
export TAP_REGION_HEIGHT = 25.92
export TAP_REGION_PATTERN = u_tap.*
# Revision cells, from the TAP region's south-west corner
export REVISION_OFFSET_X = 4.32
export REVISION_OFFSET_Y = 12.96
# The outline steps by common multiples of the site, row and M2 to M6 track
# pitches, so that the partition's pins fall on the top's tracks.
export OUTLINE_GRID_X = 2.16
export OUTLINE_GRID_Y = 4.32
# M4 track pitch, which the macros' pins follow
export MACRO_TRACK_PITCH = 0.048
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 1.08
# Room in front of the macro pins for about five hold buffers on each input
export MACRO_PIN_STRIP_WIDTH = 3.24
export MACRO_PIN_STRIP_DENSITY = 40
export EDGE_PIN_LAYER = M5
export WEST_PIN_LAYERS = M4 M6
export WEST_PIN_PITCH = 0.576
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export SCAN_CHAINS = 32
export PARTITION_CHAINS = 8
export SCAN_SWAP_PATTERN = DFF*
export SCAN_TWIN_MAP = DFFHQN SDFH DFFLQN SDFL
export SCAN_EXCLUDE_CLOCKS = tck
# SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1.
export SCAN_TWIN_AREA_RATIO = 1.25
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_COLUMN_WIDTH = 4.32
export SCAN_NOT_LAST = *stage_first*
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export CORE_CLOCK_PORT = clk
export PARTITION_SCAN_LISTING = $(abspath $(PARTITION_RESULTS)/scan_chains.txt)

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
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 8.64
# M8 and M9: 2 um straps (the deck's widest) 1 um apart (its spacing for wide metal),
# VDD and VSS alternating, a third of each layer for each rail. The V8 arrays stop at
# 8 x 8 cuts a crossing; full arrays would add about a million cuts for little.
export PDN_M8_WIDTH = 2.0
export PDN_M8_SPACING = 1.0
export PDN_M8_OFFSET = 1.5
export PDN_M9_WIDTH = 2.0
export PDN_M9_SPACING = 1.0
export PDN_M9_OFFSET = 1.5
export PDN_M8_M9_CUTS = 8
# Over the partitions, where the top routes no signals, M7 carries their current up to
# M8 at four times the core's density: with the core's M7 alone (0.544 um, the widest
# the layer takes, every 8.64 um) and 4 x 4 V8 arrays the drop was 2.35%.
export PDN_PARTITION_M7_PITCH = 2.16
export PDN_MACRO_HALO = 1.08
export PDN_M6_M7_CUT_PITCH = 0.078
export PDN_M8_M9_CUT_PITCH = 0.114

# Placement
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*
export PLACE_DENSITY = 0.6
export PLACE_SEED = 1
# Spare cells, in groups on a grid after the global placement. A group can serve a metal fix
# within one pitch of wire at the slow corner (specification, section "Spare cells").
export SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 19.44
export SPARE_MIN_RUN = 2.16
export SPARE_DENSE_PATTERNS = u_solver.* u_tap.* u_mbist.*
export CLOCK_WIRE_LAYER = M5
# For the congestion estimate after placement
export ROUTING_LAYER_ADJUSTMENT = 0.3
export REPORT_PATH_COUNT = 20
TIMING_MODES = func capture mbist shift tap

# Picture
export PICTURE_RESOLUTION = 0.1

# Clock tree and repair
# Stages from the clock tree on time the slow corner for setup and the fast one for
# hold, in one session, each corner with the partition's view of its own.
export FAST_LIB_FILES = $(foreach vt,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz) $(PARTITION_FAST_LIB)
PARTITION_FAST_LIB = $(abspath $(PARTITION_RESULTS)/oce_part_ff.lib)
# The partition's slow view goes with the slow cells, and the memories' typical view serves both.
# These stages run on eight threads.
STAGE_ENV = THREADS=8 LIB_FILES="$(LIB_FILES) $(PARTITION_LIB)" MACRO_LIB_FILES="$(SYNTH_MACRO_LIB_FILES)"
CTS_SCRIPT = flow/top/cts.tcl
export CLOCK_PORTS = clk reg_clk tck
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# Detector inputs that keep a delay cell for hold at the fast corner (glob patterns)
export DETECTOR_INPUT_BUFFER = HB2xp67_ASAP7_75t_R
export DETECTOR_DELAY_PORTS =
export MACRO_CLOCK_PINS = clk
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
# Sign-off holds clock pins to 60 ps at the typical corner; the tree is built to
# that at the slow one.
export CTS_MAX_SLEW = 60
export CTS_MAX_SKEW = 30
# Clock tree cells: the partition's own tree is built of SLVT buffers, and the top's
# takes the same, so that both scale alike between the corners.
export CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# From the partition's clock pin to the mean of its port registers, slow and fast, in ps,
# by flat timing of the frozen partition (run r06), for the clock stage's report
export PARTITION_PORT_LATENCY = 117.9 75.5
# Buffers at each partition's clock pin: with none, XI and YQ came 14 and 19 ps early at
# the slow corner (run r09), and one brought XQ and YI within 4 ps at both corners. On the
# layout of run r30, with none at XI and XQ and one at YI and YQ, every partition's port
# registers came 27 ps before the top's mean at the slow corner and 7 ps at the fast one
# by flat timing, so each partition takes one more.
export PARTITION_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export PARTITION_CLOCK_BUFFERS = u_part_xi 1 u_part_xq 1 u_part_yi 2 u_part_yq 2
export CLOCK_GATE_PATTERN = ICG*
# Registers that carry bist_mode, at the top and in each partition, whose slacks flat timing
# reports in the modes that time them as data
BIST_MODE_CARRIERS = u_bist_mode_sync.stage_* u_link_*.bist_mode_out* u_ref_store.bist_mode_q* u_tap_history.bist_mode_q*
PARTITION_BIST_MODE_CARRIERS = bist_mode_q*
# Clock latency check on flat timing: the partitions' clock, reset and scan enable pins
# reach every register and are no port paths. The bound is the specification's.
LATENCY_SKIP_PORTS = clk rst_n scan_en
CLOCK_LATENCY_BOUND = 15
# The tree's rule on the upper half of its levels only: with the partitions over half the
# core, the builder would widen every level and the nets into the partitions, whose clock
# pins sit in gcells of five tracks at the channel's edge, and those overflowed.
CTS_NDR = half
export SETUP_MARGIN = 10
export HOLD_MARGIN = 8
# Hold margin of the routed repair, in ps
export ROUTED_HOLD_MARGIN = 2
# Hold buffers must stay under 10% of the cell area.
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
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The partition's own layout fills its four instances.
export GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath $(PARTITION_RESULTS)/final.gds)
# The kit's memories have no layout; the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY = fakeregfile_.*|fakeram.*
