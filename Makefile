SHELL := /bin/bash
PYTHON ?= python3

# physical flow through placement

FLOW_THREADS ?= 8
PE_ROWS ?= 6
# 1 builds the power grid with its hot-spot straps, 0 the grid before them
PDN_HOT_SPOTS ?= 1
FLOW_DIR := flow
PEA_BUILD := build/pea
STAMPS := $(PEA_BUILD)/stamps
LOGS := $(PEA_BUILD)/logs
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/rc.tcl \
  $(FLOW_DIR)/sdc/pea_func.sdc /opt/signoff/sdc.tcl
OPENROAD := env BUILD_DIR=$(PEA_BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -exit

export FLOW_THREADS

# A stage runs when the hash of its inputs' content differs from its stamp, whatever the files' dates.
# $(1) stage, $(2) input files, $(3) output file, $(4) command, $(5) settings that count as inputs
define run_stage
	@mkdir -p $(STAMPS) $(LOGS) $(PEA_BUILD)/reports
	@hash=$$( { cat $(2); echo "$(5)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  rm -f $(STAMPS)/$(1); \
	  if /usr/bin/time -f "$(1): %e s wall, %M kB peak" -o $(LOGS)/$(1).time $(4) > $(LOGS)/$(1).log 2>&1; then \
	    cat $(LOGS)/$(1).time; \
	    echo $$hash > $(STAMPS)/$(1); \
	  else \
	    grep -E "Error|ERROR" $(LOGS)/$(1).log | tail -5; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan pdn scan-swap global-place scan-stitch place ci-flow check-floorplan bumps picture

synth:
	$(call run_stage,synth,design.json $(RTL_FILES) $(FLOW_DIR)/scripts/synth.tcl,$(PEA_BUILD)/1_synth.v,\
	  env BUILD_DIR=$(PEA_BUILD) PE_ROWS=$(PE_ROWS) RTL_FILES="$(RTL_FILES)" yosys -c $(FLOW_DIR)/scripts/synth.tcl,\
	  PE_ROWS=$(PE_ROWS))

floorplan: synth
	$(call run_stage,floorplan,$(PEA_BUILD)/1_synth.v $(FLOW_COMMON) $(FLOW_DIR)/scripts/floorplan.tcl \
	  $(FLOW_DIR)/scripts/pins.tcl,$(PEA_BUILD)/2_floorplan.odb,$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl,\
	  CORE_UTILIZATION=$(CORE_UTILIZATION))

pdn: floorplan
	$(call run_stage,pdn,$(PEA_BUILD)/2_floorplan.odb $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/pdn.tcl,\
	  $(PEA_BUILD)/3_pdn.odb,env PDN_HOT_SPOTS=$(PDN_HOT_SPOTS) $(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl,\
	  PDN_HOT_SPOTS=$(PDN_HOT_SPOTS))

scan-swap: pdn
	$(call run_stage,scan_swap,$(PEA_BUILD)/3_pdn.odb $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/scan_swap.tcl,\
	  $(PEA_BUILD)/4_scan_swap.odb,$(OPENROAD) $(FLOW_DIR)/scripts/scan_swap.tcl)

global-place: scan-swap
	$(call run_stage,global_place,$(PEA_BUILD)/4_scan_swap.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/global_place.tcl,$(PEA_BUILD)/5_gpl.odb,$(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl)

scan-stitch: global-place
	$(call run_stage,scan_stitch,$(PEA_BUILD)/5_gpl.odb $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl,\
	  $(PEA_BUILD)/6_scan_stitch.odb,$(OPENROAD) $(FLOW_DIR)/scripts/scan_stitch.tcl)

place: scan-stitch
	$(call run_stage,detail_place,$(PEA_BUILD)/6_scan_stitch.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/stripe_return.tcl $(FLOW_DIR)/scripts/detail_place.tcl,$(PEA_BUILD)/7_dpl.odb,$(OPENROAD) $(FLOW_DIR)/scripts/detail_place.tcl)

.PHONY: cts route eco final

cts: place
	$(call run_stage,cts,$(PEA_BUILD)/7_dpl.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/stripe_return.tcl \
	  $(FLOW_DIR)/scripts/clock_tree.tcl $(FLOW_DIR)/scripts/cts.tcl,$(PEA_BUILD)/8_cts_tree.odb,$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl)
	$(call run_stage,cts_repair,$(PEA_BUILD)/8_cts_tree.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/stripe_return.tcl $(FLOW_DIR)/scripts/hold_fix.tcl $(FLOW_DIR)/scripts/cts_repair.tcl,$(PEA_BUILD)/8_cts.odb,\
	  $(OPENROAD) $(FLOW_DIR)/scripts/cts_repair.tcl)


route: cts
	$(call run_stage,global_route,$(PEA_BUILD)/8_cts.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/stripe_return.tcl $(FLOW_DIR)/scripts/hold_fix.tcl $(FLOW_DIR)/scripts/thin_rail_vias.tcl \
	  $(FLOW_DIR)/scripts/global_route.tcl $(FLOW_DIR)/route_settings.tcl,$(PEA_BUILD)/9_grt.odb,\
	  $(OPENROAD) $(FLOW_DIR)/scripts/global_route.tcl)
	$(call run_stage,detail_route,$(PEA_BUILD)/9_grt.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/fill.tcl $(FLOW_DIR)/scripts/detail_route.tcl $(FLOW_DIR)/route_settings.tcl,$(PEA_BUILD)/10_drt.odb,$(OPENROAD) $(FLOW_DIR)/scripts/detail_route.tcl)

eco: route
	$(call run_stage,eco_boundary,$(PEA_BUILD)/10_drt.odb $(FLOW_DIR)/scripts/boundary_touch.py,\
	  $(PEA_BUILD)/reports/eco_boundary_nets.txt,env BUILD_DIR=$(PEA_BUILD) openroad -no_init -python -exit $(FLOW_DIR)/scripts/boundary_touch.py)
	$(call run_stage,eco,$(PEA_BUILD)/10_drt.odb $(PEA_BUILD)/10_drt.spef $(PEA_BUILD)/reports/eco_boundary_nets.txt $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/fill.tcl $(FLOW_DIR)/scripts/hold_fix.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/stripe_return.tcl $(FLOW_DIR)/scripts/clock_split.tcl \
	  $(FLOW_DIR)/route_settings.tcl $(FLOW_DIR)/eco_settings.tcl,$(PEA_BUILD)/11_eco.odb,$(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl)
	$(call run_stage,eco2_boundary,$(PEA_BUILD)/11_eco.odb $(FLOW_DIR)/scripts/boundary_touch.py,\
	  $(PEA_BUILD)/reports/eco2_boundary_nets.txt,env BUILD_DIR=$(PEA_BUILD) ECO_ROUND=2 openroad -no_init -python -exit $(FLOW_DIR)/scripts/boundary_touch.py)
	$(call run_stage,eco2,$(PEA_BUILD)/11_eco.odb $(PEA_BUILD)/11_eco.spef $(PEA_BUILD)/reports/eco2_boundary_nets.txt $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/fill.tcl $(FLOW_DIR)/scripts/hold_fix.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/stripe_return.tcl $(FLOW_DIR)/scripts/clock_split.tcl \
	  $(FLOW_DIR)/route_settings.tcl $(FLOW_DIR)/eco_settings.tcl,$(PEA_BUILD)/12_eco.odb,env ECO_ROUND=2 $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl)

final: eco
	$(call run_stage,final,$(PEA_BUILD)/12_eco.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/final.tcl,\
	  $(PEA_BUILD)/final.gds,env PYTHON_EXE=$${PYTHON_EXE:-$(PYTHON)} $(OPENROAD) $(FLOW_DIR)/scripts/final.tcl)

# CHECK_ODB selects another database, for example a deliberately broken copy
CHECK_ODB ?= $(PEA_BUILD)/6_scan_stitch.odb
check-floorplan:
	env CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# targets that the sign-off command does not measure, and IR maps from a sign-off run's ir folder
# With TARGETS_FAULT set, each reads a damaged copy and must fail: targets a database with the fault
# TARGETS_FAULT (pin or clock, see tests/faults/targets_database.tcl), ir-maps a VDD.voltage.csv cut in half.
TARGETS_ODB ?= $(PEA_BUILD)/final.odb
TARGETS_OUT ?= $(PEA_BUILD)/targets
TARGETS_IR_DIR ?= build/signoff/pea/ir
TARGETS_FAULT ?=
.PHONY: targets ir-maps
targets:
	@mkdir -p $(TARGETS_OUT)
	@if [ -n "$(TARGETS_FAULT)" ]; then \
	  env FAULT_ODB=$(TARGETS_ODB) FAULT_KIND=$(TARGETS_FAULT) FAULT_OUT=$(TARGETS_OUT)/fault.odb \
	    openroad -no_init -exit tests/faults/targets_database.tcl > $(TARGETS_OUT)/fault.log 2>&1 \
	    || { tail -3 $(TARGETS_OUT)/fault.log; exit 1; }; \
	  env TARGETS_ODB=$(TARGETS_OUT)/fault.odb TARGETS_OUT=$(TARGETS_OUT)/fault scripts/targets.sh; \
	else \
	  env TARGETS_ODB=$(TARGETS_ODB) TARGETS_OUT=$(TARGETS_OUT) scripts/targets.sh; \
	fi

ir-maps:
	@if [ -n "$(TARGETS_FAULT)" ]; then \
	  mkdir -p $(TARGETS_OUT)/fault_ir && cp $(TARGETS_IR_DIR)/VSS.voltage.csv $(TARGETS_IR_DIR)/VDD.tcl $(TARGETS_OUT)/fault_ir/ && \
	  head -c $$(( $$(stat -c %s $(TARGETS_IR_DIR)/VDD.voltage.csv) / 2 )) $(TARGETS_IR_DIR)/VDD.voltage.csv \
	    > $(TARGETS_OUT)/fault_ir/VDD.voltage.csv && \
	  env TARGETS_IR_DIR=$(TARGETS_OUT)/fault_ir TARGETS_ODB=$(TARGETS_ODB) TARGETS_OUT=$(TARGETS_OUT)/fault \
	    $${PYTHON_EXE:-$(PYTHON)} scripts/ir_maps.py; \
	else \
	  env TARGETS_IR_DIR=$(TARGETS_IR_DIR) TARGETS_ODB=$(TARGETS_ODB) TARGETS_OUT=$(TARGETS_OUT) \
	    $${PYTHON_EXE:-$(PYTHON)} scripts/ir_maps.py; \
	fi

# hand-off views of the final database: abstract, timing models per mode and corner with the clock arrival
# at the registers, netlists, parasitics, GDS and SDC in HANDOFF_DIR; make views copies the abstract and the
# timing models into views/ to be committed, and check-views loads each committed view (VIEWS_FAULT=lef or
# liberty loads a damaged copy and must fail). HANDOFF_SPEF names parasitics to use instead of extracting.
HANDOFF_ODB ?= $(PEA_BUILD)/final.odb
HANDOFF_GDS ?= $(PEA_BUILD)/final.gds
HANDOFF_SPEF ?=
HANDOFF_DIR ?= $(PEA_BUILD)/handoff
HANDOFF_RUN = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_GDS=$(HANDOFF_GDS) FLOW_THREADS=$(FLOW_THREADS)
VIEWS_DIR ?= views
VIEWS_OUT ?= $(PEA_BUILD)/check_views
VIEWS_FAULT ?=
HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(FLOW_COMMON) $(wildcard $(FLOW_DIR)/scripts/*.tcl) \
  $(wildcard $(FLOW_DIR)/sdc/*.sdc) Makefile
.PHONY: handoff handoff-views views check-views
# the views are rebuilt when the hash of their inputs' content differs from the folder's stamp
handoff:
	@for input in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF); do \
	  [ -f $$input ] || { echo "handoff: no file $$input"; exit 1; }; \
	done
	@hash=$$( { cat $(HANDOFF_INPUTS); echo "$(HANDOFF_DIR) $(HANDOFF_SPEF)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(HANDOFF_DIR)/stamp ] && [ "$$(cat $(HANDOFF_DIR)/stamp)" = "$$hash" ]; then \
	  echo "handoff: up to date in $(HANDOFF_DIR)"; \
	else \
	  $(MAKE) --no-print-directory handoff-views && echo $$hash > $(HANDOFF_DIR)/stamp; \
	fi

handoff-views:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	@echo "handoff: abstract, netlists, parasitics, log in $(HANDOFF_DIR)/logs/handoff.log"
	@$(HANDOFF_RUN) HANDOFF_SPEF=$(HANDOFF_SPEF) openroad -no_init -exit $(FLOW_DIR)/scripts/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/handoff.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/handoff.log; echo "handoff: failed"; exit 1; }
	@for mode in func shift; do for corner in SS TT FF; do \
	  echo "handoff: timing model $$mode $$corner, log in $(HANDOFF_DIR)/logs/model_$${mode}_$$corner.log"; \
	  $(HANDOFF_RUN) HANDOFF_SPEF=$(HANDOFF_DIR)/pea_$$corner.spef HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    openroad -no_init -exit $(FLOW_DIR)/scripts/handoff_model.tcl > $(HANDOFF_DIR)/logs/model_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/logs/model_$${mode}_$$corner.log; echo "handoff: failed"; exit 1; }; \
	done; done
	@rm -rf $(HANDOFF_DIR)/work
	@ls $(HANDOFF_DIR)

views:
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/pea.lef $(HANDOFF_DIR)/pea_*_??.lib $(HANDOFF_DIR)/pea_*_??_clocks.sdc $(VIEWS_DIR)/

check-views:
	env VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_OUT) VIEWS_FAULT=$(VIEWS_FAULT) scripts/check_views.sh

# the routed layout as pictures: signal routing, and the power grid from M5 up
.PHONY: gds-picture
gds-picture:
	$${PYTHON_EXE:-$(PYTHON)} scripts/gds_picture.py $(PEA_BUILD)/final.gds $(PEA_BUILD)/reports/final_signal.png M2,M3,M4,M5,M6,M7
	$${PYTHON_EXE:-$(PYTHON)} scripts/gds_picture.py $(PEA_BUILD)/final.gds $(PEA_BUILD)/reports/final_grid.png M5,M6,M7,M8,M9

bumps: pdn
	env BUMPS_ODB=$(PEA_BUILD)/3_pdn.odb BUMPS_OUT=signoff/pea.bumps.toml openroad -no_init -exit scripts/bumps.tcl

picture: place
	env GEOMETRY_ODB=$(PEA_BUILD)/7_dpl.odb GEOMETRY_OUT=$(PEA_BUILD)/reports/placed_geometry.txt \
	  openroad -no_init -exit scripts/layout_geometry.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_picture.py $(PEA_BUILD)/reports/placed_geometry.txt $(PEA_BUILD)/reports/placed.png

ci-flow: scan-stitch
	env CHECK_ODB=$(PEA_BUILD)/6_scan_stitch.odb openroad -no_init -exit scripts/check_floorplan.tcl

# verification and sign-off

SIGNOFF_CONFIG := signoff/pea.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= 0

.PHONY: bench mutants coverage fourstate crossing rows8 model-check cases early ci signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

fourstate:
	scripts/fourstate.sh

crossing:
	scripts/crossing.sh

rows8:
	scripts/rows8.sh

# SCAN_ODB selects the database, build/pea/final.odb unless given
.PHONY: scan-shift scan-shift-fault
scan-shift:
	scripts/scan_shift.sh

scan-shift-fault:
	scripts/scan_shift.sh --fault

model-check:
	$(PYTHON) model/pea_model.py --check

# the cases are committed; this regenerates them from the model and its programs
cases:
	$(PYTHON) tests/gen_cases.py

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PEA_BUILD)/6_scan_stitch.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

ci:
	scripts/ci.sh

# everything from a clean checkout to GDS, then the full sign-off and the project's own checks; not part of CI
signoff: final
	env PEA_BUILD=$(PEA_BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) scripts/signoff.sh
