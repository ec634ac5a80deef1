SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
WORK ?= build/flow
VARIANT ?= base

# speed grades
# GRADE picks the level pair: clf and clf_revb at 140 MHz, clf150 and
# clf150_revb at 150 MHz. A grade differs in its period file, read by the
# constraints through CLF_GRADE_SDC, and in its flow settings (flow/NAME.mk).
GRADE ?= 140
ifeq ($(GRADE),140)
LEVEL = clf
BASE_FOLDER = base
REVB_FOLDER = revb
VIEW_ROOT = build/views
GRADE_INPUTS =
else ifeq ($(GRADE),150)
LEVEL = clf150
BASE_FOLDER = clf150
REVB_FOLDER = clf150_revb
VIEW_ROOT = build/views_clf150
export CLF_GRADE_SDC = constraints/clf150.sdc
GRADE_INPUTS = $(CLF_GRADE_SDC) flow/clf150.mk
else
$(error GRADE is 140 or 150)
endif
FOLDER = $(if $(filter base,$(VARIANT)),$(BASE_FOLDER),$(if $(filter revb,$(VARIANT)),$(REVB_FOLDER),$(VARIANT)))
RESULTS = $(WORK)/results/ihp-sg13g2/clf/$(FOLDER)
REPORTS = $(WORK)/reports/ihp-sg13g2/clf/$(FOLDER)
LOGS = $(WORK)/logs/ihp-sg13g2/clf/$(FOLDER)

RTL ?= $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("design.json"))["files"] for f in glob.glob(p))))')

# N_CLASSIFIERS overrides the RTL default for trial synthesis only
ifdef N_CLASSIFIERS
TOP_PARAMS = VERILOG_TOP_PARAMS="N_CLASSIFIERS $(N_CLASSIFIERS)"
endif

ORFS_FOR = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(2)" GRADE=$(GRADE)
ORFS = $(call ORFS_FOR,$(FOLDER),$(RTL)) $(TOP_PARAMS)
PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# stage keys
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. File dates are not used, because a checkout sets them anew.
digest = $(shell cat /dev/null $(1) | sha256sum | cut -c1-16)
chain = $(shell (echo $(1); cat /dev/null $(2)) | sha256sum | cut -c1-16)
SDC = constraints/clf_flow.sdc constraints/clf_func.sdc constraints/clf_electrical.sdc
SYNTH_INPUTS = $(RTL) $(SDC) $(GRADE_INPUTS) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/layout.mk flow/tracks.tcl flow/routing_layers.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
GPL_INPUTS = flow/global_place_hook.tcl flow/read_registers.tcl flow/scan_stitch.tcl
PLACE_INPUTS =
CTS_INPUTS = flow/clock.mk flow/clock_tree.tcl flow/cts_repair.tcl
GRT_INPUTS = flow/route.mk flow/global_route.tcl flow/route_repair.tcl flow/antenna_diodes.tcl
ROUTE_INPUTS = flow/route_hold.tcl flow/extract.tcl
FINAL_INPUTS =

SYNTH_KEY := $(call digest,$(SYNTH_INPUTS)) $(N_CLASSIFIERS)
SYNTH_KEY := $(shell echo "$(SYNTH_KEY)" | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
GPL_KEY := $(call chain,$(FLOORPLAN_KEY),$(GPL_INPUTS))
PLACE_KEY := $(call chain,$(GPL_KEY),$(PLACE_INPUTS))
CTS_KEY := $(call chain,$(PLACE_KEY),$(CTS_INPUTS))
GRT_KEY := $(call chain,$(CTS_KEY),$(GRT_INPUTS))
ROUTE_KEY := $(call chain,$(GRT_KEY),$(ROUTE_INPUTS))
FINAL_KEY := $(call chain,$(ROUTE_KEY),$(FINAL_INPUTS))

# revision B
# Its synthesis key follows revision A's and the RTL part of the patches in
# eco/, so that a change of the bench patch alone leaves the ECO standing.
REVB_SRC = build/$(REVB_FOLDER)/src
REVB_RTL = $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL))
REVB_RESULTS = $(WORK)/results/ihp-sg13g2/clf/$(REVB_FOLDER)
REVB_REPORTS = $(WORK)/reports/ihp-sg13g2/clf/$(REVB_FOLDER)
REVB_LOGS = $(WORK)/logs/ihp-sg13g2/clf/$(REVB_FOLDER)
BASE_RESULTS = $(WORK)/results/ihp-sg13g2/clf/$(BASE_FOLDER)
ECO_INPUTS = flow/eco_revb.tcl flow/antenna_diodes.tcl
REVB_SYNTH_KEY := $(shell (echo $(SYNTH_KEY); awk '/^--- /{keep = 0} /^\+\+\+ b\/rtl\//{keep = 1} keep' /dev/null eco/*.patch) | \
  sha256sum | cut -c1-16)
ECO_KEY := $(call chain,$(FINAL_KEY) $(REVB_SYNTH_KEY),$(ECO_INPUTS))
REVB_FINAL_KEY := $(ECO_KEY)

.PHONY: all synth floorplan gpl place cts grt route final views signoff ci ci-flow placed-odb \
  check-floorplan timing-report clock-report liberty-cross-check picture cell-counts clean-flow \
  checks check-xcheck check-scan check-utilization check-clock check-power check-tm2 check-banks check-antenna check-cases \
  revb-sources eco revb revb-views signoff-grade endpoint-classes check-dropin antenna-trial formal formal-resets survivor-compare

all: final views revb revb-views check-floorplan timing-report clock-report picture

ifeq ($(VARIANT),revb)
synth: $(REVB_RESULTS)/.synth-$(REVB_SYNTH_KEY)
final: $(REVB_RESULTS)/.final-$(REVB_FINAL_KEY)
else
synth: $(RESULTS)/.synth-$(SYNTH_KEY)
final: $(RESULTS)/.final-$(FINAL_KEY)
endif
eco: $(REVB_RESULTS)/.eco-$(ECO_KEY)
floorplan: $(RESULTS)/.floorplan-$(FLOORPLAN_KEY)
gpl: $(RESULTS)/.gpl-$(GPL_KEY)
place: $(RESULTS)/.place-$(PLACE_KEY)
cts: $(RESULTS)/.cts-$(CTS_KEY)
grt: $(RESULTS)/.grt-$(GRT_KEY)
route: $(RESULTS)/.route-$(ROUTE_KEY)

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

$(RESULTS)/.grt-$(GRT_KEY): | $(RESULTS)/.cts-$(CTS_KEY)
	rm -f $(RESULTS)/.grt-*
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing starts only from a global route without overflow (the
# router stops on any) and with setup slack above ROUTE_SETUP_LIMIT. A run
# that ends its iterations with violations left stops the flow too.
# At 150 MHz global routing reads the adder paths into the frame sum about
# 0.3 ns worse than the routed and extracted layout (-0.177 ns against
# +0.131 ns before hold repair), so that grade starts from -0.2 ns.
ROUTE_SETUP_LIMIT ?= $(if $(filter 150,$(GRADE)),-0.2,-0.1)
$(RESULTS)/.route-$(ROUTE_KEY): | $(RESULTS)/.grt-$(GRT_KEY)
	rm -f $(RESULTS)/.route-*
	$(PYTHON_EXE) -c 'import json, sys; slack = json.load(open(sys.argv[1]))["globalroute__timing__setup__ws"]; \
	  print(f"setup slack at global route {slack:.3f} ns, limit {sys.argv[2]} ns"); sys.exit(slack < float(sys.argv[2]))' \
	  $(LOGS)/5_1_grt.json $(ROUTE_SETUP_LIMIT)
	$(ORFS) do-5_2_route
	$(PYTHON_EXE) -c 'import json, sys; left = json.load(open(sys.argv[1]))["detailedroute__route__drc_errors"]; \
	  print(f"router violations left {left}"); sys.exit(left > 0)' $(LOGS)/5_2_route.json
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(RESULTS)/.final-$(FINAL_KEY): | $(RESULTS)/.route-$(ROUTE_KEY)
	rm -f $(RESULTS)/.final-*
	$(ORFS) do-finish do-gds
	touch $@

# hand-off views for the chip top
# With SIGNOFF_DIR, the folder of the level's sign-off run, the views take
# that run's parasitics, and its timing reports, figures and power by
# instance are handed off beside them, with the idle and full-load power
# reports of the own power check. Without it the views are extracted here,
# for a look before sign-off.
VIEWS ?= $(VIEW_ROOT)$(if $(filter revb,$(VARIANT)),/revb)
SIGNOFF_DIR ?=
views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/clf.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/clf.v
	for view in abstract parasitics; do \
	  VIEW=$$view ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	    $(OPENROAD) -log $(LOGS)/views_$$view.log flow/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	  VIEW=sdc MODE=$$mode ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) -log $(LOGS)/views_sdc_$$mode.log flow/views.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEW=timing CORNER=$$corner ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) -log $(LOGS)/views_timing_$$corner.log flow/views.tcl || exit 1; \
	done
	$(PYTHON_EXE) scripts/view_corners.py $(VIEWS)/clf_slow.lib $(VIEWS)/clf_typ.lib $(VIEWS)/clf_fast.lib \
	  | tee $(LOGS)/views_corners.log
	if [ -n "$(SIGNOFF_DIR)" ]; then \
	  mkdir -p $(VIEWS)/reports && \
	  cp $(SIGNOFF_DIR)/report.json $(VIEWS)/reports/signoff.json && \
	  cp $(SIGNOFF_DIR)/power/instances.tsv $(VIEWS)/reports/power_by_instance.tsv && \
	  cp $(CHECKS_DIR)/idle_power/idle.power.log $(VIEWS)/reports/power_idle.rpt && \
	  cp $(CHECKS_DIR)/idle_power/workload.power.log $(VIEWS)/reports/power_full_load.rpt && \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      VIEW=alignment MODE=$$mode CORNER=$$corner ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	        $(OPENROAD) -log $(LOGS)/views_alignment_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	    done; \
	    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	      for check in setup hold; do \
	        cp $(SIGNOFF_DIR)/timing/$$mode/$$corner/$$check.rpt $(VIEWS)/reports/$${check}_$${mode}_$$corner.rpt || exit 1; \
	      done; \
	    done; \
	  done; \
	fi
	ls -lR $(VIEWS)

# sign-off
# The command's verdict and the project's own checks are both reported for
# both revisions, and the target fails if any fails. The checks are called
# through SUBMAKE rather than $(MAKE), so that make -n only prints these
# lines.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_OUT_REVB ?= build/signoff/$(LEVEL)_revb
SUBMAKE = make --no-print-directory NUM_CORES=$(NUM_CORES) GRADE=$(GRADE) SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_OUT_REVB=$(SIGNOFF_OUT_REVB)

# Both grades are built side by side, each at its own fixed thread count,
# so that each repeats its results exactly. Each grade's log is kept.
CORES_140 ?= 8
CORES_150 ?= 7
signoff:
	mkdir -p build
	status=0; \
	make --no-print-directory signoff-grade GRADE=140 NUM_CORES=$(CORES_140) >build/signoff_140.log 2>&1 & grade140=$$!; \
	make --no-print-directory signoff-grade GRADE=150 NUM_CORES=$(CORES_150) >build/signoff_150.log 2>&1 & grade150=$$!; \
	wait $$grade140 || status=1; \
	wait $$grade150 || status=1; \
	make --no-print-directory check-dropin || status=1; \
	grep -h -E '^SIGNOFF|FAILED|^make.*Error' build/signoff_140.log build/signoff_150.log; \
	exit $$status

# seed queue proofs on the RTL at N = 4
formal: formal-resets
	rm -rf build/formal/seed_queue*
	mkdir -p build/formal
	sby -f -j 3 --prefix build/formal/seed_queue formal/seed_queue.sby

# The release of aresetn at the AXI response flops, which it clears directly,
# and the reset edges with late synchronizers (runs, AXI reset release proof;
# Reset edges proof). Seconds; also run in CI.
formal-resets:
	rm -rf build/formal/axi_reset* build/formal/reset_edges*
	mkdir -p build/formal
	sby -f -j 3 --prefix build/formal/axi_reset formal/axi_reset.sby
	sby -f -j 3 --prefix build/formal/reset_edges formal/reset_edges.sby

# chip-level antenna trial of the abstract, with the kit's deck on the
# merged layout (about 20 minutes)
antenna-trial:
	ABSTRACT=$(VIEWS)/clf.lef OUT=build/chip_antenna DECK=1 \
	  $(OPENROAD) -log build/chip_antenna.log scripts/chip_antenna_trial.tcl

# drop-in
# Each revision of the 150 MHz grade must fit the place of the 140 MHz one
# on the chip top: size, pins, layers and shapes of its abstract.
check-dropin:
	$(PYTHON_EXE) scripts/abstract_compare.py build/views/clf.lef build/views_clf150/clf.lef
	$(PYTHON_EXE) scripts/abstract_compare.py build/views/revb/clf.lef build/views_clf150/revb/clf.lef

# SIGNOFF_ARGS passes options such as --record to both sign-off runs.
SIGNOFF_ARGS ?=
signoff-grade: final revb
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(SUBMAKE) checks VARIANT=$(VARIANT) || status=1; \
	$(SUBMAKE) views VARIANT=$(VARIANT) SIGNOFF_DIR=$(SIGNOFF_OUT) || status=1; \
	$(SUBMAKE) revb-sources || status=1; \
	signoff run signoff/$(LEVEL)_revb.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(SIGNOFF_OUT_REVB) || status=1; \
	$(SUBMAKE) checks VARIANT=revb || status=1; \
	$(SUBMAKE) views VARIANT=revb SIGNOFF_DIR=$(SIGNOFF_OUT_REVB) || status=1; \
	exit $$status

revb:
	$(MAKE) --no-print-directory final VARIANT=revb GRADE=$(GRADE)

revb-views: revb
	$(SUBMAKE) views VARIANT=revb

# own checks
# With VARIANT=revb they judge revision B: its sources, its final database
# and the parasitics of its own sign-off run. Its starting utilization is
# revision A's, because the ECO keeps revision A's floorplan and placement
# and adds its cells only after routing.
ifeq ($(VARIANT),revb)
DESIGN = designs/$(LEVEL)_revb.json
CHECK_SOURCES = revb-sources
CHECK_SIGNOFF_OUT = $(SIGNOFF_OUT_REVB)
CHECKS_DIR = build/checks/$(LEVEL)_revb
UTILIZATION_STAGE = final
UTILIZATION_ODB = $(BASE_RESULTS)/3_place.odb
else
DESIGN = $(if $(filter 140,$(GRADE)),design.json,designs/$(LEVEL).json)
CHECK_SIGNOFF_OUT = $(SIGNOFF_OUT)
CHECKS_DIR = build/checks/$(LEVEL)
UTILIZATION_STAGE = place
UTILIZATION_ODB = $(RESULTS)/3_place.odb
endif
export CHECKS_DIR

checks:
	status=0; \
	for check in xcheck scan utilization clock power tm2 banks antenna; do \
	  echo "=== check-$$check"; \
	  $(SUBMAKE) VARIANT=$(VARIANT) check-$$check || { status=1; echo "=== check-$$check FAILED"; }; \
	done; \
	exit $$status

check-xcheck: final $(CHECK_SOURCES)
	DESIGN=$(DESIGN) scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist $(RESULTS)/6_final.v

check-scan: final
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.rpt

check-utilization: $(UTILIZATION_STAGE)
	ODB=$(UTILIZATION_ODB) openroad -no_init -no_splash -exit scripts/utilization.tcl

# Sign-off's parasitics are used where a sign-off run has left them.
check-clock: final
	spef=$(CHECK_SIGNOFF_OUT)/parasitics; \
	if [ -f $$spef/slow_1p08V_125C.spef ] && [ -f $$spef/fast_1p32V_m40C.spef ]; then \
	  export SPEF_SLOW=$$spef/slow_1p08V_125C.spef SPEF_FAST=$$spef/fast_1p32V_m40C.spef; \
	fi; \
	scripts/clock_insertion.sh $(RESULTS)/6_final.odb

check-power: final $(CHECK_SOURCES)
	DESIGN=$(DESIGN) scripts/idle_power.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef

check-tm2: final
	$(PYTHON_EXE) scripts/tm2_spacing.py $(RESULTS)/6_final.gds

# the kit's antenna rules on the final GDS with the macros' own metal and
# gates, a diode counted only from the metal that joins it (about half an
# hour; judged again without a new run while the GDS is unchanged)
check-antenna: final
	scripts/antenna_gds.sh $(RESULTS)/6_final.gds clf $(RESULTS)/6_final.odb

# bank enables of the RTL over every bench run
check-banks: $(CHECK_SOURCES)
	DESIGN=$(DESIGN) scripts/bank_check.sh

# Each surviving mutant of the default draw, as a patch of rtl/, against the
# unchanged design at every port (runs, Surviving mutants).
survivor-compare:
	status=0; \
	for patch in tests/survivors/*.diff; do \
	  copy=build/checks/survivors/$$(basename $$patch .diff); \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
	  patch -s -F0 -d $$copy -p1 < $$patch || { status=1; continue; }; \
	  echo "=== $$patch"; \
	  CHECKS_DIR=$$copy scripts/survivor_compare.sh $$copy/rtl || status=1; \
	done; \
	exit $$status

# Each own check must fail on its bad input, and for its reason.
CASES = tests/cases
check-cases: export CHECKS_DIR = build/checks/cases
check-cases:
	mkdir -p build/checks/cases
	$(PYTHON_EXE) $(CASES)/clock_insertion/make_def.py
	$(PYTHON_EXE) $(CASES)/scan_shift/make_netlist.py
	$(PYTHON_EXE) $(CASES)/tm2_spacing/make_gds.py
	$(PYTHON_EXE) $(CASES)/abstract_compare/make_lef.py
	$(PYTHON_EXE) $(CASES)/utilization/make_def.py
	$(PYTHON_EXE) $(CASES)/view_corners/make_libs.py
	$(PYTHON_EXE) $(CASES)/antenna_gds/make_gds.py
	for case in clock_insertion/late_clock utilization/dense; do \
	  DEF=$(CASES)/$$case.def ODB=build/checks/cases/$$(basename $$case).odb \
	    openroad -no_init -no_splash -exit $(CASES)/def_to_odb.tcl >/dev/null || exit 1; \
	done
	$(CASES)/expect_fail.sh 'over the 2.7 ns limit' \
	  env SDC=$(CASES)/clock_insertion/late_clock.sdc scripts/clock_insertion.sh build/checks/cases/late_clock.odb
	$(CASES)/expect_fail.sh 'limit 15 %' \
	  scripts/idle_power.sh --judge $(CASES)/idle_power/ungated_idle.power.log $(CASES)/idle_power/ungated_workload.power.log
	$(CASES)/expect_fail.sh '^3 +4 +3$$' \
	  scripts/scan_shift.sh $(CASES)/scan_shift/skipped_flop.v $(CASES)/scan_shift/skipped_flop.rpt
	$(CASES)/expect_fail.sh 'TM2.bR violations [1-9]' \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(CASES)/tm2_spacing/tm2_close.gds
	$(CASES)/expect_fail.sh 'pin s_axi_awvalid lacks Metal2' \
	  $(PYTHON_EXE) scripts/abstract_compare.py $(CASES)/abstract_compare/reference.lef $(CASES)/abstract_compare/moved_pin.lef
	$(CASES)/expect_fail.sh 'out of corner order [1-9]' \
	  $(PYTHON_EXE) scripts/view_corners.py build/checks/cases/view_slow.lib \
	    build/checks/cases/view_typ.lib build/checks/cases/view_fast_as_slow.lib
	$(CASES)/expect_fail.sh 'Ant.b_Metal1 markers 1$$' \
	  scripts/antenna_gds.sh $(CASES)/antenna_gds/joined_high.gds joined_high
	scripts/antenna_gds.sh $(CASES)/antenna_gds/joined_low.gds joined_low
	$(CASES)/expect_fail.sh 'limits 45 to 55 %' \
	  env ODB=build/checks/cases/dense.odb openroad -no_init -no_splash -exit scripts/utilization.tcl
	$(CASES)/expect_fail.sh 'unknown control output samples [1-9]' \
	  scripts/xcheck.sh netlist $(CASES)/xcheck/clf_unreset.v
	rm -rf build/checks/cases/read_held
	mkdir -p build/checks/cases/read_held
	cp -r rtl build/checks/cases/read_held/
	patch -s -F0 -d build/checks/cases/read_held -p1 < $(CASES)/bank_check/read_held.patch
	$(CASES)/expect_fail.sh 'bank [0-7] enabled with A_REN 1 and A_WEN 1' \
	  env DESIGN=$(CASES)/bank_check/read_held.json scripts/bank_check.sh
	rm -rf build/checks/cases/caught_0
	mkdir -p build/checks/cases/caught_0
	cp -r rtl build/checks/cases/caught_0/
	patch -s -F0 -d build/checks/cases/caught_0 -p1 < $(CASES)/survivor_compare/caught_0.diff
	$(CASES)/expect_fail.sh 'link_esum' \
	  scripts/survivor_compare.sh build/checks/cases/caught_0/rtl

# revision B sources
# The ECO's RTL and bench changes are patches in eco/, applied to a copy of
# the sources, so that revision A's sources stay frozen.
revb-sources:
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl model tb $(REVB_SRC)/
	for patch in eco/*.patch; do patch -s -F0 -d $(REVB_SRC) -p1 < $$patch || exit 1; done

# revision B stages
# Revision B is synthesized for sign-off's equivalence check only. Its
# layout is the ECO on revision A's routed database, which the ECO reads
# and never writes.
$(REVB_RESULTS)/.synth-$(REVB_SYNTH_KEY):
	rm -f $(REVB_RESULTS)/.synth-*
	$(MAKE) --no-print-directory revb-sources
	$(call ORFS_FOR,$(REVB_FOLDER),$(REVB_RTL)) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

ifneq ($(VARIANT),base)
$(BASE_RESULTS)/.final-$(FINAL_KEY):
	$(MAKE) --no-print-directory final VARIANT=base NUM_CORES=$(NUM_CORES) GRADE=$(GRADE)
endif

$(REVB_RESULTS)/.eco-$(ECO_KEY): | $(BASE_RESULTS)/.final-$(FINAL_KEY) $(REVB_RESULTS)/.synth-$(REVB_SYNTH_KEY)
	rm -f $(REVB_RESULTS)/.eco-* $(REVB_RESULTS)/.final-*
	ECO_START=$(BASE_RESULTS)/6_final.odb ECO_START_SDC=$(BASE_RESULTS)/6_final.sdc \
	ECO_START_CHAINS=$(BASE_RESULTS)/scan_chains.txt \
	  $(call ORFS_FOR,$(REVB_FOLDER),$(REVB_RTL)) run RUN_SCRIPT=flow/eco_revb.tcl RUN_LOG_NAME_STEM=6_0_eco
	touch $@

# The ECO leaves 6_1_fill.odb, so only the flow's report and GDS steps
# remain. do-finish would rebuild the variant from the start.
$(REVB_RESULTS)/.final-$(REVB_FINAL_KEY): | $(REVB_RESULTS)/.eco-$(ECO_KEY)
	rm -f $(REVB_RESULTS)/.final-*
	$(call ORFS_FOR,$(REVB_FOLDER),$(REVB_RTL)) do-6_report do-gds
	touch $@

# landing checks
ci:
	scripts/ci.sh

placed-odb:
	@echo $(RESULTS)/3_3_place_gp.odb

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

# reports
# functional timing at the slow and fast corners, with the worst paths into
# the banks
TIMING_STAGES = $(if $(filter revb,$(VARIANT)),6_final,3_place 4_cts 6_final)
timing-report: final
	for stage in $(TIMING_STAGES); do \
	  $(ORFS) run RUN_SCRIPT=flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$$stage \
	    REPORT_STAGE=$$stage REPORT_SDC=constraints/clf_func.sdc SIGNOFF_DIR=$(CHECK_SIGNOFF_OUT) || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_6_final_shift \
	  REPORT_STAGE=6_final REPORT_SDC=constraints/clf_shift.sdc SIGNOFF_DIR=$(CHECK_SIGNOFF_OUT)

# failing functional endpoints by class at the slow corner, on a stage's
# database with sign-off's constraints: ENDPOINT_STAGE (default 6_final)
# and ENDPOINT_SPEF, by default the level's sign-off parasitics and else
# the placement estimate
ENDPOINT_STAGE ?= 6_final
ENDPOINT_SPEF ?= $(if $(filter 6_%,$(ENDPOINT_STAGE)),$(wildcard $(CHECK_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef))
endpoint-classes:
	ODB=$(RESULTS)/$(ENDPOINT_STAGE).odb SPEF=$(ENDPOINT_SPEF) OUT=$(REPORTS)/endpoint_classes_$(ENDPOINT_STAGE) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD) -log $(LOGS)/endpoint_classes_$(ENDPOINT_STAGE).log flow/endpoint_classes.tcl

# the final layout timed with the platform's older Liberty, after a
# sign-off run
liberty-cross-check: final
	for mode in func shift; do \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    MODE=$$mode CORNER=$$corner ODB=$(RESULTS)/6_final.odb SIGNOFF_DIR=$(CHECK_SIGNOFF_OUT) \
	      $(OPENROAD) -log $(REPORTS)/liberty_cross_check_$${mode}_$$corner.log flow/liberty_cross_check.tcl || exit 1; \
	  done; \
	done

# slow-corner insertion delay of each region and bank
clock-report: cts
	$(ORFS) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report CORNERS=slow

# The second picture is the antenna diodes beside bank 4's address and
# control pins.
picture: final
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.gds $(REPORTS)/clf_routed.png
	$(PYTHON_EXE) flow/diode_picture.py $(RESULTS)/6_final.gds $(REPORTS)/clf_diodes.png 1640 112 1700 150
ifeq ($(VARIANT),revb)
	$(PYTHON_EXE) flow/eco_picture.py $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(REPORTS)/clf_eco.png
endif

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
