# Vieques-IOMMU build: technology, synthesis, layout, checks and hand-off

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow

BUILD = build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(CURDIR)/$(BUILD)/platform/asap7_7m
STAMPS = $(BUILD)/stamps
HANDOFF = $(BUILD)/handoff

# Release 1.5 sources
# rtl/ and tb/ hold release 1.1's RTL and testbench, frozen, and eco/ the
# patches of releases 1.2 and 1.3. The sources of both blocks are a copy
# with those patches and release 1.5's applied in order.
SRC = $(BUILD)/src
SOURCE_PATCHES = $(foreach dir,eco/stale_status eco/keep_snapshot patches/release_1_5,$(dir)/rtl.patch $(dir)/tb.patch)
SYNTH_RTL = $(SRC)/rtl
EQ_RTL = $(SRC)/rtl

include tools/flow.mk

.PHONY: technology synth floorplan place cts route eco final flow early equivalence bench signoff lanes1-signoff handoff \
  lanes1 test-router xcheck checks picture hold-cells test-schedule

# Content hashes
# A stage runs again only when the content of its inputs changes or its
# result is missing. Its key covers its own inputs and the key of the stage
# before, so a change reaches every later stage.
# $(call stage,NAME,STAGE BEFORE,INPUTS,RESULT)
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { cat $(STAMPS)/$(2).key 2>/dev/null || true; \
	  for file in $(3); do echo "$$file"; cat "$$file" 2>/dev/null || true; done; } \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ -e $(4) ] && [ "$$key" = "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1).key; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory run-$(1); \
	  echo "$$key" > $(STAMPS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(STAMPS)/times.log; \
	fi
endef

RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/vieques_iommu_func.sdc
FLOOR_HOOKS = $(addprefix flow/,floorplan.tcl pin_order.tcl pins.tcl scan_replace.tcl macro_placement.tcl pdn.tcl supply_pins.tcl)

# Stages
.PHONY: sources run-sources

sources:
	$(call stage,sources,,$(RTL) $(wildcard models/*.sv tb/*) $(SOURCE_PATCHES),$(SRC)/tb/runs.txt)

run-sources:
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl models tb $(SRC)/
	for patch in $(SOURCE_PATCHES); do patch -s -p1 -d $(SRC) < $$patch; done

technology:
	$(call stage,technology,,scripts/derive_technology.py,$(PLATFORM_DIR)/manifest.txt)

# Synthesis reads only the patched RTL, so a testbench patch leaves the
# layout alone.
synth: technology sources
	$(call stage,synth,technology,tools/synth.tcl $(FUNC_SDC) $(RTL) $(filter %/rtl.patch,$(SOURCE_PATCHES)),$(SYNTH_NETLIST))

floorplan: synth
	$(call stage,floorplan,synth,flow/config.mk tools/flow.mk $(FLOOR_HOOKS),$(FLOW_RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,floorplan,flow/scan_stitch.tcl,$(FLOW_RESULTS)/3_place.def)

cts: place
	$(call stage,cts,place,flow/cts.tcl flow/post_cts.tcl flow/hold_sram.tcl,$(FLOW_RESULTS)/4_cts.odb)

route: cts
	$(call stage,route,cts,flow/hold_sram.tcl,$(FLOW_RESULTS)/5_route.odb)

# The ECO mends what the repair after global routing leaves: slew and
# capacitance misses on the routed database.
ECO_THREADS = 6
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

eco: route
	$(call stage,eco,route,flow/eco.tcl flow/port_buffers.tcl $(FUNC_SDC),$(FLOW_RESULTS)/5_route_base.odb)

final: eco
	$(call stage,final,eco,,$(FLOW_RESULTS)/6_final.gds)

flow: final

# Busy with and without the stale count, by a bounded formal comparison
include tests/busy/busy.mk

# One-lane derivative
# vieques_iommu_lanes1 is the release 1.5 RTL under a top of its own name
# whose LANES defaults to 1, since sign-off's bench cannot override a
# parameter. Its bench top is the one-lane bench top on that module, and
# its runs are those of lanes1/design.json.
LANES1_SRC = $(BUILD)/lanes1/src
LANES1_CONFIG = signoff/vieques_iommu_lanes1.toml
LANES1_SOURCES = signoff/vieques_iommu_lanes1_sources.toml

.PHONY: lanes1-sources lanes1-bench lanes1-function run-lanes1-sources

lanes1-sources: sources
	$(call stage,lanes1-sources,sources,lanes1/sources.py lanes1/design.json lanes1/tb/vq_grant.svh,$(LANES1_SRC)/tb/runs.txt)

run-lanes1-sources:
	python3 lanes1/sources.py --source $(SRC) --design lanes1/design.json --out $(LANES1_SRC)

lanes1-bench: lanes1-sources
	bash $(LANES1_SRC)/tb/run_bench.sh -j 4

lanes1-function: lanes1-sources
	signoff run $(LANES1_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/lanes1_function

# One-lane derivative layout
# Its layout has its own settings, macro and pin placement; every other hook
# is the two-lane block's. The shared stages in tools/flow.mk take the block
# from FLOW_DESIGN and FLOW_CONFIG.
LANES1 = vieques_iommu_lanes1
LANES1_BUILD = $(BUILD)/lanes1
LANES1_RESULTS = $(FLOW_WORK)/results/asap7/$(LANES1)/base
LANES1_SYNTH_DIR = $(LANES1_BUILD)/synth
LANES1_VARS = FLOW_DESIGN=$(LANES1) FLOW_CONFIG=lanes1/flow/config.mk SYNTH_DIR=$(LANES1_SYNTH_DIR) \
  SYNTH_RTL=$(LANES1_SRC)/rtl
LANES1_FLOOR_HOOKS = lanes1/flow/config.mk lanes1/flow/macro_placement.tcl lanes1/flow/pins.tcl lanes1/flow/fastroute.tcl \
  $(addprefix flow/,floorplan.tcl pin_order.tcl scan_replace.tcl pdn.tcl supply_pins.tcl)

.PHONY: lanes1-synth lanes1-floorplan lanes1-place lanes1-cts lanes1-route lanes1-eco lanes1-final lanes1-flow lanes1-picture

lanes1-synth: technology lanes1-sources
	$(call stage,lanes1-synth,technology,tools/synth.tcl $(FUNC_SDC) $(RTL) $(filter %/rtl.patch,$(SOURCE_PATCHES)) \
	  lanes1/sources.py,$(LANES1_SYNTH_DIR)/$(LANES1).v)

lanes1-floorplan: lanes1-synth
	$(call stage,lanes1-floorplan,lanes1-synth,tools/flow.mk $(LANES1_FLOOR_HOOKS),$(LANES1_RESULTS)/2_floorplan.odb)

lanes1-place: lanes1-floorplan
	$(call stage,lanes1-place,lanes1-floorplan,flow/scan_stitch.tcl flow/post_global_place.tcl flow/port_buffers.tcl,$(LANES1_RESULTS)/3_place.def)

lanes1-cts: lanes1-place
	$(call stage,lanes1-cts,lanes1-place,flow/cts.tcl flow/post_cts.tcl flow/hold_sram.tcl,$(LANES1_RESULTS)/4_cts.odb)

lanes1-route: lanes1-cts
	$(call stage,lanes1-route,lanes1-cts,flow/pre_global_route.tcl flow/hold_sram.tcl,$(LANES1_RESULTS)/5_route.odb)

lanes1-eco: lanes1-route
	$(call stage,lanes1-eco,lanes1-route,flow/eco.tcl flow/port_buffers.tcl $(FUNC_SDC),$(LANES1_RESULTS)/5_route_base.odb)

lanes1-final: lanes1-eco
	$(call stage,lanes1-final,lanes1-eco,,$(LANES1_RESULTS)/6_final.gds)

lanes1-flow: lanes1-final

# Early sign-off on the derivative's placed design, and its global-route
# overflow, as for the two-lane block
.PHONY: lanes1-early lanes1-overflow

lanes1-early: lanes1-place
	signoff run $(LANES1_CONFIG) --early $(LANES1_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff/lanes1_early

lanes1-overflow: lanes1-route
	OVERFLOW_KEY=global_route_overflow_lanes1 $(MAKE) --no-print-directory check-overflow $(LANES1_VARS)

# Pictures of the derivative's routed layout, for its documents
lanes1-picture: lanes1-final
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LANES1_RESULTS)/6_final.def IMAGE=doc/lanes1_layout.png \
	  IMAGE_SMALL=doc/lanes1_layout_small.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 4 -exit scripts/layout_picture.tcl > $(LANES1_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(LANES1_BUILD)/picture.log; exit 1; }
	grep -A7 "logic cells" $(LANES1_BUILD)/picture.log

run-lanes1-synth run-lanes1-floorplan run-lanes1-place run-lanes1-cts run-lanes1-route run-lanes1-eco run-lanes1-final:
	$(MAKE) --no-print-directory $(subst lanes1-,,$@) $(LANES1_VARS)

# Checks of the derivative's layout
# The own checks run on its routed layout with its settings and sources, and
# write their logs under build/lanes1/checks. Its routed netlist is proved
# against its RTL directly.
LANES1_CHECKS = $(LANES1_BUILD)/checks

.PHONY: lanes1-checks lanes1-equivalence

lanes1-checks: lanes1-final
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(LANES1_VARS) CHECKS=$(LANES1_CHECKS) XCHECK_SOURCES=$(LANES1_SRC) \
	  SOURCES_FILE=$(LANES1_SOURCES) \
	  XCHECK_BUILD=$(LANES1_CHECKS)/xcheck

lanes1-equivalence: lanes1-final
	$(MAKE) --no-print-directory run-equivalence EQ_TOP=$(LANES1) EQ_DIR=$(LANES1_BUILD)/equivalence \
	  EQ_NETLIST=$(LANES1_RESULTS)/6_final.v EQ_RTL=$(LANES1_SRC)/rtl EQ_STAGES=$(LANES1_SYNTH_DIR)/stages

.PHONY: run-technology run-synth run-floorplan run-place run-cts run-route run-eco run-final

run-technology:
	python3 scripts/derive_technology.py --out $(PLATFORM_DIR)

run-synth:
	$(synthesize)

run-floorplan:
	$(flow_floorplan)

run-place:
	$(flow_place)

run-cts:
	$(flow_cts)

run-route:
	$(flow_route)

run-eco:
	$(flow_eco)

run-final:
	$(flow_final)

# Checks
early: place
	signoff run signoff/vieques_iommu.toml --early $(FLOW_RESULTS)/3_place.def

equivalence: synth
	$(prove_equivalence)

run-equivalence:
	$(prove_equivalence)

bench: sources
	bash $(SRC)/tb/run_bench.sh

lanes1: sources
	bash $(SRC)/tb/run_bench.sh --lanes1

# Directed runs of the fault router alone, listed in tests/cases/router.txt
test-router: sources
	bash tools/run_router_bench.sh -j 4 --sources $(SRC)

xcheck:
	$(run_xcheck)

# Technology check
# It reads the platform as built and never remakes it, so that a damaged
# file is judged instead of being derived again.
.PHONY: check-technology

check-technology:
	python3 scripts/check_technology.py --kit $(FLOW_HOME)/platforms/asap7 --platform $(PLATFORM_DIR)

# Own checks of the targets that sign-off does not measure
CHECKS = $(BUILD)/checks

# Each check reads the layout as it was built and never starts the flow, so
# that a planted fault is judged as it stands. checks runs every one of them
# after the flow, and fails if any failed. LAYOUT_RESULTS picks the layout,
# the flow's by default. LAYOUT_DESIGN and LAYOUT_CONFIG name its top and
# its flow settings.
LAYOUT_RESULTS ?= $(FLOW_RESULTS)
LAYOUT_DESIGN ?= $(FLOW_DESIGN)
LAYOUT_CONFIG ?= $(FLOW_CONFIG)
XCHECK_SOURCES ?= $(SRC)
XCHECK_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
OWN_CHECKS = check-floorplan check-vt check-layers check-pins check-scan check-xcheck check-sources

.PHONY: $(OWN_CHECKS) congestion-picture

checks: final sources
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

check-floorplan:
	mkdir -p $(CHECKS)
	DEF_FILE=$(LAYOUT_RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(LAYOUT_CONFIG) UTILIZATION_TARGET=62 \
	  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl | tee $(CHECKS)/floorplan.log

check-vt:
	mkdir -p $(CHECKS)
	python3 scripts/check_vt_share.py $(LAYOUT_RESULTS)/6_final.def | tee $(CHECKS)/vt_share.log

check-layers:
	mkdir -p $(CHECKS)
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/check_gds_layers.py $(LAYOUT_RESULTS)/6_final.gds | tee $(CHECKS)/gds_layers.log

check-pins:
	mkdir -p $(CHECKS)
	python3 scripts/check_pin_order.py $(LAYOUT_RESULTS)/6_final.def --order $(LAYOUT_RESULTS)/pin_order.csv \
	  | tee $(CHECKS)/pin_order.log

check-scan:
	mkdir -p $(CHECKS)
	bash tests/scan/run.sh $(LAYOUT_RESULTS)/6_final.v $(CHECKS)/scan $(LAYOUT_DESIGN) | tee $(CHECKS)/scan.log

# Sign-off feeds each supply at the sources that SOURCES_FILE lists, the
# centre of every supply pin of the routed layout, since the chip joins the
# block only there. check-sources fails where the list and the layout's pins
# differ, and supply-sources writes the list again.
SOURCES_FILE ?= signoff/vieques_iommu_sources.toml

.PHONY: check-sources supply-sources lanes1-supply-sources

check-sources:
	mkdir -p $(CHECKS)
	python3 scripts/supply_sources.py $(LAYOUT_RESULTS)/6_final.def --block $(LAYOUT_DESIGN) --out $(CHECKS)/sources.toml
	if diff -q $(SOURCES_FILE) $(CHECKS)/sources.toml > /dev/null; then \
	  echo "PASS: $(SOURCES_FILE) lists every supply pin of the layout"; \
	else \
	  diff $(SOURCES_FILE) $(CHECKS)/sources.toml | head -10 || true; \
	  echo "FAIL: $(SOURCES_FILE) differs from the supply pins of $(LAYOUT_RESULTS)/6_final.def"; exit 1; \
	fi

supply-sources: final
	python3 scripts/supply_sources.py $(LAYOUT_RESULTS)/6_final.def --block $(LAYOUT_DESIGN) --out $(SOURCES_FILE)

lanes1-supply-sources: lanes1-final
	$(MAKE) --no-print-directory supply-sources $(LANES1_VARS) SOURCES_FILE=$(LANES1_SOURCES)

check-xcheck:
	mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCES=$(XCHECK_SOURCES) XCHECK_NETLIST=$(XCHECK_NETLIST) \
	  XCHECK_TOP=$(LAYOUT_DESIGN) | tee $(CHECKS)/xcheck.log

# Pictures for the documents
# The layout shows the standard cells of each unit in a colour of their own,
# and the congestion map the global router's demand on M5 to M7 against the
# tracks that the straps leave.
picture: final
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LAYOUT_RESULTS)/6_final.def IMAGE=doc/layout.png IMAGE_SMALL=doc/layout_small.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 4 -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	grep -A7 "logic cells" $(BUILD)/picture.log

# Hold cells of the routed layout by the kind of end they protect
hold-cells: final
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW_RESULTS)/6_final.def \
	  openroad -no_init -no_splash -threads 4 -exit scripts/hold_cells.tcl > $(BUILD)/hold_cells.log 2>&1 \
	  || { tail -20 $(BUILD)/hold_cells.log; exit 1; }
	sed -n '/^repair\|^sram_delay_cell\|^total/p' $(BUILD)/hold_cells.log

congestion-picture: final
	python3 scripts/congestion_picture.py --def $(FLOW_RESULTS)/6_final.def --guide $(FLOW_RESULTS)/route.guide \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --macro-lef '$(PLATFORM_DIR)/lef/fakeram*.lef' \
	  --out doc/congestion.png

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

# Both blocks are signed off, each with its own configuration and folder.
# The hand-offs are built ahead of the runs, since their rebuilt checks
# compare the committed views with them. The own checks and the view checks
# then run on each layout, and each routed netlist is proved against its
# RTL.

# Sign-off schedule
# Each run is NAME=CONFIGURATION:JOBS:PEAK_MB, where the peak is the largest
# resident memory of the run's whole process tree, sampled every 2 s. The
# two-lane block peaked at 29,759 to 30,459 MB with 14 jobs (runs r11 and
# r16), so a run's peak moves by up to 3.3 GB between runs, and the one-lane
# derivative at 22,041 to 22,758 MB (runs r15 and r16). Each run peaks in its
# first seven minutes, while the sign-off process itself holds 8 to 10 GB and
# the routing, timing and bench checks start together, so peaks of runs
# started together coincide. The two side by side would pass 40 GB, the
# budget that keeps 8 GB of the machine's 48 GB free, so they run one after
# the other with 14 jobs each.
# The schedule starts the next run only while the planned peaks of the runs
# still going plus its own stay within the budget. A run that fails or is
# killed fails make signoff.
SIGNOFF_BUDGET_MB = 40000
SIGNOFF_RUNS = base=signoff/vieques_iommu.toml:14:31000 \
  lanes1=$(LANES1_CONFIG):14:26000

signoff: final lanes1-flow
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lanes1-handoff
	status=0; \
	python3 scripts/signoff_schedule.py --budget-mb $(SIGNOFF_BUDGET_MB) --log-dir $(BUILD) \
	  --memory-csv $(BUILD)/signoff_memory.csv --args="$(SIGNOFF_ARGS)" $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory check-busy > $(BUILD)/check_busy.log 2>&1 || { tail -5 $(BUILD)/check_busy.log; status=1; }; \
	$(MAKE) --no-print-directory lanes1-checks || status=1; \
	$(MAKE) --no-print-directory lanes1-check-views || status=1; \
	$(MAKE) --no-print-directory lanes1-equivalence || status=1; \
	exit $$status

# The one-lane derivative alone: its layout, hand-off, sign-off, own checks,
# view checks and equivalence proof
lanes1-signoff: lanes1-flow
	$(MAKE) --no-print-directory lanes1-handoff
	status=0; \
	signoff run $(LANES1_CONFIG) -j 14 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lanes1-checks || status=1; \
	$(MAKE) --no-print-directory lanes1-check-views || status=1; \
	$(MAKE) --no-print-directory lanes1-equivalence || status=1; \
	exit $$status

# The schedule's own test, with a stand-in for the sign-off command
test-schedule:
	bash tests/schedule/run.sh $(BUILD)/test_schedule

# Continuous integration
# The function checks with coverage and mutants, the one-lane design, the
# flow at full size, early sign-off on the placed design, the layout checks
# of sign-off on the routed design (open items would be listed in
# signoff/pending), the own target checks and equivalence of the routed
# netlist with the RTL. The one-lane derivative gets its function checks,
# its flow through detailed routing, early sign-off, the overflow check, the
# own checks and its proof. .ci/run calls the steps one by one and counts
# them.
CI_FUNCTION_STEPS = test-function bench lanes1 test-router test-schedule lanes1-function
CI_LAYOUT_STEPS = flow test-early test-layout test-overflow checks equivalence \
  lanes1-flow lanes1-early lanes1-overflow lanes1-checks lanes1-equivalence
TEST_STEPS = $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)

.PHONY: test test-function test-early test-layout test-overflow check-overflow

test: $(TEST_STEPS)

test-function: sources
	signoff run signoff/vieques_iommu.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_function

test-early: place
	signoff run signoff/vieques_iommu.toml --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff/ci_early

test-overflow: route
	$(MAKE) --no-print-directory check-overflow

check-overflow:
	$(check_overflow)

test-layout: final
	signoff run signoff/vieques_iommu.toml --only placement,macros,grid,routing,parasitics,slack,constrained,exceptions,sdc \
	  -j 8 --out $(BUILD)/signoff/ci_layout

# Worst paths by group
# Setup at SS and hold at FF, on the routed netlist with sign-off's parasitics.
# It never starts the flow or sign-off, so run sign-off's parasitics and
# timing on the same layout first.
PATHS = $(BUILD)/paths
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/vieques_iommu/parasitics
PATHS_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: paths

paths:
	mkdir -p $(PATHS)
	for corner in SS FF; do \
	  CORNER=$$corner NETLIST=$(PATHS_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(SIGNOFF_PARASITICS) \
	    OUT=$(PATHS) openroad -no_init -no_splash -threads 4 -exit scripts/report_paths.tcl > $(PATHS)/$$corner.log 2>&1 \
	    || { tail -20 $(PATHS)/$$corner.log; exit 1; }; \
	  grep -E '^(cones|worst|PASS| )' $(PATHS)/$$corner.log; \
	done

# Hand-off
# Views of the signed-off layout for chip integration. The parasitics come
# from the kit's own rules file, as sign-off's do, and not from the
# platform's seven-layer copy, which couples slightly differently. The
# constraints are written out with every figure in place, and the timing
# models are written from them without the driving cells.
# VIEW_NAME, HANDOFF, HANDOFF_RESULTS and HANDOFF_TARGET pick the block: the
# two-lane block's by default, the derivative's in the lanes1- targets.
VIEW_NAME = vieques_iommu
HANDOFF_TARGET = handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef $(addsuffix .lef,$(MACROS)))
HANDOFF_RESULTS = $(FLOW_RESULTS)
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
VIEWS = $(VIEW_NAME).lef $(VIEW_NAME)_pin_order.csv \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_NAME)_$(mode)_$(corner).lib))

# The kit's clock gates pass the clock only under a condition on their
# enables, so with scan_en held high the timer leaves the gated registers
# without a clock. Run-time copies of the sequential libraries drop that
# condition on the clock arcs, as sign-off does.
handoff_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))
HANDOFF_SLOW_LIBS = $(call handoff_libs,$(SLOW_LIBS))
HANDOFF_FAST_LIBS = $(call handoff_libs,$(FAST_LIBS))

.PHONY: check-views views run-handoff

handoff: final
	$(MAKE) --no-print-directory run-handoff

run-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)/liberty
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$(VIEW_NAME).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/$(VIEW_NAME).v
	cp $(HANDOFF_RESULTS)/pin_order.csv $(HANDOFF)/$(VIEW_NAME)_pin_order.csv
	python3 scripts/stamp_view.py $(HANDOFF)/$(VIEW_NAME)_pin_order.csv --target $(HANDOFF_TARGET) \
	  --source "the floorplan's pin placement"

	for lib in $(filter-out $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS),$(SLOW_LIBS) $(FAST_LIBS)); do \
	  copy=$(HANDOFF_WORK)/liberty/$$(basename $$lib); \
	  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $$copy; \
	  [ $$(wc -l < $$copy) -lt $$(wc -l < $$lib) ] || { echo "$$lib: no clock gate condition found"; exit 1; }; \
	done

	LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SPEF_FILE=$(HANDOFF)/$(VIEW_NAME)_slow.spef \
	  openroad -no_splash -no_init -threads 4 -exit scripts/extract_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $(HANDOFF)/$(VIEW_NAME)_slow.spef
	cp $(HANDOFF)/$(VIEW_NAME)_slow.spef $(HANDOFF)/$(VIEW_NAME)_fast.spef

	for mode in func shift; do \
	  LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF_DEF) SLOW_LIBS="$(HANDOFF_SLOW_LIBS)" FAST_LIBS="$(HANDOFF_FAST_LIBS)" \
	    SPEF_FILE=$(HANDOFF)/$(VIEW_NAME)_slow.spef SDC_FILE=constraints/vieques_iommu_$$mode.sdc \
	    OUT=$(HANDOFF)/$(VIEW_NAME)_$$mode.sdc \
	    openroad -no_splash -no_init -threads 4 -exit scripts/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  python3 scripts/stamp_view.py $(HANDOFF)/$(VIEW_NAME)_$$mode.sdc --target $(HANDOFF_TARGET) \
	    --source "constraints/vieques_iommu_$$mode.sdc"; \
	  grep -v '^set_driving_cell' $(HANDOFF)/$(VIEW_NAME)_$$mode.sdc > $(HANDOFF_WORK)/model_$$mode.sdc; \
	done

	$(handoff_views)
	python3 scripts/stamp_view.py $(HANDOFF)/$(VIEW_NAME).lef --target $(HANDOFF_TARGET) \
	  --source "the routed layout, with obstructions on M1 to M7"
	for mode in func shift; do \
	  for corner in slow fast; do \
	    python3 scripts/stamp_view.py $(HANDOFF)/$(VIEW_NAME)_$${mode}_$$corner.lib --target $(HANDOFF_TARGET) \
	      --source "the routed layout, mode $$mode, $$corner corner, no source latency at the clock ports"; \
	  done; \
	done

# Checks of the views
# Each reads the hand-off as it was built and never remakes it. check-views
# runs every one of them and fails if any failed.
VIEW_CHECKS = check-handoff-layers check-abstract check-timing-model

.PHONY: $(VIEW_CHECKS)

check-views:
	$(MAKE) --no-print-directory -k $(VIEW_CHECKS)

check-handoff-layers:
	mkdir -p $(HANDOFF_WORK)/checks
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/check_gds_layers.py $(HANDOFF)/$(VIEW_NAME).gds --top $(VIEW_NAME) \
	  | tee $(HANDOFF_WORK)/checks/gds_layers.log

check-abstract:
	mkdir -p $(HANDOFF_WORK)/checks
	python3 scripts/check_abstract.py $(HANDOFF)/$(VIEW_NAME).lef --top $(VIEW_NAME) --def $(HANDOFF_DEF) \
	  --netlist $(HANDOFF)/$(VIEW_NAME).v --order $(HANDOFF)/$(VIEW_NAME)_pin_order.csv | tee $(HANDOFF_WORK)/checks/abstract.log

check-timing-model:
	mkdir -p $(HANDOFF_WORK)/checks
	python3 scripts/check_timing_model.py $(HANDOFF) --top $(VIEW_NAME) --libs slow "$(HANDOFF_SLOW_LIBS)" \
	  --libs fast "$(HANDOFF_FAST_LIBS)" --work $(HANDOFF_WORK)/checks/timing_model --jobs 2 --threads 2 \
	  | tee $(HANDOFF_WORK)/checks/timing_model.log

# The committed views, copied from a hand-off built on the final layout
views:
	mkdir -p views
	for view in $(VIEWS); do cp $(HANDOFF)/$$view views/$$view; done

# One-lane derivative hand-off
# The same recipe and checks on the derivative's routed layout, into a
# folder of its own. Its views keep the two-lane block's constraints, which
# name only ports.
LANES1_HANDOFF_VARS = VIEW_NAME=$(LANES1) HANDOFF=$(LANES1_BUILD)/handoff HANDOFF_RESULTS=$(LANES1_RESULTS) \
  HANDOFF_TARGET=lanes1-handoff

.PHONY: lanes1-handoff lanes1-check-views lanes1-views

lanes1-handoff: lanes1-final
	$(MAKE) --no-print-directory run-handoff $(LANES1_HANDOFF_VARS)

lanes1-check-views:
	$(MAKE) --no-print-directory check-views $(LANES1_HANDOFF_VARS)

lanes1-views:
	$(MAKE) --no-print-directory views $(LANES1_HANDOFF_VARS)
