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

.PHONY: synth synth-units floorplan place-global place clock-tree route-global route route-repair route-second route-fix final image image-final route-estimate ci-flow check-floorplan \
	check-floorplan-selftest clean-flow

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place-global: $(OUT)/3_place_global.odb
place: $(OUT)/3_place_detail.odb $(OUT)/reports/3_place_detail.func.timing.txt
image: $(OUT)/3_place_detail.png $(OUT)/3_place_detail.units.png
image-final: $(OUT)/6_final.png

$(OUT)/1_synth.v: $(RTL_FILES) $(RTL_EXTRA) $(SYNTH_SCRIPTS)
	$(call run_stage,SYNTH_NETLIST=$@ SYNTH_REPORT=$(OUT)/reports/1_synth.stat.txt yosys -c flow/synth.tcl,1_synth)

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v flow/floorplan.tcl constraints/fruitane_jdm.sdc $(COMMON)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(OUT)/3_place_global.odb: $(OUT)/2_floorplan.odb flow/place_global.tcl flow/scan_chains.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/place_global.tcl,3_place_global)

# The chains are stitched by location in global placement, which writes their report
$(OUT)/reports/scan_chains.txt: $(OUT)/3_place_global.odb
	test -f $@

$(OUT)/3_place_detail.odb: $(OUT)/3_place_global.odb flow/place_detail.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/place_detail.tcl,3_place_detail)

$(OUT)/reports/%.func.timing.txt: $(OUT)/%.odb flow/report.tcl
	$(call run_stage,REPORT_STAGE=$* REPORT_MODE=func $(OPENROAD) flow/report.tcl,$*.func)

$(OUT)/3_place_detail.png: $(OUT)/3_place_detail.odb flow/image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,image)

$(OUT)/6_final.png: $(OUT)/6_final.odb flow/image.tcl
	$(call run_stage,IMAGE_DB=$< IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,image_final)

clock-tree: $(OUT)/4_clock_tree.odb

$(OUT)/4_clock_tree.odb: $(OUT)/3_place_detail.odb flow/clock_tree.tcl constraints/fruitane_jdm.sdc $(COMMON)
	$(call run_stage,$(OPENROAD) flow/clock_tree.tcl,4_clock_tree)

route-global: $(OUT)/5_route_global.odb
route: $(OUT)/5_route_detail.odb
route-repair: $(OUT)/5_route_repair.odb
route-second: $(OUT)/5_route_second.odb
route-fix: $(OUT)/5_route_fix.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.gds

$(OUT)/5_route_global.odb: $(OUT)/4_clock_tree.odb flow/route_global.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/route_global.tcl,5_route_global)

$(OUT)/5_route_detail.odb: $(OUT)/5_route_global.odb flow/route_detail.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/route_detail.tcl,5_route_detail)

# Each repair after routing reads its predecessor's wires extracted in a session of their own
$(OUT)/5_route_detail.spef: $(OUT)/5_route_detail.odb flow/extract.tcl $(COMMON)
	$(call run_stage,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,5_route_detail_extract)

$(OUT)/5_route_repair.odb: $(OUT)/5_route_detail.odb $(OUT)/5_route_detail.spef flow/route_repair.tcl \
  flow/repair_routed.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/route_repair.tcl,5_route_repair)

$(OUT)/5_route_repair.spef: $(OUT)/5_route_repair.odb flow/extract.tcl $(COMMON)
	$(call run_stage,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,5_route_repair_extract)

$(OUT)/5_route_second.odb: $(OUT)/5_route_repair.odb $(OUT)/5_route_repair.spef flow/route_second_repair.tcl \
  flow/repair_routed.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/route_second_repair.tcl,5_route_second)

# The last routed pass reads the second repair's wires, extracted the same way
$(OUT)/5_route_second.spef: $(OUT)/5_route_second.odb flow/extract.tcl $(COMMON)
	$(call run_stage,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,5_route_second_extract)

$(OUT)/5_route_fix.odb: $(OUT)/5_route_second.odb $(OUT)/5_route_second.spef flow/route_fix.tcl \
  flow/repair_routed.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/route_fix.tcl,5_route_fix)

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v &: $(OUT)/5_route_fix.odb flow/final.tcl $(COMMON)
	$(call run_stage,$(OPENROAD) flow/final.tcl,6_final)

# GDS from the final DEF and the kit's cell and SRAM layouts. The layout tool's
# technology names its LEF files relative to the DEF's folder, or the GDS
# loses its vias.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PYTHON_EXE ?= python3

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) \
	  --reference-dir $(OUT) --map-files $(PLATFORM_DIR)/sg13g2.map

$(OUT)/6_final.gds: $(OUT)/6_final.def $(OUT)/klayout.lyt
	$(call run_stage,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=fruitane_jdm \
	  -rd in_def=$(OUT)/6_final.def -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,6_gds)

# The SRAM layouts' bit-cell kit cells are empty by design
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

route-estimate: $(OUT)/3_place_detail.odb flow/route_estimate.tcl
	$(call run_stage,$(OPENROAD) flow/route_estimate.tcl,3_route_estimate)

$(OUT)/3_place_detail.units.png: $(OUT)/3_place_detail.odb scripts/unit_map.py scripts/layout_picture.py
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

check-floorplan: $(OUT)/2_floorplan.odb $(OUT)/3_place_detail.odb scripts/check_floorplan.tcl
	@mkdir -p $(LOGS)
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

# Continuous integration: model tests, the bench, its coverage and mutants by sign-off,
# the flow through global placement with its checks, and the early sign-off
SIGNOFF_CONFIG := signoff/fruitane_jdm.toml

.PHONY: ci test-model signoff-bench signoff-early

# The bench and the flow share no file, so they run side by side
ci:
	$(MAKE) --no-print-directory -j 3 test-model signoff-bench ci-flow signoff-early

test-model:
	python3 -m pytest -q model

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

signoff-early: $(OUT)/3_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place_global.odb

# Sign-off: the whole flow to GDS, the after-ECO revision, the sign-off command
# on both, their views and the project's own checks. The feed points for the
# drop analysis follow the final power grid, so a copy is rebuilt and must
# equal the committed one.
.PHONY: signoff signoff-run power-sources signoff-lane-base signoff-lane-eco

power-sources: $(OUT)/6_final.odb scripts/power_sources.tcl
	POWER_DB=$(OUT)/6_final.odb POWER_SOURCES=$(OUT)/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log
	diff -I '^# Generated' signoff/power_sources.toml $(OUT)/power_sources.toml > /dev/null || \
	  { echo "signoff/power_sources.toml is out of date: copy $(OUT)/power_sources.toml"; exit 1; }

SIGNOFF_OUT := build/signoff/full

# A configuration with no row in signoff/pending is judged at the release bars
release_flag = $(if $(shell grep -E '^$(1):' signoff/pending),,--release)

signoff-run: $(OUT)/6_final.odb $(OUT)/6_final.gds power-sources
	signoff run $(SIGNOFF_CONFIG) $(call release_flag,fruitane_jdm) --record -j $(THREADS) --out $(SIGNOFF_OUT)

# Both revisions side by side once the base is routed, each lane with half the
# threads. A lane runs every part even when one fails and notes the failures.
SIGNOFF_THREADS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_LANE_base := signoff-run checks check-floorplan views-base
SIGNOFF_LANE_eco := signoff-eco check-eco-allowance check-eco-allowance-selftest eco-reports check-crossings-eco views-eco
LANES := $(OUT)/lanes

signoff-lane-base signoff-lane-eco: signoff-lane-%:
	@mkdir -p $(LANES)
	@failed=""; \
	for part in $(SIGNOFF_LANE_$*); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part THREADS=$(SIGNOFF_THREADS) \
	    || failed="$$failed $$part"; \
	done; \
	echo "$$failed" > $(LANES)/$*.failed

# The sign-off command exits 0 on SIGNOFF OPEN, so the status of this target
# comes from both verdicts and from every own check. The base and its
# extraction are built first, so the lanes find them up to date.
signoff: $(OUT)/6_final.odb $(OUT)/6_final.gds $(OUT)/6_final.v $(OUT)/2_floorplan.odb $(OUT)/3_place_detail.odb \
  $(OUT)/eco/6_final.spef
	@rm -rf $(LANES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 signoff-lane-base signoff-lane-eco
	@failed="$$(cat $(LANES)/base.failed $(LANES)/eco.failed)"; \
	for report in $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT); do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $$report/report.json 2>/dev/null || echo "no report"); \
	  echo "signoff verdict in $$report: $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed verdict:$$report"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "FAIL: signoff:$$failed"; exit 1; fi; \
	echo "PASS: signoff"

include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
