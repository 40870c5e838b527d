# Tool commands of the build, included by the top Makefile
# gatesyn synthesizes, laypnr runs the stock flow's layout steps and eqcheck
# proves netlists against the RTL.

LAYPNR = /usr/local/bin/laypnr

# laypnr's hold repair pads ends that meet the margin narrowly, unless told
# to pad only those that miss. The layout hooks add these arguments to every
# hold repair.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Its setup repair sizes every cell of the block at once unless held to a few
# cells at a time, and may rebuild logic or move cells. The ECO stage's setup
# repair adds these arguments.
export SETUP_ECO_ARGS = -few_cells -skip_remap -skip_cell_moves
MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32

# Libraries of each corner, standard cells first
corner_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)

# Synthesis
# FLOW_DESIGN, FLOW_CONFIG, SYNTH_DIR and SYNTH_RTL name the block; the
# one-lane derivative's stages set them on make's command line.
FLOW_DESIGN ?= vieques_iommu
FLOW_CONFIG ?= flow/config.mk
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_RTL ?= rtl
SYNTH_NETLIST = $(SYNTH_DIR)/$(FLOW_DESIGN).v

define synthesize
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(PLATFORM_DIR) $(SYNTH_DIR) $(SYNTH_RTL) $(FLOW_DESIGN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# Layout
# The stock flow runs on laypnr from the synthesized netlist. Each stage
# starts from the saved database of the stage before, which -o keeps make
# from building again, and the netlist and constraints are placed where the
# flow's own synthesis would have written them.
FLOW_WORK = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(FLOW_DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(FLOW_DESIGN)/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

keep = $(foreach file,$(1),-o $(FLOW_RESULTS)/$(file))

define flow_floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/vieques_iommu_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) floorplan
endef

define flow_place
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) $(call keep,2_floorplan.odb 2_floorplan.sdc) place
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	  $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
endef

define flow_cts
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) $(call keep,3_place.odb 3_place.sdc) cts
endef

define flow_route
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) $(call keep,4_cts.odb 4_cts.sdc) route
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb
endef

# The router's database is kept as it was when the route stage ends, so that
# the ECO always starts from it and can be run again on its own. The ECO
# writes 5_route.odb, which a copy taken in the ECO stage would pick up again
# and repair twice.
define flow_eco
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_RESULTS) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  FUNC_SDC_FILE=constraints/vieques_iommu_func.sdc \
	  REPORTS_DIR=$(FLOW_REPORTS) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_init flow/eco.tcl \
	  > $(FLOW_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep -E "^ECO:|worst slack" $(FLOW_LOGS)/5_4_eco.log
endef

define flow_final
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) $(call keep,5_route.odb 5_route.sdc) finish
endef

# Hand-off views
# Each timing model comes from a session of its own, with one corner's
# libraries and one mode's constraints without the driving cells, which
# write_timing_model would count into every arc.
# VIEW_NAME names the files and the libraries.
define handoff_views
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(HANDOFF_SLOW_LIBS)"; else libs="$(HANDOFF_FAST_LIBS)"; fi; \
	    LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) LIBS="$$libs" SPEF=$(HANDOFF)/$(VIEW_NAME)_$$corner.spef \
	      SDC=$(HANDOFF_WORK)/model_$$mode.sdc VIEW=$(VIEW_NAME)_$${mode}_$$corner MODEL=$(HANDOFF)/$(VIEW_NAME)_$${mode}_$$corner.lib \
	      $(LAYPNR) -threads 4 -exit tools/handoff.tcl > $(HANDOFF_WORK)/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) ABSTRACT=$(HANDOFF)/$(VIEW_NAME).lef \
	  $(LAYPNR) -threads 4 -exit tools/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
endef

# Equivalence
# The reference and the netlist lose the scan outputs, and scan_en is held
# low, so that the netlist is compared in functional mode. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one below.
EQ_TOP ?= vieques_iommu
EQ_DIR ?= $(BUILD)/eqcheck
EQ_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.v) $(SYNTH_NETLIST))
EQ_RTL ?= rtl
EQ_STAGES ?= $(SYNTH_DIR)/stages

define prove_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(EQ_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(EQ_RTL)/vq_pkg.sv \
	  $(filter-out $(EQ_RTL)/vq_pkg.sv,$(sort $(wildcard $(EQ_RTL)/*.sv))) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --top $(EQ_TOP) --netlist $(EQ_NETLIST) --stages $(EQ_STAGES) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out $(EQ_DIR)
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

# Unknown-value check after reset, in the four-state simulator
XCHECK_TOP ?= vieques_iommu
XCHECK_BUILD ?= $(BUILD)/xcheck

define run_xcheck
	XCHECK_SOURCES=$(XCHECK_SOURCES) XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_TOP=$(XCHECK_TOP) XCHECK_BUILD=$(XCHECK_BUILD) \
	  bash tools/run_xcheck.sh
endef

# Global-route overflow
# Any overflow left by a global_route call of the route stage fails, unless
# signoff/pending lists it.
define check_overflow
	python3 tools/check_overflow.py $(FLOW_LOGS)/5_1_grt.log --pending signoff/pending
endef
