# Layout settings of vieques_iommu_lanes1, by stage of the flow
# The hooks are the two-lane block's, except the macro and pin placement.

export DESIGN_NAME = vieques_iommu_lanes1
export PLATFORM = asap7
export DESIGN_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(DESIGN_DIR)/../..)
export SHARED_DIR = $(PROJECT_DIR)/flow
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_7m
export NUM_CORES = 6

# Libraries
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R \
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/vieques_iommu_func.sdc

# Floorplan
# 2:1 with the long edge south, planned at 62% utilization from the
# synthesized area scaled by the two-lane block's growth to routing: a core
# of 267.84 x 131.76 um, 488 rows, inside a ring of 2.16 um.
export DIE_AREA = 0 0 272.16 136.08
export CORE_AREA = 2.16 2.16 270.00 133.92
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(SHARED_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(SHARED_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_placement.tcl
export PDN_TCL = $(SHARED_DIR)/pdn.tcl
export POST_PDN_TCL = $(SHARED_DIR)/supply_pins.tcl

# Placement
# Cells are expected to fill about 39% of the core outside the macros.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(SHARED_DIR)/post_global_place.tcl

# Clock tree
export PRE_CTS_TCL = $(SHARED_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_DIR)/post_cts.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0
export SRAM_HOLD_ALLOWANCE = 15

# Routing
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_DIR)/pre_global_route.tcl

hooks = $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(PRE_MACRO_PLACE_TCL) $(MACRO_PLACEMENT_TCL) \
  $(PDN_TCL) $(POST_PDN_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PRE_GLOBAL_ROUTE_TCL)
missing_hooks = $(filter-out $(wildcard $(hooks)),$(hooks))
ifneq ($(missing_hooks),)
$(error missing hook scripts: $(missing_hooks))
endif

# Clock tree
# The level-10 and descriptor banks face north, so their clock pins lie at
# the core's top edge, 40 um or more from the nearest leaf buffer. Their
# clock copies stand beside the leaf as BUFx12f and drive the wire.
export SRAM_CLOCK_COPY_REACH = 30
export SRAM_CLOCK_COPY_CELL = BUFx12f_ASAP7_75t_L

# The lane's input register takes both request slots from the pins. Its
# clock gate hangs one buffer up the tree, so that its flops are clocked
# ahead of the mean arrival and the request inputs keep hold margin at FF.
export EARLY_CLOCK_GATES = u_lane0.u_input.u_payload_gate.u_cell
