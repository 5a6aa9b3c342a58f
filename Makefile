# ============================================================================
# Makefile : isq implementation flow, synthesis to GDS and sign-off
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
# Threads up to the global route, and from the detailed route on. Results
# repeat exactly at a fixed thread count, and the global route's overflow
# differs between four and eight threads.
THREADS   ?= 4
ROUTE_THREADS ?= 14
# Last router iteration, from 0, of the detailed route and of the ECO round's
# route; empty runs the router to its own end (64 iterations in the round)
ROUTE_END_ITER ?= 6
ECO_ROUTE_END_ITER ?= 12
RTL_FILES ?= $(shell python3 $(ROOT)/scripts/rtl_files.py)
RTL_PATHS := $(abspath $(RTL_FILES))

OUT       := $(abspath $(BUILD))
LOGS      := $(OUT)/logs
ORFS_WORK := $(OUT)/orfs
ORFS_RES  := $(ORFS_WORK)/results/asap7/isq/base
FLOW      := $(ROOT)/flow

# The whole dont-use list is passed on the command line, because the platform
# overwrites DONT_USE_CELLS. DFFHQx4 has no scan twin. ICG* only stops the
# mapper from choosing clock gates, and the ICGx1 cells of the RTL stay. The
# five- and six-input AO and OA gates are barred because their short input
# pins, one track apart, held 66% of the router's M2 violations (run
# probe-443c911).
PIN_BOUND := AO221x*_ASAP7* AO32x*_ASAP7* AO33x*_ASAP7* OA33x*_ASAP7* \
             AO222x*_ASAP7* OA222x*_ASAP7* AOI221x1_ASAP7*
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(PIN_BOUND)

OPENROAD   = openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV  = ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS) ISQ_ROUTE_END_ITER=$(ROUTE_END_ITER) \
             ISQ_ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER)

.PHONY: all synth floorplan scan global-place resize place report image ci-flow \
        check-constraints check-cts-repair check-layout check-layout-floorplan check-layout-placed check-targets check-place checks demo-bad-checks \
        cts route route-resume final clean-flow rehash-stamps

all: place report image check-place

# ---- content stamps --------------------------------------------------------
# Each stage depends on a content stamp of its inputs, because a checkout
# gets new file dates while the build folder keeps the old ones. The stamp
# rules run on each call, under make -n too (+), and a dry run lists a later
# stage only once the database before it has really changed.
STAMPS  := $(OUT)/stamps
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMP   := $(ROOT)/scripts/stamp.sh $(if $(DRY_RUN),--dry-run)

.PHONY: FORCE
FORCE:

# ---- synthesis (ORFS) ------------------------------------------------------
# Dont-use list for synthesis
$(OUT)/1_synth_dont_use.txt: FORCE
	@mkdir -p $(OUT)
	@echo '$(DONT_USE)' | cmp -s - $@ || echo '$(DONT_USE)' > $@

$(STAMPS)/1_synth: $(RTL_PATHS) $(FLOW)/config.mk $(OUT)/1_synth_dont_use.txt FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

# ORFS do- targets, because the usual targets resynthesise on any SDC change.
# Source-line attributes are dropped, so that an RTL comment or a checkout
# path leaves the netlist and later stages unchanged.
$(OUT)/1_synth.v: $(STAMPS)/1_synth
	mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW)/config.mk WORK_HOME=$(ORFS_WORK) \
	  ISQ_ROOT=$(ROOT) ISQ_RTL_FILES="$(RTL_PATHS)" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) TMPDIR=/tmp \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(LOGS)/1_synth.log
	sed -E '/^[[:space:]]*\(\* src = .*\*\)[[:space:]]*$$/d' $(ORFS_RES)/1_2_yosys.v > $@
	cp $(ORFS_WORK)/reports/asap7/isq/base/synth_stat.txt $(OUT)/1_synth_stat.txt

synth: $(OUT)/1_synth.v

# ---- floorplan and placement (openroad) ------------------------------------
# One openroad stage
define stage
	mkdir -p $(LOGS)
	$(STAGE_ENV) $(OPENROAD) $(FLOW)/$(1) 2>&1 | tee $(LOGS)/$(2).log
endef

$(STAMPS)/2_floorplan: $(OUT)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/settings.tcl \
                      $(FLOW)/pdn.tcl $(FLOW)/pin_order.txt FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call stage,floorplan.tcl,2_floorplan)

$(STAMPS)/2_scan: $(OUT)/2_floorplan.odb $(FLOW)/scan_swap.tcl $(FLOW)/settings.tcl FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/2_scan.odb: $(STAMPS)/2_scan
	$(call stage,scan_swap.tcl,2_scan)

$(STAMPS)/3_1_global_place: $(OUT)/2_scan.odb $(FLOW)/global_place.tcl $(FLOW)/settings.tcl \
                            $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(call stage,global_place.tcl,3_1_global_place)

$(STAMPS)/3_2_resize: $(OUT)/3_1_global_place.odb $(FLOW)/resize.tcl $(FLOW)/settings.tcl \
                      $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/3_2_resize.odb: $(STAMPS)/3_2_resize
	$(call stage,resize.tcl,3_2_resize)

$(STAMPS)/3_3_place: $(OUT)/3_2_resize.odb $(FLOW)/place.tcl $(FLOW)/settings.tcl \
                     $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/3_3_place.odb: $(STAMPS)/3_3_place
	$(call stage,place.tcl,3_3_place)

floorplan:    $(OUT)/2_floorplan.odb
scan:         $(OUT)/2_scan.odb
global-place: $(OUT)/3_1_global_place.odb
resize:       $(OUT)/3_2_resize.odb
place:        $(OUT)/3_3_place.odb

# ---- reports ---------------------------------------------------------------
REPORTS := $(OUT)/reports

# Stamps made by pattern rules are marked as not intermediate, because make
# deletes intermediate files and treats them differently when missing. This
# requires make 4.4.
.NOTINTERMEDIATE: $(STAMPS)/report_% $(STAMPS)/image_%

$(STAMPS)/report_%: $(OUT)/3_3_place.odb $(FLOW)/report.tcl $(FLOW)/settings.tcl \
                    $(FLOW)/isq_%.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(REPORTS)/3_3_place_%.rpt: $(STAMPS)/report_%
	mkdir -p $(LOGS)
	ISQ_MODE=$* ISQ_STAGE=3_3_place $(STAGE_ENV) $(OPENROAD) $(FLOW)/report.tcl 2>&1 | tee $(LOGS)/4_report_$*.log

$(STAMPS)/image_%: $(OUT)/%.odb $(FLOW)/image.tcl $(FLOW)/image.py $(FLOW)/settings.tcl FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(REPORTS)/%.png: $(STAMPS)/image_%
	mkdir -p $(LOGS)
	ISQ_STAGE=$* $(STAGE_ENV) $(OPENROAD) $(FLOW)/image.tcl > $(LOGS)/4_image_$*.log 2>&1
	python3 $(FLOW)/image.py $(REPORTS)/$*_boxes.txt $@

report: $(REPORTS)/3_3_place_func.rpt $(REPORTS)/3_3_place_shift.rpt
image:  $(REPORTS)/2_floorplan.png $(REPORTS)/3_3_place.png

# ---- later stages ----------------------------------------------------------
$(STAMPS)/3_4_scan_stitch: $(OUT)/3_3_place.odb $(FLOW)/scan_stitch.tcl $(FLOW)/scan_chains.tcl \
                           $(FLOW)/settings.tcl $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/3_4_scan_stitch.odb: $(STAMPS)/3_4_scan_stitch
	$(call stage,scan_stitch.tcl,3_4_scan_stitch)

$(STAMPS)/4_cts: $(OUT)/3_4_scan_stitch.odb $(FLOW)/cts.tcl $(FLOW)/clock_balance.tcl $(FLOW)/stage_summary.tcl $(FLOW)/settings.tcl \
                 $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/4_cts.odb: $(STAMPS)/4_cts
	$(call stage,cts.tcl,4_cts)

$(STAMPS)/4_1_cts_repair: $(OUT)/4_cts.odb $(FLOW)/cts_repair.tcl $(FLOW)/scan_hold.tcl \
                          $(FLOW)/stage_summary.tcl $(FLOW)/settings.tcl $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/4_1_cts_repair.odb: $(STAMPS)/4_1_cts_repair
	$(call stage,cts_repair.tcl,4_1_cts_repair)

$(STAMPS)/5_1_grt: $(OUT)/4_1_cts_repair.odb $(FLOW)/global_route.tcl $(FLOW)/grt_layers.tcl \
                   $(FLOW)/stage_summary.tcl $(FLOW)/settings.tcl $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call stage,global_route.tcl,5_1_grt)

$(STAMPS)/5_2_route: $(OUT)/5_1_grt.odb $(FLOW)/detail_route.tcl $(FLOW)/settings.tcl FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call stage,detail_route.tcl,5_2_route)

# Resume of a capped route
ROUTE_FREE_NETS ?= scan_en
route-resume: $(OUT)/5_2_route.odb
	mkdir -p $(LOGS)
	$(STAGE_ENV) ISQ_ROUTE_RESUME=1 ISQ_ROUTE_FREE_NETS="$(ROUTE_FREE_NETS)" $(OPENROAD) $(FLOW)/detail_route.tcl 2>&1 \
	  | tee -a $(LOGS)/5_2_route_resume.log

$(STAMPS)/5_3_fill: $(OUT)/5_2_route.odb $(FLOW)/fill.tcl $(FLOW)/settings.tcl FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_3_fill.odb: $(STAMPS)/5_3_fill
	$(call stage,fill.tcl,5_3_fill)

$(STAMPS)/5_4_eco_spef: $(OUT)/5_3_fill.odb $(FLOW)/eco_extract.tcl $(FLOW)/settings.tcl FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_4_eco_before.spef: $(STAMPS)/5_4_eco_spef
	$(call stage,eco_extract.tcl,5_4_eco_spef)

$(STAMPS)/5_4_eco: $(OUT)/5_3_fill.odb $(OUT)/5_4_eco_before.spef $(FLOW)/eco.tcl $(FLOW)/grt_incremental.tcl \
                   $(FLOW)/scan_hold.tcl $(FLOW)/stage_summary.tcl $(FLOW)/settings.tcl \
                   $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_4_eco_repair.odb: $(STAMPS)/5_4_eco
	$(call stage,eco.tcl,5_4_eco_repair)

$(STAMPS)/5_4_eco_route: $(OUT)/5_4_eco_repair.odb $(FLOW)/eco_route.tcl $(FLOW)/scan_hold.tcl $(FLOW)/stage_summary.tcl \
                         $(FLOW)/settings.tcl $(FLOW)/isq_func.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/5_4_eco.odb: $(STAMPS)/5_4_eco_route
	$(call stage,eco_route.tcl,5_4_eco)

$(STAMPS)/6_final: $(OUT)/5_4_eco.odb $(FLOW)/final.tcl $(FLOW)/scan_chains.tcl $(FLOW)/stage_summary.tcl \
                   $(FLOW)/settings.tcl $(FLOW)/isq_func.sdc $(FLOW)/isq_shift.sdc FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final.def &: $(STAMPS)/6_final
	$(call stage,final.tcl,6_final)

# From the detailed route on, stages run on ROUTE_THREADS. The setting is
# private, so that a stage before the route that is rebuilt on the way keeps
# THREADS.
LATE_TARGETS := $(OUT)/5_2_route.odb route-resume $(OUT)/5_3_fill.odb $(OUT)/5_4_eco_before.spef \
                $(OUT)/5_4_eco_repair.odb $(OUT)/5_4_eco.odb $(OUT)/6_final.odb $(OUT)/6_final.v \
                $(OUT)/6_final.def signoff
$(LATE_TARGETS): private THREADS = $(ROUTE_THREADS)

# ---- stream out ------------------------------------------------------------
# A copy of the technology file is made for this build folder, because it
# names its LEFs relative to the DEF's folder. The register files have no GDS
# and stay empty cells.
PYTHON_EXE ?= python3
KIT        := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(KIT)/lef/asap7_tech_1x_201209.lef \
              $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(KIT)/lef/fakeregfile_32x46.lef $(KIT)/lef/fakeregfile_64x64.lef
CELL_GDS   := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(STAMPS)/6_gds: $(OUT)/6_final.def FORCE
	@+$(STAMP) $@ $(filter-out FORCE,$^)

$(OUT)/6_final.gds: $(STAMPS)/6_gds
	mkdir -p $(LOGS) $(OUT)/views
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(OUT)/views/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=isq -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(OUT)/views/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

.PHONY: scan-stitch cts-repair grt fill eco gds image-final check-xprop check-scan-stitch check-scan \
        check-cts check-grt check-eco-grt check-final demo-bad-final demo-eco-grt signoff
scan-stitch: $(OUT)/3_4_scan_stitch.odb
cts:         $(OUT)/4_cts.odb
cts-repair:  $(OUT)/4_1_cts_repair.odb
grt:         $(OUT)/5_1_grt.odb
route:       $(OUT)/5_2_route.odb
fill:        $(OUT)/5_3_fill.odb
eco:         $(OUT)/5_4_eco.odb
final:       $(OUT)/6_final.odb
gds:         $(OUT)/6_final.gds
image-final: $(REPORTS)/6_final.png

# ---- late checks -----------------------------------------------------------
FINAL_CHECK := ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/run_final_check.sh

check-xprop:
	ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) $(ROOT)/scripts/xprop_sim.sh

$(OUT)/3_4_scan_stitch.v: $(OUT)/3_4_scan_stitch.odb
	ISQ_NETLIST_ODB=$< ISQ_NETLIST_OUT=$@ $(OPENROAD) $(ROOT)/scripts/write_netlist.tcl

check-scan-stitch: $(OUT)/3_4_scan_stitch.v
	ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) $(ROOT)/scripts/scan_shift_sim.sh $< $(OUT)/reports/scan_chains.txt

check-scan: $(OUT)/6_final.v
	ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) $(ROOT)/scripts/scan_shift_sim.sh $< $(OUT)/reports/scan_chains.txt

check-cts: $(OUT)/4_cts.odb
	$(FINAL_CHECK) $(OUT)/4_cts.odb func cts $(OUT)/2_floorplan.odb
	$(FINAL_CHECK) $(OUT)/4_cts.odb shift cts

# Shift hold at the scan ports from the hold-repaired tree on
check-cts-repair: $(OUT)/4_1_cts_repair.odb
	ISQ_CHECK_SCAN_HOLD=1 $(FINAL_CHECK) $(OUT)/4_1_cts_repair.odb shift cts

# Overflow left by the global route after its repair; the stage goes on past it
check-grt: $(OUT)/5_1_grt.odb
	$(ROOT)/scripts/check_grt.sh $(REPORTS)/5_1_grt_summary.txt

# Overflow of the guides that the ECO round's router took
check-eco-grt: $(OUT)/5_4_eco.odb
	$(ROOT)/scripts/check_grt.sh $(REPORTS)/5_4_eco_summary.txt

# Both modes run even when the first fails, and either failure fails the target
check-final: $(OUT)/6_final.odb
	status=0; \
	ISQ_CHECK_SPEF=$(OUT)/6_final.spef $(FINAL_CHECK) $(OUT)/6_final.odb func routed $(OUT)/2_floorplan.odb || status=1; \
	ISQ_CHECK_SPEF=$(OUT)/6_final.spef ISQ_CHECK_SCAN_HOLD=1 $(FINAL_CHECK) $(OUT)/6_final.odb shift routed || status=1; \
	exit $$status

# The ECO round on a copy of the routed build, with an incremental route that
# ends congested (test input scripts/eco_congested.tcl), before and after its
# guard; needs a routed build, so it is kept out of CI
demo-eco-grt: $(OUT)/5_3_fill.odb $(OUT)/5_4_eco_before.spef
	ISQ_ROOT=$(ROOT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/demo_eco_grt.sh $(OUT)

demo-bad-final: $(OUT)/3_3_place.odb $(OUT)/4_cts.odb
	ISQ_ROOT=$(ROOT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/demo_bad_final.sh \
	  $(OUT) $(OUT)/3_3_place.odb $(OUT)/2_floorplan.odb $(OUT)/4_cts.odb

# ---- sign-off --------------------------------------------------------------
# Sub-makes go through SUBMAKE, because make runs a line that names $(MAKE)
# even under -n, and a dry run must not start the sign-off run.
SUBMAKE = $(MAKE) --no-print-directory

# Every part runs even after an earlier failure, and any failure fails the
# target. Hours long, kept out of CI; figures go to runs/signoff.csv.
signoff: $(OUT)/6_final.gds $(OUT)/6_final.v
	status=0; \
	signoff run signoff/isq.toml -D build=$(BUILD) -j $(THREADS) --record || status=1; \
	$(SUBMAKE) -k check-grt check-eco-grt check-final check-scan check-xprop BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(SUBMAKE) handoff BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	exit $$status

# ---- hand-off --------------------------------------------------------------
# Integration views, rewritten every call
HANDOFF := $(OUT)/handoff

.PHONY: handoff
handoff: $(OUT)/6_final.odb $(OUT)/6_final.gds
	mkdir -p $(LOGS)
	ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/handoff.sh \
	  $(OUT)/6_final.odb $(OUT)/6_final.gds $(HANDOFF) 2>&1 | tee $(LOGS)/handoff.log

# ---- checks ----------------------------------------------------------------
CHECK := ISQ_ROOT=$(ROOT) ISQ_OUT=$(OUT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/run_check.sh

check-constraints: $(OUT)/3_1_global_place.odb
	$(CHECK) constraints $(OUT)/3_1_global_place.odb func $(FLOW)/isq_func.sdc
	$(CHECK) constraints $(OUT)/3_1_global_place.odb shift $(FLOW)/isq_shift.sdc

check-layout: check-layout-floorplan check-layout-placed

check-layout-floorplan: $(OUT)/3_1_global_place.odb
	$(CHECK) layout $(OUT)/2_floorplan.odb fixed

check-layout-placed: $(OUT)/3_1_global_place.odb
	$(CHECK) layout $(OUT)/3_1_global_place.odb fixed

check-targets: $(OUT)/3_1_global_place.odb
	$(CHECK) targets $(OUT)/2_floorplan.odb $(OUT)/3_1_global_place.odb

check-place: $(OUT)/3_3_place.odb
	$(CHECK) layout $(OUT)/3_3_place.odb all
	$(CHECK) targets $(OUT)/2_floorplan.odb $(OUT)/3_3_place.odb

checks: check-constraints check-layout check-targets

# Checks on broken inputs
demo-bad-checks: $(OUT)/3_1_global_place.odb
	ISQ_ROOT=$(ROOT) ISQ_THREADS=$(THREADS) $(ROOT)/scripts/demo_bad_checks.sh $(OUT)

ci-flow: global-place checks demo-bad-checks

clean-flow:
	rm -rf $(OUT)

# Run once on a build folder after the stamp hash changes. A dry run of all
# stages rewrites each existing stamp by the new hash and keeps its date.
rehash-stamps:
	$(SUBMAKE) -n gds report image image-final STAMP="$(ROOT)/scripts/stamp.sh --rehash" > /dev/null
