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

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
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
export LANE_UNITS            = ^u_(lanes|code|wipe|reader)_l[15]\.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/density.tcl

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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export TRUNK_LAYERS          = M5-M7
export PRE_RESIZE_TCL        = $(ROOT_DIR)/tools/trunk_layers.tcl
export PRE_CTS_TCL           = $(ROOT_DIR)/tools/trunk_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(ROOT_DIR)/tools/trunk_layers.tcl
