# Layout settings of vieques_iommu, by stage of the flow

export DESIGN_NAME = vieques_iommu
export PLATFORM = asap7
export DESIGN_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PLATFORM_DIR = $(abspath $(DESIGN_DIR)/../build/platform/asap7_7m)
export NUM_CORES = 6

# Libraries
# LVT comes first and gives the flops, taps and fill. RVT holds the clock
# gates that the RTL instantiates and the ports' driving cell.
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so ours is made
# to win. As in synthesis, repair adds no RVT cell and no flop without a scan
# twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R \
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Synthesis
export SDC_FILE = $(DESIGN_DIR)/../constraints/vieques_iommu_func.sdc

# Floorplan
# The outline is 2:1 with the long edge south, sized at RTL freeze for 62%
# utilization from the routed area of the frozen RTL (39,031 um2 of cells,
# taps and macros): a core of 356.94 x 176.31 um, 653 rows, inside a ring of
# 2.16 um (8 rows).
export DIE_AREA = 0 0 361.26 180.63
export CORE_AREA = 2.16 2.16 359.10 178.47
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_placement.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/supply_pins.tcl

# Placement
# Standard cells fill about 36% of the core outside the macros. At a target
# density of 0.62 the fault router and the lanes packed the narrow rows under
# the south macros and left the corners empty, and global routing
# overflowed there (run record r7).
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl

# Clock tree
# Port budgets follow the built tree, so timing repair after the tree waits
# for the constraints to be read again in post_cts.tcl, which finds them
# under FUNC_SDC_FILE.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
# Hold is repaired to 0 ps after the tree and after global routing, and to
# 6 ps on the extracted routes in the ECO stage (run record r7). The SRAM
# inputs get their delay cells sized with 15 ps more, for the change in hold
# from the placement estimate to the routed clock.
export HOLD_SLACK_MARGIN = 0
export SRAM_HOLD_ALLOWANCE = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_global_route.tcl

# A hook that is missing or renamed stops the flow here, instead of leaving
# the stock step in its place.
hooks = $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(PRE_MACRO_PLACE_TCL) $(MACRO_PLACEMENT_TCL) \
  $(PDN_TCL) $(POST_PDN_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PRE_GLOBAL_ROUTE_TCL)
missing_hooks = $(filter-out $(wildcard $(hooks)),$(hooks))
ifneq ($(missing_hooks),)
$(error missing hook scripts: $(missing_hooks))
endif
