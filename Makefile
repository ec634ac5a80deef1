SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
WORK ?= build/flow
VARIANT ?= base
RESULTS = $(WORK)/results/ihp-sg13g2/clf/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/clf/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/clf/$(VARIANT)

RTL ?= $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("design.json"))["files"] for f in glob.glob(p))))')

# N_CLASSIFIERS overrides the RTL default for trial synthesis only
ifdef N_CLASSIFIERS
TOP_PARAMS = VERILOG_TOP_PARAMS="N_CLASSIFIERS $(N_CLASSIFIERS)"
endif

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(RTL)" $(TOP_PARAMS)
PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# stage keys
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. File dates are not used, because a checkout sets them anew.
digest = $(shell cat /dev/null $(1) | sha256sum | cut -c1-16)
SDC = constraints/clf_flow.sdc constraints/clf_func.sdc constraints/clf_electrical.sdc
SYNTH_INPUTS = $(RTL) $(SDC) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/layout.mk flow/tracks.tcl flow/routing_layers.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
GPL_INPUTS = flow/global_place_hook.tcl flow/read_registers.tcl flow/scan_stitch.tcl
PLACE_INPUTS =
CTS_INPUTS = flow/cts_repair.tcl

SYNTH_KEY := $(call digest,$(SYNTH_INPUTS)) $(N_CLASSIFIERS)
SYNTH_KEY := $(shell echo "$(SYNTH_KEY)" | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell (echo $(SYNTH_KEY); cat /dev/null $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
GPL_KEY := $(shell (echo $(FLOORPLAN_KEY); cat /dev/null $(GPL_INPUTS)) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell (echo $(GPL_KEY); cat /dev/null $(PLACE_INPUTS)) | sha256sum | cut -c1-16)
CTS_KEY := $(shell (echo $(PLACE_KEY); cat /dev/null $(CTS_INPUTS)) | sha256sum | cut -c1-16)

.PHONY: all synth floorplan gpl place cts ci-flow check-floorplan timing-report clock-report picture cell-counts clean-flow

all: cts check-floorplan timing-report clock-report picture

synth: $(RESULTS)/.synth-$(SYNTH_KEY)
floorplan: $(RESULTS)/.floorplan-$(FLOORPLAN_KEY)
gpl: $(RESULTS)/.gpl-$(GPL_KEY)
place: $(RESULTS)/.place-$(PLACE_KEY)
cts: $(RESULTS)/.cts-$(CTS_KEY)

# stages
$(RESULTS)/.synth-$(SYNTH_KEY):
	rm -f $(RESULTS)/.synth-*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(RESULTS)/.floorplan-$(FLOORPLAN_KEY): | $(RESULTS)/.synth-$(SYNTH_KEY)
	rm -f $(RESULTS)/.floorplan-*
	$(ORFS) do-floorplan
	touch $@

$(RESULTS)/.gpl-$(GPL_KEY): | $(RESULTS)/.floorplan-$(FLOORPLAN_KEY)
	rm -f $(RESULTS)/.gpl-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(RESULTS)/.place-$(PLACE_KEY): | $(RESULTS)/.gpl-$(GPL_KEY)
	rm -f $(RESULTS)/.place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(RESULTS)/.cts-$(CTS_KEY): | $(RESULTS)/.place-$(PLACE_KEY)
	rm -f $(RESULTS)/.cts-*
	$(ORFS) do-cts
	touch $@

# checks
# ci-flow stops after global placement. Its checks fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# that does not reach every cell and macro pin.
ci-flow: gpl
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
	    CHECK_SDC=constraints/clf_$$mode.sdc || exit 1; \
	  ! grep -E '^\[(WARNING|ERROR) (STA|ORD|PSM)' $(LOGS)/ci_checks_$$mode.log || exit 1; \
	done

check-floorplan: place
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SCOPES=$(RESULTS)/clf_scopes.txt \
	CHECK_CONFIG="flow/config.mk flow/layout.mk" \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# functional timing at the slow corner after placement and the trial tree
timing-report: cts
	for stage in 3_place 4_cts; do \
	  $(ORFS) run RUN_SCRIPT=flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$$stage \
	    REPORT_STAGE=$$stage REPORT_SDC=constraints/clf_func.sdc || exit 1; \
	done

# trial tree: slow-corner insertion delay of each region and bank
clock-report: cts
	$(ORFS) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report CORNERS=slow

picture: place
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(RESULTS)/3_place.def > $(RESULTS)/write_def.tcl
	$(OPENROAD) $(RESULTS)/write_def.tcl > $(LOGS)/picture.log
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/3_place.def $(REPORTS)/clf_placed.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# trial synthesis at each classifier count
cell-counts:
	$(MAKE) -j 4 $(foreach n,3 4 5 6,cell-count-$(n))
	@for n in 3 4 5 6; do cat $(WORK)/results/ihp-sg13g2/clf/n$$n/cell_count.txt; done | tee $(WORK)/cell_counts.txt

cell-count-%:
	$(MAKE) synth VARIANT=n$* N_CLASSIFIERS=$* NUM_CORES=2
	python3 flow/cell_count.py $* $(WORK)/reports/ihp-sg13g2/clf/n$*/synth_stat.txt \
	  > $(WORK)/results/ihp-sg13g2/clf/n$*/cell_count.txt

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
