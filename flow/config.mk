# Flow settings for tnr on ASAP7

TNR_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TNR_REPO_DIR := $(abspath $(TNR_FLOW_DIR)/..)

export DESIGN_NAME     = tnr
export DESIGN_NICKNAME = tnr
export PLATFORM        = asap7

# Design inputs
export SYNTH_NETLIST_FILES ?=
export TNR_SDC             ?= $(TNR_REPO_DIR)/constraints/tnr_func.sdc
export SDC_FILE             = $(TNR_SDC)

# Libraries: LVT, SLVT and the 64x256 macro
export ASAP7_USE_VT    ?= LVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the outline is sized from the netlist unless TNR_CORE_ROWS freezes it. It is
# frozen at release 1.0's 426 rows (die 234.36 x 117.18 um), so that revision 2 keeps the
# outline and the pins of release 1.3's abstract.
export TNR_UTILIZATION ?= 0.46
export TNR_CORE_ROWS   ?= 426
export TNR_OUTLINE_SCAN ?= 0
export TNR_CORE_MARGIN ?= 1.08
export TNR_STRIP       ?= 18
export TNR_KEEPOUT     ?= 10
export TNR_KEEPOUT_DENSITY ?= 0.5
export PRE_FLOORPLAN_TCL   = $(TNR_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(TNR_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TNR_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(TNR_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TNR_FLOW_DIR)/pdn.tcl

# Routing layers: signals and clocks on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: flops swapped after the floorplan, chains stitched after global placement
export TNR_SCAN ?= 1
ifeq ($(TNR_SCAN),1)
export POST_FLOORPLAN_TCL = $(TNR_FLOW_DIR)/scan_insert.tcl
endif

# Global placement
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export PRE_GLOBAL_PLACE_TCL    = $(TNR_FLOW_DIR)/guides.tcl
export POST_GLOBAL_PLACE_TCL   = $(TNR_FLOW_DIR)/global_place.tcl

# Spare cells (spares.tcl, after global placement): an island at the middle of each tile of
# at most TNR_SPARE_PITCH um, with TNR_SPARE_CELLS as kind, master and count, a tie-low and
# a tie-high, and TNR_SPARE_FLOPS scan flops. The islands within TNR_SPARE_CFG_REACH um of
# the register file's registers clock one of their flops on cfg_clk.
export TNR_SPARE_PITCH     ?= 20
export TNR_SPARE_CELLS     ?= nand NAND2xp5_ASAP7_75t_L 2 nor NOR2xp33_ASAP7_75t_L 2 inv INVx1_ASAP7_75t_L 2 \
	buf BUFx2_ASAP7_75t_L 1 aoi AOI21xp5_ASAP7_75t_L 1 oai OAI21xp5_ASAP7_75t_L 1 xor XOR2xp5_ASAP7_75t_L 1
export TNR_SPARE_TIE_LOW   ?= TIELOx1_ASAP7_75t_L
export TNR_SPARE_TIE_HIGH  ?= TIEHIx1_ASAP7_75t_L
export TNR_SPARE_FLOP      ?= SDFHx1_ASAP7_75t_L
export TNR_SPARE_FLOPS     ?= 2
export TNR_SPARE_CFG_REGISTERS ?= u_regs.*
export TNR_SPARE_CFG_REACH ?= 30

# Placement guides (guides.tcl): axi, luma_rows, current_rows. Off by default: the
# placer puts these groups in place unaided, and as fences they cost 30 to 57 ps.
export TNR_GUIDES        ?=
export TNR_GUIDE_DENSITY ?= 0.5

# Final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(TNR_FLOW_DIR)/layer_rc.tcl

# Clock tree, routing and later steps
include $(TNR_FLOW_DIR)/backend.mk
