# Paulownia-FBC flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = paulownia_fbc
export DESIGN_NICKNAME = paulownia_fbc
export PLATFORM = asap7

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES)
export FBC_FLOW_DIR = $(FLOW_DIR)

# Constraints, read from the project's root. The flow unsets SDC_FILE after
# synthesis, so later stages find it under a name of their own.
export FBC_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE = $(FBC_SDC_FILE)

# Macros
MACRO_NAMES = fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at the slow corner, repair sees slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out. DFFHQx4 has no scan twin, so flops map to DFFHQN, which the
# scan swap replaces with SDFH. The platform sets its own list after this
# file, hence the override.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
# LVT comes first, so flops, clock buffers and the mapped logic are LVT. SLVT
# is loaded for timing repair only and barred from the Yosys step, whichever
# make call happens to run it.
export ASAP7_USE_VT = LVT SLVT
override export DONT_USE_CELLS = $(DONT_USE) $(if $(filter do-yosys,$(MAKECMDGOALS)),*_ASAP7_75t_SL)
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synthesis.tcl
export SYNTH_HIER_SEPARATOR = /
export POST_SYNTH_TCL = $(FLOW_DIR)/synthesis_check.tcl

# Floorplan
# Outline fixed at the RTL freeze (doc/specification.rst). The floorplan
# stops when the netlist fills the core outside the utilization window.
export DIE_AREA = 0 0 178.038 111.240
export CORE_AREA = 2.160 2.160 175.878 109.080
export FBC_UTILIZATION_WINDOW = 0.535 0.545
export FBC_HALO = 2.0
export FBC_CHANNEL = 20.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = $(FBC_HALO) $(FBC_HALO)
export MACRO_ROWS_HALO_X = $(FBC_HALO)
export MACRO_ROWS_HALO_Y = $(FBC_HALO)
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_grid_check.tcl

# Routing layers: signals on M1 to M7, supplies up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_placement_check.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Spare cells
# One cluster at each point of a 7 by 4 grid over the core, moved clear of
# the macros, so that every register is within 30 um of one. Each
# holds 18 gates and flops whose inputs are tied low, and two tie cells.
# The doc/specification.rst section on spare cells derives the mix and the
# count (560 cells, 1.05% of release 1.1's placed cells).
export FBC_SPARE_GRID = 7 4
export FBC_SPARE_CLEARANCE = 4.0
export FBC_SPARE_TIE = TIELOx1_ASAP7_75t_L
export FBC_SPARE_CELLS = INVx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 \
	NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 \
	OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 \
	BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2

# Scan
# After the tree, each chain is stitched again leaf by leaf, latest clock
# first, taking the nearest leaf within FBC_SCAN_TOLERANCE ps (slow corner)
# of the latest left.
export FBC_SCAN_CHAINS = 16
export FBC_SCAN_TOLERANCE = 5

# Clock tree
# Clock wires are estimated and routed on M5 to M7, whose resistance is about
# a third of the platform's clock-wire estimate. The tree is built of
# BUFx12f and BUFx16f buffers in SLVT, which cut the insertion delay from
# 346 to 301 ps against LVT for about 300 cells, from a root buffer at the
# northwest clk pin. Leaf clusters of 20 registers within 30 um keep the
# leaf wires short, and so the late port registers in the window. The SRAM
# clock pins are taken off before the tree is built and given buffers of
# their own after.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FBC_CLOCK_LAYER = M5
export FBC_CLOCK_LAYERS = M5-M7
export FBC_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL
export FBC_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# No register further than this (um, from its leaf buffer): the post-tree
# script moves or rebuffers those that the tree builder leaves further out
export FBC_CLOCK_LEAF_REACH = 40

# Timing repair after the tree runs in the post-tree script, once the
# constraints are read again with the tree built. Port registers more than
# FBC_PORT_WINDOW ps ahead of their clock's mean arrival get one FBC_DELAY_CELL
# (about 35 ps at the slow corner) on their clock pin, which keeps them inside
# the 25 ps that the port budgets allow.
#
# Hold is repaired at the fast corner after the tree to FBC_HOLD_MARGIN and
# after global route to FBC_GRT_HOLD_MARGIN, and the ECO lifts what is left
# under 5 ps on the extracted layout. Each margin is the fall in hold slack
# from that stage's estimate to the extracted layout that 99% of the
# endpoints stay within, measured on release 1.0 (runs/hold_margin.rst):
# 9.4 ps from the post-tree repair's own view, both corners loaded, and 6.0 ps
# from the global-route estimate at the fast corner alone. The ECO's margin
# is added once, on extraction, where it costs a few dozen cells.
export SKIP_CTS_REPAIR_TIMING = 1
export FBC_PORT_WINDOW = 20

# Port registers more than FBC_PORT_LATE ps behind the mean are moved to an
# earlier leaf net within FBC_PORT_REACH um before the repair. On release
# 1.1 the late port registers came out 2.1 to 5.3 ps later at the slow
# corner from the post-tree estimate to extraction, and the repair moved
# arrivals by up to 3 ps, so 15 ps keeps them inside the 25 ps window.
export FBC_PORT_LATE = 15
export FBC_PORT_REACH = 20
export FBC_DELAY_CELL = BUFx2_ASAP7_75t_L
export FBC_HOLD_MARGIN = 10
export FBC_GRT_HOLD_MARGIN = 6

# No hold repair may take a path's setup slack at the slow corner below 5%
# of the period. A delay cell on an input port's path before its fanout
# split took 76 ps from its setup paths in one trial, which then signed off
# at +43.9 ps.
export FBC_SETUP_FLOOR = 59

# The post-tree repair keeps FBC_SETUP_ALLOWANCE ps above that floor, since
# its estimate read setup up to 16.8 ps better than extraction on release
# 1.1 (every endpoint under 150 ps after the tree). The global-route
# estimate read every such endpoint 6.5 ps or more worse than extraction,
# so the floor stands there and in the ECO as it is.
export FBC_SETUP_ALLOWANCE = 17

# Hold repair delay cells, each with its least fast and most slow delay in
# ps into 0.36 to 1.44 fF (Liberty, LVT). The platform bars the HB cells with
# every other *xp* cell. Per ps of hold at the fast corner, HB4xp67 takes
# 0.0034 um2 against BUFx2's 0.0060, and one cell where BUFx2 takes three.
export FBC_HOLD_CELLS = HB1xp67_ASAP7_75t_L 11 28 HB4xp67_ASAP7_75t_L 29 64

# Global route
# M2 carries the M1 pin escapes beside its own rails, and with one
# adjustment of 0.25 on every layer it took half the demand while M5 to M7
# stayed below 15%. The detailed router then left 28,000 violations after its
# first pass, most of them on M2. The adjustments below move demand from M2
# and M3 to M4 to M6.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_check.tcl
export FBC_LAYER_ADJUSTMENTS = M2 0.6 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# Detailed route, antennas and fill
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Timing ECO after detailed route, on extracted parasitics with each mode and
# corner measured alone: hold buffers where the fast corner is under 5 ps in
# either sign-off mode, which leaves room for the few ps by which a chip's
# flat timing reads hold worse than the block alone
export FBC_ECO_TCL = $(FLOW_DIR)/eco.tcl
export FBC_ECO_HOLD_MARGIN = 5
export FBC_ECO_ROUNDS = 3
export FBC_ECO_CONSTRAINTS = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
