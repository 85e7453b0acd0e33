# Layout settings for serpens_csi, by stage

# Libraries
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Liberty flavours as synthesis maps them, the first also giving the flops and clock gates, and the
# cell views to read, which add the R flavour for its tap cell
VT_FLAVORS ?= L SL
LEF_FLAVORS ?= R L SL
SITE = asap7sc7p5t
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# Floorplan
CORE_UTILIZATION = 62
DIE_ASPECT = 1.5
# The outline frozen with the RTL: 62% of the core after the scan swap, with taps, at 1.5:1.
# Left empty, the floorplan sizes the die from the netlist by the two settings above.
DIE_SIZE = 302.832 201.96
CORE_MARGIN = 2.16
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
TOP_SUPPLY_LAYER = M9

# Scan twins, by flop master prefix
SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFHQx4:SDFHx4 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
SCAN_TIE_CELL = TIELOx1_ASAP7_75t_L
SCAN_INVERTER_CELL = INVx1_ASAP7_75t_L

# Macros
EST_BANK_MASTER = fakeram_256x128
EST_BANK_PATTERN = *u_ingress*u_bank*
COV_BANK_MASTER = fakeram7_64x256
COV_BANK_PATTERN = *u_cov_bank*
COEF_BANK_PATTERN = *u_coef_bank*
CHANNEL_TRACK_USE = 0.7
CHANNEL_MIN = 4.32
SOUTH_STRIP_MIN = 12.15
MACRO_HALO = 1.08
NORTH_MACRO_ORDER = cov cov cov coef

# Pins
ESTIMATOR_ORDER = flow/pins/estimator.order
UCI_ENCODER_ORDER = flow/pins/uci_encoder.order
PIN_LAYER_SOUTH = M5
PIN_LAYER_WEST = M4
SOUTH_PIN_PITCH = 0.96

# Power grid
RAIL_WIDTH = 0.018
M5_STRAP_WIDTH = 0.12
M5_STRAP_PITCH = 5.4
MACRO_M5_STRAP_PITCH = 4.32
MESH_WIDTH = 1.6
MESH_PITCH = 10.8

# Scan
SCAN_CHAINS = 16
SCAN_ASYNC_INPUTS = rst_n apb_rst_n
SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
SCAN_EN_BUFFER = BUFx4_ASAP7_75t_L
SCAN_EN_FANOUT = 24

# Placement
PLACE_DENSITY = 0.70

# Spare cells for metal-only fixes: one cluster in each square of about SPARE_PITCH um that is at
# least SPARE_MIN_ROW_SHARE rows, as MASTER*COUNT. The library has no two-input multiplexer, so AO22
# with an inverter stands for one. No spare flops: one with its clock tied is an unclocked endpoint.
SPARE_PITCH = 50
SPARE_MIN_ROW_SHARE = 0.15
SPARE_CELLS = NAND2x1_ASAP7_75t_L*8 NOR2x1_ASAP7_75t_L*8 NAND2x2_ASAP7_75t_L*2 NOR2x2_ASAP7_75t_L*2 \
	INVx2_ASAP7_75t_L*8 INVx4_ASAP7_75t_L*2 BUFx2_ASAP7_75t_L*6 BUFx4_ASAP7_75t_L*2 BUFx8_ASAP7_75t_L*1 \
	AOI21x1_ASAP7_75t_L*4 OAI21x1_ASAP7_75t_L*4 AOI22x1_ASAP7_75t_L*2 OAI22x1_ASAP7_75t_L*2 AO22x1_ASAP7_75t_L*3
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
SPARE_TIE_FANOUT = 8

# Clock trees, estimated on M5 and with leaf wires from M4 up. CLOCK_TREE = builder is the tree
# builder's own tree of releases 1.0 to 1.3 (flow/cts.tcl); planned is the trunk, root and taps of
# flow/cts_planned.tcl, balanced at the registers (run clock-02)
CLOCK_TREE = builder
CLOCK_WIRE_LAYER = M5
CLOCK_MIN_LAYER = M4
SRAM_CLOCK_LEAD = 50

# The tree builder's tree
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
# No BUFx4: the tree builder gave it nets of up to 100 um, which came near the 50 ps bound at SS.
CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_MAX_SKEW = 30
# Longest wire between two cells of the tree (um), also the pitch of the buffers that repeat the
# wire to a moved SRAM gate. Without it one 125 um wire inside a gated branch read 52.9 ps of slew
# at TT.
CTS_BUFFER_DISTANCE = 60
# Regional copies of the unit gates before the tree builder, by CTS_GATE_REGION_SPAN um of half
# perimeter (0: none). At the tree stage 90 um gave 369.3 ps of mean clk arrival against 401.9 ps
# without, and 40, 60 and 120 um gave 387.5, 398.6 and 385.7 ps: the builder's tree above the copies
# grows by a level for each doubling of its loads (runs/clock-03.rst). Off.
CTS_GATE_REGION_SPAN = 0
# Tree-stage study of one gate level (flow/cts.tcl); 0 in the flow
CTS_STUDY_ONE_GATE_LEVEL = 0
# apb_clk: planned is a root at its 97 registers' centroid driving leaves of up to APB_LEAF_SIZE
# (flow/apb_tree.tcl): 57.8 ps mean at SS on the final layout (flow-20). builder is the builder's four
# levels of releases 1.0 to 1.3, 101.9 ps (flow-17). Four leaves of 25: a BUFx12f drives 25 clock pins
# within a few um at about 24 ps.
APB_TREE = planned
APB_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
APB_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
APB_LEAF_SIZE = 25

# The planned tree
# Trunk from the pin to a root at the registers' centroid, repeated every CLOCK_TRUNK_PITCH um, and every
# level above the leaves on M6 and M7 at twice the width and spacing
CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_TRUNK_PITCH = 80
# Spine from the root: east along the trunk's row (east), or also north and south (cross)
CLOCK_SPINE = east
# Repeaters that feed a gate from a tap beyond CLOCK_BRANCH_SPAN
CLOCK_FEED_PITCH = 60
CLOCK_TRUNK_LAYERS = M6-M7
CLOCK_TRUNK_WIDTH = *2
CLOCK_TRUNK_SPACING = *2
# Branch level over the clock's own loads (gates, synchronizers), at most CLOCK_ROOT_FANOUT on the root
CLOCK_TOP_SIZE = 8
CLOCK_TOP_SPAN = 100
CLOCK_ROOT_FANOUT = 2
# Unit gates whose loads span more than CLOCK_REGION_SPAN um (half perimeter) get a copy for each
# region that fits; 0 keeps every gate whole
CLOCK_REGION_SPAN = 0
# 1: the group gates are copied by region too (run clock-03)
CLOCK_REGION_GROUPS = 0
# Subtrees below the clock pin's own loads: the tree builder's (builder), or levels built here (levels)
CLOCK_SUBTREES = builder
CLOCK_BUILDER_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_BUILDER_SKEW = 30
CLOCK_BUILDER_DISTANCE = 60
CLOCK_BUILDER_OPTIONS =
# Under a gate: one buffer beside it, branch levels of up to CLOCK_BRANCH_SIZE within CLOCK_BRANCH_SPAN um,
# and leaves of up to CLOCK_LEAF_SIZE registers within CLOCK_LEAF_SPAN um (half perimeter). No leaf
# buffer under BUFx12f, since a BUFx4 on a long leaf read 55 ps at SS.
CLOCK_GATE_BUFFER = BUFx24_ASAP7_75t_SL
# A gate with at most CLOCK_GATE_LEAVES leaves drives them itself, sized up to CLOCK_GATE_CELL
CLOCK_GATE_LEAVES = 2
CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_BRANCH_SIZE = 8
CLOCK_BRANCH_SPAN = 100
CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
CLOCK_LEAF_SIZE = 32
CLOCK_LEAF_SPAN = 50
# Leaves that land more than CLOCK_TRIM_TOLERANCE ps off the register mean take the nearest of these sizes
CLOCK_LEAF_SIZES = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CLOCK_TRIM_TOLERANCE = 6
# Slew at SS that a tap may reach when a load is hung on it, and a trimmed leaf, under the 50 ps bound
# with room for routing
CLOCK_SLEW_TARGET = 40
# Pads where no tap lands a gate's registers at the common target, about 14 ps each at SS: above the gate
# on the free-running clock (above), or below it, where the clock runs only while the gate is open (below)
CLOCK_PADS = above
CLOCK_PAD_BUFFER = BUFx4f_ASAP7_75t_SL
CLOCK_PAD_STEP = 16
CLOCK_PAD_LIMIT = 60

# Repairs after the tree, slow corner for setup and fast for hold. With the chains stitched along the
# tree, the routed layout reads hold within 1 ps of the repairs' aim, and the routed hold repair below
# takes what falls short.
SETUP_MARGIN = 0
HOLD_MARGIN = 11
# Delay cells for hold repair alone. DONT_USE bars them through its *xp* pattern, and only the hold
# repairs lift that bar, so setup repair never takes them.
HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Hold on the routed layout at FF, by OpenROAD's extraction: the +10 ps that the chip needs and 1 ps for
# the wires of the cells that the change adds
ROUTED_HOLD_MARGIN = 11

# Leakage recovery on the routed layout (flow/vt_recover.tcl): SLVT cells with at least
# RECOVER_SETUP_FLOOR + RECOVER_MIN_SPARE ps of setup slack at SS take their LVT twin, RECOVER_BATCH at a
# time, the most slack first, and keep it while they keep the floor. No endpoint may fall under the
# floor by it, nor lose slack where it was under already: the floor is the 15.9 ps of setup that
# release 1.4 keeps at SS and about 9 ps for the difference between this flow's extraction and
# sign-off's. One swap adds a few ps to a path at SS, so a cell needs 10 ps over the floor to be tried.
RECOVER_SETUP_FLOOR = 25
RECOVER_MIN_SPARE = 10
RECOVER_BATCH = 200

# Routing and fill
ROUTER_CPUS = 0-7
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Clock checks of the final layout: flop skew of clk, clock-path slew at the typical corner,
# and port registers within a share of the period or a fixed time of the flop mean (ps). The
# slew bound is sign-off's 60 ps at the registers less 10 ps, and holds at every pin of the tree.
CLOCK_SKEW_LIMIT = 60
CLOCK_SLEW_LIMIT = 50
PORT_OFFSET_PCT = 5
PORT_OFFSET_LIMIT = 30
# Mean register arrival at SS, the pin included, and every clk register within PORT_OFFSET_LIMIT of it
CLOCK_MEAN_LIMIT = 300
APB_CLOCK_MEAN_LIMIT = 70

# Hold cells of the final netlist, half the count of release 1.0
HOLD_BUFFER_LIMIT = 5427

# SLVT share of the final layout, at most release 1.3's, whose leakage at TT was 2.19 mW
FINAL_SLVT_LIMIT = 22.1
LEAKAGE_BEFORE = 2.19
# Clock group at TT on the workload: release 1.3's 5.965 mW less half of the 2.357 mW in its buffers
# above the leaves (run clock-01)
CLOCK_POWER_LIMIT = 4.79

# Floorplan check
UTILIZATION_TOLERANCE = 0.5
PLACED_UTILIZATION_MAX = 70
CHANNEL_DENSITY_MAX = 0.25

# Router threads, fixed so that runs compare
PNR_THREADS = 8
