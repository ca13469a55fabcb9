# Paulownia-FBC build

SHELL := /bin/bash

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

BUILD := $(PROJECT)/build
KIT := $(BUILD)/kit/asap7
WORK := $(BUILD)/flow

# Configuration: base is the three-lane block (paulownia_fbc), l4 the
# four-lane derivative (paulownia_fbc_l4). Each has its own flow settings,
# flow variant, sign-off configuration and folder for its checks and views.
CONFIG ?= base
ifeq ($(CONFIG),base)
VARIANT := base
DESIGN_FILE := $(PROJECT)/design.json
FLOW_CONFIG := $(PROJECT)/flow/config.mk
SIGNOFF_NAME := paulownia_fbc
OWN := $(BUILD)
PICTURE_FILE := layout.png
else ifeq ($(CONFIG),l4)
VARIANT := l4
DESIGN_FILE := $(PROJECT)/design_l4.json
FLOW_CONFIG := $(PROJECT)/flow/config_l4.mk
SIGNOFF_NAME := paulownia_fbc_l4
OWN := $(BUILD)/l4
PICTURE_FILE := layout_l4.png
else
$(error CONFIG is base or l4, not $(CONFIG))
endif
SIGNOFF_CONFIG := $(PROJECT)/signoff/$(SIGNOFF_NAME).toml
RESULTS := $(WORK)/results/asap7/paulownia_fbc/$(VARIANT)
LOGS := $(WORK)/logs/asap7/paulownia_fbc/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/paulownia_fbc/$(VARIANT)

# Every tool runs on the same eight cores
CPUS ?= 0-7
NUM_CORES := 8
PIN := taskset -c $(CPUS)

RTL_FILES ?=
ORFS := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK) PLATFORM_DIR=$(KIT) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

.PHONY: all flow kit synth floorplan global-place place check-floorplan check-withdrawn \
	cts grt route eco final gds layout views clock-report timing-report route-drc vt-share utilization \
	layout-checks hold-breakdown spare-map \
	signoff-early fourstate scan-shift picture signoff ci times clean-flow clean

all: flow

flow: place check-floorplan check-withdrawn

# Run-time kit, rebuilt when its inputs change
kit:
	$(PYTHON) $(PROJECT)/flow/setup_kit.py --target $(KIT)

# Stage reuse by content. Before each stage, a check compares the hash of
# every stage's inputs (RTL, constraints, hook scripts, settings and the kit
# copy) with the one recorded when that stage last succeeded. The first stage
# whose inputs differ is removed with every stage after it, and kept results
# are touched in stage order. A stage whose results stand is not handed to
# the flow's make at all, so file dates never decide. A stage is recorded
# only when its inputs still hash as they did before it ran.
STAGES := $(PYTHON) $(PROJECT)/flow/stage_inputs.py --project $(PROJECT) \
	--config $(FLOW_CONFIG) --kit $(KIT) \
	--results $(RESULTS) --logs $(LOGS) --reports $(REPORTS)

# Run the flow's targets for one stage unless its results stand
define run_stage
	@$(STAGES) check -- $(ORFS)
	@if $(STAGES) current $(1); then \
	  echo "$(1): results stand, inputs unchanged"; \
	else \
	  $(2) || exit 1; \
	  $(STAGES) record $(1) -- $(ORFS); \
	fi
endef

synth: kit
	$(call run_stage,synth,$(ORFS) synth)

floorplan: synth
	$(call run_stage,floorplan,$(ORFS) floorplan)

# Global placement with its checks, not recorded as the placement stage
global-place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(call run_stage,place,$(ORFS) place)

# Clock tree, with its timing repair. The post-tree script prints its own
# clock figures; make clock-report CLOCK_STAGE=4_cts judges them.
cts: place
	$(call run_stage,cts,$(ORFS) cts)

# Global route, which must end without overflow
grt: cts
	$(call run_stage,grt,$(ORFS) grt)

# Detailed route, antenna repair and fill cells
route: grt
	$(call run_stage,route,$(ORFS) route)

# Timing ECO on the routed layout: hold buffers where the extracted layout,
# one mode and corner a session, misses the margin, then a detailed route of
# the changed nets. It always starts from the router's database.
ECO_RUN := $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	&& test -f $(RESULTS)/5_4_eco.odb
eco: route
	$(call run_stage,eco,$(ECO_RUN))

# Density fill and the final report on extracted parasitics
final: eco
	$(call run_stage,final,$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.sdc)

gds: final
	$(call run_stage,gds,$(ORFS) gds)

layout: gds layout-checks

layout-checks:
	$(MAKE) --no-print-directory route-drc
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final
	$(MAKE) --no-print-directory vt-share VT_STAGE=6_final
	$(MAKE) --no-print-directory utilization UTILIZATION_STAGE=6_final

# Clock insertion delay, skew and port registers against the mean arrival,
# from the database of CLOCK_STAGE (with its SPEF when there is one)
CLOCK_STAGE ?= 6_final
CLOCK_LIMITS ?= --insertion clk=350 --insertion ctl_clk=420 --skew 80 --port-window 25
clock-report:
	@mkdir -p $(REPORTS)
	@for corner in slow fast; do \
	  variable=$$([ $$corner = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES); \
	  FBC_PROJECT=$(PROJECT) FBC_DATABASE=$(RESULTS)/$(CLOCK_STAGE).odb FBC_KIT=$(KIT) FBC_CORNER=$$corner \
	  FBC_LIBS="$$($(ORFS) print-$$variable | sed 's/^[A-Z_]*: //')" \
	  FBC_CLOCK_LAYER="$$($(ORFS) print-FBC_CLOCK_LAYER | sed 's/^[A-Z_]*: //')" \
	  FBC_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(RESULTS)/6_final.spef) \
	  FBC_CLOCK_LIMITS="$(CLOCK_LIMITS)" FBC_REPORT=$(REPORTS)/$(CLOCK_STAGE)_clocks_$$corner.rpt \
	  $(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/clock_report.tcl > $(REPORTS)/$(CLOCK_STAGE)_clocks_$$corner.log 2>&1; \
	  status=$$?; grep "^clocks:" $(REPORTS)/$(CLOCK_STAGE)_clocks_$$corner.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(REPORTS)/$(CLOCK_STAGE)_clocks_$$corner.log; exit 1; }; \
	done

# Setup and hold in each mode at each corner, one corner a session, from the
# database of TIMING_STAGE (with its SPEF when there is one)
TIMING_STAGE ?= 6_final
timing-report:
	@mkdir -p $(REPORTS)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  variable=$$([ $$corner = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES); \
	  FBC_PROJECT=$(PROJECT) FBC_DATABASE=$(RESULTS)/$(TIMING_STAGE).odb FBC_KIT=$(KIT) \
	  FBC_CORNER=$$corner FBC_MODE=$$mode \
	  FBC_LIBS="$$($(ORFS) print-$$variable | sed 's/^[A-Z_]*: //')" \
	  FBC_CLOCK_LAYER="$$($(ORFS) print-FBC_CLOCK_LAYER | sed 's/^[A-Z_]*: //')" \
	  FBC_SPEF=$(if $(filter 6_final,$(TIMING_STAGE)),$(RESULTS)/6_final.spef) \
	  FBC_REPORT=$(REPORTS)/$(TIMING_STAGE)_timing_$${mode}_$$corner.rpt \
	  $(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/timing_report.tcl \
	    > $(REPORTS)/$(TIMING_STAGE)_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(REPORTS)/$(TIMING_STAGE)_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^timing:" $(REPORTS)/$(TIMING_STAGE)_timing_$${mode}_$$corner.log; \
	done

# Hold buffers of the final layout by the paths that they repair, with their
# area, their power on sign-off's workload activity at TT and the hold slack
# without them at FF, from the stage databases and the last sign-off run
hold-breakdown:
	@mkdir -p $(OWN)/hold_breakdown
	FBC_PROJECT=$(PROJECT) FBC_RESULTS=$(RESULTS) FBC_LOGS=$(LOGS) FBC_KIT=$(KIT) \
	FBC_CLOCK_LAYER="$$($(ORFS) print-FBC_CLOCK_LAYER | sed 's/^[A-Z_]*: //')" \
	FBC_FAST_LIBS="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	FBC_TT_LIBS="$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	FBC_ACTIVITY=$(BUILD)/signoff/$(SIGNOFF_NAME)/activity/activity.tcl FBC_SIGNOFF=$(BUILD)/signoff/$(SIGNOFF_NAME) \
	FBC_WORK=$(OWN)/hold_breakdown FBC_REPORT=$(OWN)/hold_breakdown/hold_breakdown.txt FBC_JOBS=3 \
	$(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/hold_breakdown.tcl

# Violations that the detailed router left
route-drc:
	@count=$$(cat $(REPORTS)/5_route_drc_count.txt) && echo "router: $$count violations left" && [ "$$count" -eq 0 ]

# Share of SLVT cells, at most 35%
VT_STAGE ?= 6_final
VT_LIMIT ?= 35
vt-share:
	$(PIN) $(OPENROAD) -no_splash -exit -python $(PROJECT)/flow/vt_share.py \
		--database $(RESULTS)/$(VT_STAGE).odb --max-percent $(VT_LIMIT)

# Utilization with the macros counted, and the density of each lane's channel
UTILIZATION_STAGE ?= 6_final
UTILIZATION_LIMIT ?= 100
utilization:
	FBC_HALO="$$($(ORFS) print-FBC_HALO | sed 's/^[A-Z_]*: //')" \
	$(PIN) $(OPENROAD) -no_splash -exit -python $(PROJECT)/flow/utilization.py \
		--database $(RESULTS)/$(UTILIZATION_STAGE).odb --max-percent $(UTILIZATION_LIMIT)

# Hand-off views of the final layout, each in a session of its own: one for
# each corner's parasitics and timing model, then one for the netlist,
# abstract, GDS and functional constraints, and one for the shift
# constraints. The old views go first, so that none is left from an earlier
# run, and the check fails on any view that is missing, empty or names the
# withdrawn shape.
VIEWS := $(OWN)/views
VIEW_NAME := paulownia_fbc
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_VARIABLES := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES
views: gds
	@mkdir -p $(VIEWS)
	@rm -f $(VIEWS)/$(VIEW_NAME)* $(VIEWS)/*.log
	@$(ORFS) $(addprefix print-,$(VIEW_VARIABLES)) | sed 's/^\([A-Z_]*\): \(.*\)/export FBC_\1="\2"/' > $(VIEWS)/variables.sh
	@for session in $(VIEW_CORNERS) $(VIEW_MODES); do \
	  echo "views: $$session"; \
	  source $(VIEWS)/variables.sh; \
	  FBC_SESSION=$$session FBC_RESULTS=$(RESULTS) FBC_VIEWS=$(VIEWS) FBC_PROJECT=$(PROJECT) \
	    $(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/views.tcl > $(VIEWS)/$$session.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/$$session.log; exit 1; }; \
	  grep "^views:" $(VIEWS)/$$session.log; \
	done
	$(PYTHON) -B $(PROJECT)/flow/check_views.py --views $(VIEWS) --name $(VIEW_NAME) \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

SETTINGS := DIE_AREA CORE_AREA FBC_UTILIZATION_WINDOW FBC_HALO FBC_CHANNEL FBC_SCAN_CHAINS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER

check-floorplan:
	@mkdir -p $(REPORTS)
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(REPORTS)/flow_settings.txt
	FBC_RESULTS=$(RESULTS) FBC_SETTINGS=$(REPORTS)/flow_settings.txt \
		$(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/check_floorplan.tcl \
		2>&1 | tee $(LOGS)/check_floorplan.log; exit $${PIPESTATUS[0]}

check-withdrawn:
	FBC_RESULTS=$(RESULTS) FBC_KIT=$(KIT) \
	FBC_LEFS="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	FBC_LIBS="$$($(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	$(OPENROAD) -no_splash -exit $(PROJECT)/flow/check_withdrawn.tcl

# Constraints and taps of the placed design, as sign-off judges them before routing
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

# Spare cells of the final layout: their map, and a check that each is
# placed, tied and unloaded, with every register within SPARE_REACH um
SPARE_REACH ?= 30
SPARE_MAP ?= $(OWN)/spare_map.rst
SPARE_SOURCE ?= $(RESULTS)/6_final.odb
spare-map:
	FBC_DATABASE=$(RESULTS)/6_final.odb FBC_SPARE_REACH=$(SPARE_REACH) FBC_SPARE_MAP=$(SPARE_MAP) \
	  FBC_SOURCE="$(SPARE_SOURCE)" $(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/spare_map.tcl

# Four-state simulation of the configuration's RTL from unknown flops
fourstate:
	$(PIN) $(PROJECT)/tests/fourstate/run.sh --design $(DESIGN_FILE) --build $(OWN)/checks/fourstate

# Scan shift through every chain of a stitched database
SCAN_DATABASE ?= $(RESULTS)/3_place.odb
scan-shift:
	$(PIN) $(PYTHON) $(PROJECT)/tests/scan/scan_shift.py --database $(SCAN_DATABASE) \
		--kit $(KIT) --build $(OWN)/checks/scan

# Layout picture for the README, from the latest database
PICTURE_DATABASE ?= $(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb)))
picture:
	@mkdir -p $(OWN)/picture
	QT_QPA_PLATFORM=offscreen FBC_PICTURE_DATABASE=$(PICTURE_DATABASE) FBC_FLOW_DIR=$(PROJECT)/flow \
		FBC_PICTURE_RESOLUTION=0.3 FBC_PICTURE=$(OWN)/picture/layout.png \
		$(PIN) $(OPENROAD) -no_splash -exit $(PROJECT)/flow/picture.tcl
	pngquant 16 --speed 1 --force --output $(PROJECT)/doc/$(PICTURE_FILE) $(OWN)/picture/layout.png

# Every stage to GDS, the project's own checks and the whole sign-off run,
# whose verdict is the last line
signoff:
	CONFIG=$(CONFIG) $(PROJECT)/tests/signoff.sh

# Everything that continuous integration runs
ci:
	$(PROJECT)/tests/ci.sh

# Stage times from the flow's logs
times:
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(LOGS)

clean-flow:
	rm -rf $(WORK)/results/asap7/paulownia_fbc/$(VARIANT) $(WORK)/logs/asap7/paulownia_fbc/$(VARIANT) \
		$(WORK)/reports/asap7/paulownia_fbc/$(VARIANT) $(WORK)/objects/asap7/paulownia_fbc/$(VARIANT)

clean: clean-flow
	rm -rf $(KIT)
