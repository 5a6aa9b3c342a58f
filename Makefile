# ============================================================================
# Makefile : isq implementation flow, synthesis to placement
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
THREADS   ?= 4
RTL_FILES ?= $(shell python3 $(ROOT)/scripts/rtl_files.py)

OUT       := $(abspath $(BUILD))
LOGS      := $(OUT)/logs
ORFS_WORK := $(OUT)/orfs
ORFS_RES  := $(ORFS_WORK)/results/asap7/isq/base
FLOW      := $(ROOT)/flow

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin, and ICG* keeps synthesis from adding gates of
# its own; the RTL instantiates its ICGx1 cells directly.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV := ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS)

.PHONY: all synth floorplan scan global-place place report image ci-flow \
        check-constraints check-layout check-targets checks demo-bad-checks \
        cts route final clean-flow

all: place report

# ---- synthesis (ORFS) ------------------------------------------------------
$(OUT)/1_synth.v: $(RTL_FILES) $(FLOW)/config.mk $(FLOW)/isq_func.sdc
	mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(ORFS_WORK) \
	  ISQ_ROOT=$(ROOT) ISQ_RTL_FILES="$(RTL_FILES)" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) TMPDIR=/tmp \
	  synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RES)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/isq/base/synth_stat.txt $(OUT)/1_synth_stat.txt

synth: $(OUT)/1_synth.v

# ---- own stages (openroad) -------------------------------------------------
# stage(script, log) runs one openroad stage with the shared settings
define stage
	mkdir -p $(LOGS)
	$(STAGE_ENV) $(OPENROAD) -log $(LOGS)/$(2).log $(FLOW)/$(1) > /dev/null
endef

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/settings.tcl \
                       $(FLOW)/pdn.tcl $(FLOW)/pin_order.txt $(FLOW)/isq_func.sdc
	$(call stage,floorplan.tcl,2_floorplan)

$(OUT)/2_scan.odb: $(OUT)/2_floorplan.odb $(FLOW)/scan_swap.tcl
	$(call stage,scan_swap.tcl,2_scan)

$(OUT)/3_1_global_place.odb: $(OUT)/2_scan.odb $(FLOW)/global_place.tcl
	$(call stage,global_place.tcl,3_1_global_place)

$(OUT)/3_2_place.odb: $(OUT)/3_1_global_place.odb $(FLOW)/place.tcl
	$(call stage,place.tcl,3_2_place)

floorplan:    $(OUT)/2_floorplan.odb
scan:         $(OUT)/2_scan.odb
global-place: $(OUT)/3_1_global_place.odb
place:        $(OUT)/3_2_place.odb

# ---- reports ---------------------------------------------------------------
$(OUT)/reports/place_func.rpt $(OUT)/reports/place_shift.rpt &: $(OUT)/3_2_place.odb \
                              $(FLOW)/report.tcl $(FLOW)/isq_func.sdc $(FLOW)/isq_shift.sdc
	$(call stage,report.tcl,4_report)

$(OUT)/reports/place.png: $(OUT)/3_2_place.odb $(FLOW)/image.tcl
	mkdir -p $(LOGS) $(OUT)/reports
	QT_QPA_PLATFORM=offscreen $(STAGE_ENV) openroad -no_init -no_splash -gui \
	  -log $(LOGS)/4_image.log $(FLOW)/image.tcl > /dev/null

report: $(OUT)/reports/place_func.rpt
image:  $(OUT)/reports/place.png

# ---- later stages ----------------------------------------------------------
cts route final:
	@echo "make $@: stage not in the flow yet; the flow ends at 3_2_place.odb" >&2
	@exit 1

# ---- checks ----------------------------------------------------------------
CHECK := ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/run_check.sh

check-constraints: $(OUT)/3_1_global_place.odb
	$(CHECK) constraints $(OUT)/3_1_global_place.odb func $(FLOW)/isq_func.sdc
	$(CHECK) constraints $(OUT)/3_1_global_place.odb shift $(FLOW)/isq_shift.sdc

check-layout: $(OUT)/3_1_global_place.odb
	$(CHECK) layout $(OUT)/2_floorplan.odb
	$(CHECK) layout $(OUT)/3_1_global_place.odb

check-targets: $(OUT)/3_1_global_place.odb
	$(CHECK) targets $(OUT)/2_floorplan.odb $(OUT)/3_1_global_place.odb

checks: check-constraints check-layout check-targets

# Each check is fed one broken input and must fail on it.
demo-bad-checks: $(OUT)/3_1_global_place.odb
	$(ROOT)/scripts/demo_bad_checks.sh $(OUT)

ci-flow: global-place checks demo-bad-checks

clean-flow:
	rm -rf $(OUT)
