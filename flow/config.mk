# ============================================================================
# config.mk
# Layout flow settings for amphibole_acq on ASAP7
# ============================================================================

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = amphibole_acq
export DESIGN_NICKNAME     = amphibole_acq

ACQ_NETLIST               ?= $(ROOT_DIR)/build/synth/amphibole_acq.v
export SYNTH_NETLIST_FILES = $(ACQ_NETLIST)
export SDC_FILE            = $(ROOT_DIR)/constraints/amphibole_acq.sdc

# LVT is the base flavour; SLVT is offered beside it.
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

MACRO_NAMES                = fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Setup is repaired at SS and hold at FF.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/outline.mk

# The stock flow clears DIE_AREA and CORE_AREA after the floorplan, so the
# later scripts read these copies.
export OUTLINE_DIE         = $(DIE_AREA)
export OUTLINE_CORE        = $(CORE_AREA)

export FOOTPRINT_TCL       = $(FLOW_DIR)/footprint.tcl
export REVISION_BITS       = 16
export PIN_ORDER_FILE      = $(FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_KEEPOUT       = 2
export MACRO_CHANNEL       = 10

export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE        = 25
export ROW_MIN_WIDTH       = 14

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export BUMP_PITCH          = 50

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The lane registers and their logic fill about half of the lane region, and
# the placer's target keeps every bin near that share (LANE_DENSITY percent).
export PLACE_DENSITY         = 0.55
export LANE_DENSITY          = 55

# The snapshot readers stay outside the region. Their word registers and bank
# select take all 2,560 macro outputs, which the router could not carry past
# the notch corner to the lanes, so only their 4-bit samples cross it.
export LANE_UNITS            = ^u_(lanes|code|wipe)_l[15]\.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/density.tcl

# The snapshot word registers with their bank select, and the capture's
# write registers, sit in a strip along the north edge of the snapshot array
# (READ_STRIP_HEIGHT um), where the macro channels open.
export READ_UNITS            = ^u_(reader_l[15]\.word|capture\.write_data)
export READ_STRIP_HEIGHT     = 20

# Timing-driven placement may weight nets but not change the netlist, because
# its repair strung long buffer chains along the snapshot read select.
# Timing is repaired once the cells are legal (3_6_place_repair_timing).
export GPL_KEEP_OVERFLOW     = 0

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS           = 16
export STALL_TRUNK_ROOT      = BUFx16f_ASAP7_75t_L
export STALL_TRUNK_BUFFER    = BUFx12f_ASAP7_75t_L
export STALL_TRUNK_INVERTER  = INVx11_ASAP7_75t_L
export STALL_TRUNK_COUNT     = 16
export STALL_TRUNK_BRANCHES  = 4

# Spare cell clusters stand on a grid of SPARE_PITCH um, so that every logic
# cell has one within SPARE_REACH um. Each cluster holds the kinds below
# (name:master:count), a tie-low cell for their inputs and a free tie-high.
export SPARE_PITCH           = 30
export SPARE_REACH           = 25
export SPARE_CLOCK           = clk_core
export SPARE_MIX             = flop:SDFHx1_ASAP7_75t_L:3 \
                               nand2:NAND2x1_ASAP7_75t_L:4 \
                               nor2:NOR2x1_ASAP7_75t_L:4 \
                               aoi21:AOI21x1_ASAP7_75t_L:2 \
                               oai21:OAI21x1_ASAP7_75t_L:2 \
                               aoi22:AOI22x1_ASAP7_75t_L:1 \
                               xor2:XOR2x1_ASAP7_75t_L:1 \
                               ao22:AO22x1_ASAP7_75t_L:2 \
                               inv1:INVx1_ASAP7_75t_L:4 \
                               inv4:INVx4_ASAP7_75t_L:1 \
                               buf2:BUFx2_ASAP7_75t_L:2 \
                               buf4:BUFx4_ASAP7_75t_L:1 \
                               hold:HB1xp67_ASAP7_75t_L:3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree of BUFx12-class cells a clock. The macros' clock gates and the
# spare flops are hung on register leaves after it is built (pre_cts.tcl,
# post_cts.tcl); each macro clock gate is swapped to a strong one that drives
# the channel wire to its macro. The tree
# builder spends skew on setup up to its bound, and routing through the
# crowded read strip added up to 60 ps more to the branch it had made late,
# so the bound is 25 ps, well below the 60 ps of the specification.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CLOCK_TREE_TCL         = $(ROOT_DIR)/tools/clock_tree.tcl
export CLOCK_WIRE_LAYER       = M5
export MACRO_CLOCK_PORT       = clk_core
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF           = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW           = 25
export CTS_MAX_SLEW           = 45
export MACRO_CLOCK_GATE       = ICGx5_ASAP7_75t_L
export MACRO_GATE_RAIL_SPACE  = 20
export MACRO_GATES_PER_NET    = 2

# Each macro clock gate is fed by a buffer of its own, set down on a
# register tree net within MACRO_FEED_REACH um that the timer picks
# (post_cts.tcl): the macro's clock is to arrive MACRO_CLOCK_TARGET ps after
# the mean register at SS, within MACRO_CLOCK_BAND ps where the nets allow.
# A gate on a leaf's input net clocked its macro 26 to 190 ps late, which
# took the reads' setup margin. At the fast grade the reads from the L5
# snapshot banks bound setup with the target at 20 ps (+15.3 ps in trial
# G2), while writes into the macros kept over 45 ps, so the target is 5 ps.
export MACRO_FEED_BUFFER      = BUFx12f_ASAP7_75t_L
export MACRO_FEED_REACH       = 100
export MACRO_FEED_ROUNDS      = 5
export MACRO_CLOCK_TARGET     = 5
export MACRO_CLOCK_BAND       = 15

# Port budgets follow the tree, so the constraints are read again once it
# stands, and timing is repaired then (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export ACQ_SDC                = $(ROOT_DIR)/constraints/amphibole_acq.sdc

# Hold is repaired at FF with a margin for the difference between the
# estimate and extraction at each corner.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4
export TRUNK_LAYERS           = M5-M7
export TRUNK_LAYERS_TCL       = $(ROOT_DIR)/tools/trunk_layers.tcl
export PRE_RESIZE_TCL         = $(TRUNK_LAYERS_TCL)
export PRE_GLOBAL_ROUTE_TCL   = $(TRUNK_LAYERS_TCL)

# The notch's obstruction is cleared in front of the pins on its edges.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/notch_clearance.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Margins of the timing repair on the routed database (flow/eco.tcl), in ps.
# Setup is mended on the paths under 40 ps. With 30 ps, a read from an L5
# snapshot macro came out at 26.8 ps in sign-off. Hold is mended on the ends
# under 11 ps on extracted parasitics, and only on those (HOLD_REPAIR_TCL),
# so that sign-off keeps release 1.1's +8.3 ps at FF: trial G2 held +7.7 ps
# with no margin, and sign-off read up to 2 ps less than the ECO's last
# extraction. Writes into the macros, whose clocks arrive up to 45 ps after
# the registers', take a hold uncertainty of 30 ps in place of 8 ps for the
# repair. The trial E38 of release 1.2, which kept 14 ps beyond the 8 ps,
# and the fast grade's first build G6, which kept 22 ps, each lost it to the
# routing of the repairs and held 0.04 ps short and 8.2 ps in sign-off.
export ECO_SETUP_MARGIN           = 40
export ECO_HOLD_MARGIN            = 11
export ECO_MACRO_HOLD_UNCERTAINTY = 30
export HOLD_REPAIR_TCL            = $(ROOT_DIR)/tools/hold_repair.tcl

# Percent of the slew limit kept in hand by the last design rule repair
export ECO_SLEW_MARGIN            = 15

# Hold buffers come out of paths under ECO_TRIM_SETUP ps of setup slack
# while ECO_TRIM_HOLD ps of hold slack stays, which leaves room for the
# extraction and for a top's flat timing.
export ECO_TRIM_SETUP             = 30
export ECO_TRIM_HOLD              = 20

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis of the final report, so they get the extraction rules' values.
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/pre_final_report.tcl
export SKIP_REPORT_METRICS    = 1
