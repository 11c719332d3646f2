# Fruitane-JDM implementation flow: Yosys and OpenROAD driven by our own Tcl

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export THREADS ?= 4
export STATES_PER_CYCLE ?= 4
export FLOW_RESULTS ?= build/flow

OUT := $(FLOW_RESULTS)
LOGS := $(OUT)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_EXTRA ?=
export RTL_FILES := $(RTL_FILES) $(RTL_EXTRA)

SYNTH_SCRIPTS := flow/synth.tcl flow/settings.tcl flow/views.tcl
COMMON := flow/settings.tcl flow/views.tcl flow/common.tcl
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Runs one stage, logs it and keeps its wall time
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: synth synth-units floorplan place-global place image route-estimate ci-flow check-floorplan \
	check-floorplan-selftest clean-flow

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place-global: $(OUT)/3_place_global.odb
place: $(OUT)/3_place_detail.odb $(OUT)/reports/3_place_detail.func.timing.txt
image: $(OUT)/3_place_detail.png $(OUT)/3_place_detail.units.png

$(OUT)/1_synth.v: $(RTL_FILES) $(RTL_EXTRA) $(SYNTH_SCRIPTS)
	$(call run_stage,SYNTH_NETLIST=$@ SYNTH_REPORT=$(OUT)/reports/1_synth.stat.txt yosys -c flow/synth.tcl,1_synth)

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v flow/floorplan.tcl constraints/fruitane_jdm.sdc $(COMMON)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(OUT)/3_place_global.odb: $(OUT)/2_floorplan.odb flow/place_global.tcl flow/scan_chains.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/place_global.tcl,3_place_global)

$(OUT)/3_place_detail.odb: $(OUT)/3_place_global.odb flow/place_detail.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/place_detail.tcl,3_place_detail)

$(OUT)/reports/%.func.timing.txt: $(OUT)/%.odb flow/report.tcl
	$(call run_stage,REPORT_STAGE=$* REPORT_MODE=func $(OPENROAD) flow/report.tcl,$*.func)

$(OUT)/3_place_detail.png: $(OUT)/3_place_detail.odb flow/image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,image)

route-estimate: $(OUT)/3_place_detail.odb flow/route_estimate.tcl
	$(call run_stage,$(OPENROAD) flow/route_estimate.tcl,3_route_estimate)

$(OUT)/3_place_detail.units.png: $(OUT)/3_place_detail.odb scripts/unit_map.py
	$(call run_stage,openroad -python -exit scripts/unit_map.py $< $@,unit_map)

# Cell counts per unit, with the units kept apart, at four and two states a cycle
synth-units: $(OUT)/reports/units_p4.stat.txt $(OUT)/reports/units_p2.stat.txt
	python3 scripts/unit_cells.py $^ | tee $(OUT)/reports/unit_cells.txt

$(OUT)/reports/units_p%.stat.txt: $(RTL_FILES) $(RTL_EXTRA) $(SYNTH_SCRIPTS)
	$(call run_stage,STATES_PER_CYCLE=$* SYNTH_HIERARCHICAL=1 SYNTH_NETLIST=$(OUT)/units_p$*/synth.v SYNTH_REPORT=$@ yosys -c flow/synth.tcl,units_p$*)

ci-flow: $(OUT)/3_place_global.odb
	$(call run_stage,CHECK_MODE=func $(OPENROAD) flow/ci_check.tcl,ci_check_func)
	$(call run_stage,CHECK_MODE=shift $(OPENROAD) flow/ci_check.tcl,ci_check_shift)
	START_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/3_place_global.odb GLOBAL_PLACEMENT=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/ci_floorplan.log

check-floorplan: $(OUT)/2_floorplan.odb $(OUT)/3_place_detail.odb
	START_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/3_place_detail.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/check_floorplan.log

# The check must fail on a database with a macro moved into the notch
check-floorplan-selftest: $(OUT)/2_floorplan.odb $(OUT)/3_place_detail.odb
	@mkdir -p $(OUT)/selftest
	$(OPENROAD) scripts/misplace_macro.tcl > $(LOGS)/selftest_prepare.log
	if START_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/selftest/macro_in_notch.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/selftest.log; then \
	  echo "check-floorplan passed a macro in the notch"; exit 1; fi
	grep FAIL $(LOGS)/selftest.log

clean-flow:
	rm -rf $(OUT)/1_synth.* $(OUT)/2_* $(OUT)/3_* $(OUT)/reports $(OUT)/logs $(OUT)/units_p* $(OUT)/selftest

# Continuous integration: model tests, the bench and its mutants by sign-off,
# the flow through global placement with its checks, and the early sign-off
SIGNOFF_CONFIG := signoff/fruitane_jdm.toml

.PHONY: ci test-model signoff-bench signoff-early

ci: test-model signoff-bench ci-flow signoff-early

test-model:
	python3 -m pytest -q model

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

signoff-early: $(OUT)/3_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place_global.odb
