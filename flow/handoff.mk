# Hand-off views for the chip top, from the final database
# Each openroad session takes THREADS threads, so run views without -j.

VIEWS_DB ?= $(OUT)/6_final.odb
VIEWS_GDS ?= $(OUT)/6_final.gds
VIEWS_DIR ?= $(OUT)/views
VIEWS_SDC ?= constraints/fruitane_jdm.sdc
export VIEWS_DB VIEWS_DIR VIEWS_SDC

VIEW_NAME := $(VIEWS_DIR)/fruitane_jdm
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
HANDOFF := flow/handoff.tcl $(COMMON)

VIEW_FILES := $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME).pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_NAME).$(mode).sdc) \
	$(if $(VIEWS_GDS),$(VIEW_NAME).gds)

.PHONY: views check-views check-views-selftest

views: check-views

$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME).pg.v &: $(VIEWS_DB) flow/handoff_layout.tcl $(HANDOFF)
	$(call run_stage,$(OPENROAD) flow/handoff_layout.tcl,views_layout)

$(VIEW_NAME)_%.lib $(VIEW_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_SDC) flow/handoff_timing.tcl $(HANDOFF)
	$(call run_stage,VIEWS_CORNER=$* $(OPENROAD) flow/handoff_timing.tcl,views_$*)

# The port budgets follow the mean clock arrival, which needs the parasitics of
# the flow's corners
$(VIEW_NAME).%.sdc: $(VIEWS_DB) $(VIEWS_SDC) $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef flow/handoff_sdc.tcl $(HANDOFF)
	$(call run_stage,VIEWS_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl,views_sdc_$*)

$(VIEW_NAME).gds: $(VIEWS_GDS)
	cp $< $@

check-views: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(LOGS)
	python3 scripts/check_views.py $(VIEWS_DIR) $(if $(VIEWS_GDS),--gds $(VIEW_NAME).gds) | tee $(LOGS)/views_check.log
	VIEWS_LEF=$(VIEW_NAME).lef VIEWS_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib)" \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl | tee $(LOGS)/views_check_lef.log

# Both checks must fail on a copy of the views with a pin turned round, a
# Liberty pin dropped and an obstruction in the notch
VIEWS_SELFTEST := $(OUT)/selftest/views

check-views-selftest: $(VIEW_FILES)
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	cp $(filter-out %.spef %.v %.gds,$(VIEW_FILES)) $(VIEWS_SELFTEST)
	for file in $(filter %.spef %.v,$(VIEW_FILES)); do ln -s $$(realpath $$file) $(VIEWS_SELFTEST)/; done
	sed -i '/PIN m_axis_tready/,/END m_axis_tready/s/DIRECTION INPUT/DIRECTION OUTPUT/' $(VIEWS_SELFTEST)/fruitane_jdm.lef
	sed -i '/^    LAYER Metal4 ;/a\      RECT 2900.000 1900.000 2910.000 1910.000 ;' $(VIEWS_SELFTEST)/fruitane_jdm.lef
	sed -i 's/pin("scan_en")/pin("scan_enable")/' $(VIEWS_SELFTEST)/fruitane_jdm_typical.lib
	if python3 scripts/check_views.py $(VIEWS_SELFTEST) > $(LOGS)/views_selftest.log; then \
	  echo "check_views.py passed doctored views"; exit 1; fi
	if VIEWS_LEF=$(VIEWS_SELFTEST)/fruitane_jdm.lef VIEWS_LIBERTY=$(VIEWS_SELFTEST)/fruitane_jdm_typical.lib openroad -no_init -no_splash -exit scripts/check_views.tcl \
	  > $(LOGS)/views_selftest_lef.log; then echo "check_views.tcl passed doctored views"; exit 1; fi
	grep FAIL $(LOGS)/views_selftest.log $(LOGS)/views_selftest_lef.log
