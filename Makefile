SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

PYTHON3 ?= python3
PNR_DIR ?= build/pnr
EQ_NETLIST ?= $(PNR_DIR)/netlist/moraine_fmt.v

include tools/tools.mk
include tools/layout.mk
include tools/sim.mk

# LAYOUT INPUTS
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC ?= constraints/func.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
FLOW_COMMON = flow/settings.tcl flow/corners.tcl flow/common.tcl flow/reports.tcl
FLOW_ENV = FLOW_BUILD=$(PNR_DIR) FLOW_NETLIST=$(PNR_NETLIST) FLOW_SDC=$(PNR_SDC) FLOW_SHIFT_SDC=$(PNR_SHIFT_SDC) \
	FLOW_THREADS=$(PNR_THREADS) FLOW_PYTHON=$(PYTHON3)
STAMPS = $(PNR_DIR)/stamps
LOGS = $(PNR_DIR)/logs

# STAGES
# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds their hashes and is rewritten only when these differ, so file
# dates alone never start a stage.
define stage
$(STAMPS)/$(1): FORCE $(3)
	@flow/stamp.sh $$@ flow/$(2).tcl $(FLOW_COMMON) $(3)

$(4): $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	@start=$$$$(date +%s.%N); \
	$(FLOW_ENV) $(5) $(PNR) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; \
	awk -v start=$$$$start -v end=$$$$(date +%s.%N) 'BEGIN {printf "layout stage %-22s %6.1f s\n", "$(1)", end - start}' \
		| tee -a $(LOGS)/times.txt
endef

$(eval $(call stage,1_floorplan,floorplan,$(PNR_NETLIST) $(PNR_SDC) flow/pins_1_3_1.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage,2_scan_swap,scan_swap,$(PNR_DIR)/1_floorplan.odb,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call stage,3_power_grid,pdn,$(PNR_DIR)/2_scan_swap.odb flow/pdn_grid.tcl,$(PNR_DIR)/3_power_grid.odb))
$(eval $(call stage,4_global_place,place,$(PNR_DIR)/3_power_grid.odb $(PNR_SDC),$(PNR_DIR)/4_global_place.odb))
$(eval $(call stage,4_spare_cells,spare_cells,$(PNR_DIR)/4_global_place.odb,$(PNR_DIR)/4_spare_cells.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch,$(PNR_DIR)/4_spare_cells.odb $(PNR_SDC),$(PNR_DIR)/5_scan_stitch.odb))
$(eval $(call stage,6_detail_place,detail_place,$(PNR_DIR)/5_scan_stitch.odb $(PNR_SDC),$(PNR_DIR)/6_detail_place.odb))
$(eval $(call stage,7_placed_timing,timing,$(PNR_DIR)/6_detail_place.odb $(PNR_SDC),$(PNR_DIR)/reports/func_placed_timing_summary.txt))
$(eval $(call stage,7_placed_timing_shift,timing,$(PNR_DIR)/6_detail_place.odb $(PNR_SHIFT_SDC),$(PNR_DIR)/reports/shift_placed_timing_summary.txt,FLOW_SDC=$(PNR_SHIFT_SDC) FLOW_MODE=shift))
$(eval $(call stage,7_hazard_lookup,hazard_lookup,$(PNR_DIR)/6_detail_place.odb $(PNR_SDC),$(PNR_DIR)/reports/hazard_lookup.txt))
$(eval $(call stage,8_cts,cts,$(PNR_DIR)/6_detail_place.odb $(PNR_SDC) $(PNR_SHIFT_SDC),$(PNR_DIR)/8_cts.odb))
$(eval $(call stage,9_global_route,global_route,$(PNR_DIR)/8_cts.odb $(PNR_SDC) $(PNR_SHIFT_SDC),$(PNR_DIR)/9_global_route.odb))
$(eval $(call stage,10_route,route,$(PNR_DIR)/9_global_route.odb $(PNR_SDC),$(PNR_DIR)/10_route.odb))
$(eval $(call stage,11_eco,eco,$(PNR_DIR)/10_route.odb $(PNR_SDC) $(PNR_SHIFT_SDC) flow/spef_corner.py,$(PNR_DIR)/11_eco.odb))
$(eval $(call stage,12_final,final,$(PNR_DIR)/11_eco.odb $(PNR_SDC) $(PNR_SHIFT_SDC),$(PNR_DIR)/final.odb))

.PHONY: floorplan scan-swap power-grid global-place spare-cells scan-stitch detail-place place timing cts global-route route eco final
floorplan: $(PNR_DIR)/1_floorplan.odb
scan-swap: $(PNR_DIR)/2_scan_swap.odb
power-grid: $(PNR_DIR)/3_power_grid.odb
global-place: $(PNR_DIR)/4_global_place.odb
spare-cells: $(PNR_DIR)/4_spare_cells.odb
scan-stitch: $(PNR_DIR)/5_scan_stitch.odb
detail-place: $(PNR_DIR)/6_detail_place.odb
cts: $(PNR_DIR)/8_cts.odb
global-route: $(PNR_DIR)/9_global_route.odb
route: $(PNR_DIR)/10_route.odb
eco: $(PNR_DIR)/11_eco.odb
final: $(PNR_DIR)/final.odb
timing place: $(PNR_DIR)/reports/func_placed_timing_summary.txt $(PNR_DIR)/reports/shift_placed_timing_summary.txt
	@cat $^

# GDS
# The routed DEF streamed with the kit's cell and SRAM layouts
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
GDS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach master,$(MACRO_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(MACRO_MASTERS),$(KIT)/sg13g2_sram/gds/$(master).gds)
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	$(PYTHON3) flow/gds.py --def $(PNR_DIR)/final.def $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--cells $(gds)) --layer-map $(LAYER_MAP) --top moraine_fmt --output $@ \
		> $(LOGS)/gds.log 2>&1 || (tail -25 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

.PHONY: gds
gds: $(PNR_DIR)/final.gds

# HAND-OFF VIEWS
# Every view comes from the final database of one run, and the manifest,
# written last, names that run and the commit of the scripts
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
# The own checks' typical-corner sessions feed the hold-share report
CHECK_DIR ?= build/checks

# Extraction corner of each timing corner, as the sign-off extracts them: one
# extraction with the flow's rules, then the capacitance scaled at the slow
# and fast corners by the factors of the flow's settings
EXTRACTION_slow = slow_max_rc
EXTRACTION_typ = typ_nominal_rc
EXTRACTION_fast = fast_min_rc
capacitance_scale = $(or $(shell sed -n 's/^set corner_capacitance {.*$(1) \([0-9.]*\).*}$$/\1/p' flow/settings.tcl),\
	$(error no capacitance scale for $(1) in flow/settings.tcl))

HANDOFF_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(corner)).spef)
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/moraine_fmt_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF_DIR)/moraine_fmt.gds $(HANDOFF_DIR)/moraine_fmt.lef \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/moraine_fmt_$(corner).lib) \
	$(HANDOFF_DIR)/moraine_fmt.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	$(HANDOFF_DIR)/pin_order.tcl $(HANDOFF_DIR)/pin_order.tsv $(HANDOFF_DIR)/hold_share.txt \
	$(HANDOFF_DIR)/spare_cells.csv
VIEW_ENV = $(FLOW_ENV) FLOW_HANDOFF=$(HANDOFF_DIR)

$(HANDOFF_DIR)/moraine_fmt.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/moraine_fmt.lef: $(PNR_DIR)/final.odb flow/views.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(VIEW_ENV) FLOW_VIEW=lef $(PNR) flow/views.tcl > $(HANDOFF_WORK)/view_lef.log 2>&1 \
		|| (tail -25 $(HANDOFF_WORK)/view_lef.log; exit 1)

# The timing views take the functional constraints without the driving cells
$(HANDOFF_WORK)/views_func.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# corner_views corner: the corner's parasitics, its Liberty view and the
# constraints of each mode, each session with only that corner loaded
define corner_views
$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(1)).spef: $(PNR_DIR)/final.odb flow/spef_corner.py flow/settings.tcl
	@mkdir -p $$(@D)
	$(PYTHON3) flow/spef_corner.py $(PNR_DIR)/final/moraine_fmt.spef $$@ --factor $(call capacitance_scale,$(1))

$(HANDOFF_DIR)/moraine_fmt_$(1).lib: $(PNR_DIR)/final.odb flow/views.tcl $(HANDOFF_WORK)/views_func.sdc \
		$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(1)).spef
	$(VIEW_ENV) FLOW_VIEW=$(1) FLOW_VIEW_SDC=$(HANDOFF_WORK)/views_func.sdc \
		FLOW_VIEW_SPEF=$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(1)).spef $(PNR) flow/views.tcl \
		> $(HANDOFF_WORK)/view_$(1).log 2>&1 || (tail -25 $(HANDOFF_WORK)/view_$(1).log; exit 1)

$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/moraine_fmt_$(mode)_$(1).sdc): $(HANDOFF_DIR)/moraine_fmt_%_$(1).sdc: \
		$(PNR_DIR)/final.odb flow/views.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(1)).spef
	@mkdir -p $(HANDOFF_WORK)
	$(VIEW_ENV) FLOW_VIEW=sdc FLOW_VIEW_MODE=$$* FLOW_VIEW_CORNER=$(1) \
		FLOW_VIEW_SPEF=$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(1)).spef $(PNR) flow/views.tcl \
		> $(HANDOFF_WORK)/sdc_$$*_$(1).log 2>&1 || (tail -25 $(HANDOFF_WORK)/sdc_$$*_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

$(HANDOFF_DIR)/moraine_fmt.v: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final/moraine_fmt.v $@

$(HANDOFF_DIR)/pin_order.tcl: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/pin_order.tcl $@

$(HANDOFF_DIR)/pin_order.tsv: $(PNR_DIR)/final.odb $(HANDOFF_DIR)/pin_order.tcl flow/pin_table.py
	$(PYTHON3) flow/pin_table.py --def $(PNR_DIR)/final.def --pin-order $(HANDOFF_DIR)/pin_order.tcl --output $@

$(HANDOFF_DIR)/hold_share.txt: $(PNR_DIR)/final.odb flow/check_hold_share.py \
		$(CHECK_DIR)/func_typ/clock_pins.tsv $(CHECK_DIR)/shift_typ/clock_pins.tsv
	@mkdir -p $(@D)
	$(PYTHON3) flow/check_hold_share.py --netlist $(PNR_DIR)/final/moraine_fmt.v --lef $(CELL_LEF) \
		--slack $(CHECK_DIR)/func_typ/slack.txt --slack $(CHECK_DIR)/shift_typ/slack.txt --report $@

$(HANDOFF_DIR)/spare_cells.csv: $(PNR_DIR)/spare_cells.csv
	@mkdir -p $(@D)
	cp $< $@

# The manifest is written on every call, since the commit can change where
# no view does
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	$(PYTHON3) flow/manifest.py --database $(PNR_DIR)/final.odb --stage-log $(LOGS)/12_final.log \
		--output $(HANDOFF_DIR)/manifest.tsv $^
	@ls -l $^ $(HANDOFF_DIR)/manifest.tsv

# STANDALONE CONSTRAINTS
# A fresh timer per mode and corner reads only that corner's Liberty files,
# the hand-off netlist, SPEF and SDC. Any warning or error, an unconstrained
# endpoint or no timed path fails it.
# handoff_sdc_check mode, corner, SPEF, SDC, log
handoff_sdc_check = (CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF_DIR)/moraine_fmt.v CHECK_SPEF=$(3) \
	CHECK_SDC=$(4) $(TIMER) -threads $(HANDOFF_THREADS) flow/check_handoff_sdc.tcl > $(5) 2>&1 \
	&& ! grep -m 20 -E '^(Warning|Error)' $(5) && grep '^HANDOFF-SDC ' $(5))
HANDOFF_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner):$(EXTRACTION_$(corner))))

.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_DIR)/moraine_fmt.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) flow/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for session in $(HANDOFF_SESSIONS); do \
		IFS=: read mode corner extraction <<< "$$session"; \
		log=$(HANDOFF_WORK)/check_$${mode}_$$corner.log; \
		$(call handoff_sdc_check,$$mode,$$corner,$(HANDOFF_DIR)/moraine_fmt_$$extraction.spef,$(HANDOFF_DIR)/moraine_fmt_$${mode}_$$corner.sdc,$$log) \
			|| { echo "FAIL $$mode at $$corner, see $$log"; status=1; }; \
	done; \
	exit $$status

# VIEWS TIMED BACK
# Each Liberty view, as one cell in a wrapper, against the flat block from
# the hand-off netlist and parasitics, port by port in each mode and corner.
# The functional mode is judged; shift reaches the views only through their
# functional clock pins and is listed. One session at a time keeps the
# thread count.
VIEWS_DIR ?= build/views
VIEWS_TOLERANCE ?= 0.010
VIEWS_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEWS_TABLES = $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_DIR)/flat_$(session).tsv $(VIEWS_DIR)/view_$(session).tsv)
VIEWS_SCRIPTS = flow/check_views.tcl flow/settings.tcl flow/corners.tcl

# views_session side, mode, corner, Liberty view, table
views_session = VIEWS_SIDE=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBERTY=$(4) VIEWS_TABLE=$(5) \
	VIEWS_WORK=$(dir $(5)) VIEWS_NETLIST=$(HANDOFF_DIR)/moraine_fmt.v \
	VIEWS_SPEF=$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(3)).spef VIEWS_SDC=$(HANDOFF_DIR)/moraine_fmt_$(2)_$(3).sdc \
	$(TIMER) -threads $(HANDOFF_THREADS) flow/check_views.tcl > $(basename $(5)).log 2>&1 \
	|| (tail -25 $(basename $(5)).log; exit 1)
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/flat_%.tsv: $(HANDOFF_DIR)/moraine_fmt.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(VIEWS_SCRIPTS)
	@mkdir -p $(@D)
	$(call views_session,flat,$(call views_mode,$*),$(call views_corner,$*),-,$@)

$(VIEWS_DIR)/view_%.tsv: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/moraine_fmt_$(corner).lib) $(HANDOFF_SDCS) \
		$(VIEWS_SCRIPTS)
	@mkdir -p $(@D)
	$(call views_session,view,$(call views_mode,$*),$(call views_corner,$*),$(HANDOFF_DIR)/moraine_fmt_$(call views_corner,$*).lib,$@)

.PHONY: handoff-views-check handoff-views-check-bad
handoff-views-check: $(VIEWS_TABLES) flow/check_views.py
	$(PYTHON3) flow/check_views.py $(VIEWS_DIR) --tolerance $(VIEWS_TOLERANCE) --report $(VIEWS_DIR)/report.txt

# The fast view with the hold arc of bm_wr_valid 20 ps short must fail
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad

handoff-views-check-bad: $(VIEWS_DIR)/flat_func_fast.tsv $(HANDOFF_DIR)/moraine_fmt_fast.lib tests/cases/views_edited_arc.py \
		flow/check_views.py $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_BAD_DIR)
	$(PYTHON3) tests/cases/views_edited_arc.py $(HANDOFF_DIR)/moraine_fmt_fast.lib $(VIEWS_BAD_DIR)/moraine_fmt_fast.lib \
		--pin bm_wr_valid --timing-type hold_rising --delta -0.020
	cp $(VIEWS_DIR)/flat_func_fast.tsv $(VIEWS_BAD_DIR)/
	$(call views_session,view,func,fast,$(VIEWS_BAD_DIR)/moraine_fmt_fast.lib,$(VIEWS_BAD_DIR)/view_func_fast.tsv)
	! $(PYTHON3) flow/check_views.py $(VIEWS_BAD_DIR) --modes func --corners fast --tolerance $(VIEWS_TOLERANCE) \
		> $(VIEWS_BAD_DIR)/check.log
	grep -E "^OVER func +fast bm_wr_valid +hold_required .* optimistic +over$$" $(VIEWS_BAD_DIR)/check.log
	@echo "the edited hold arc was caught"

# PICTURES
$(PNR_DIR)/floorplan.png: $(PNR_DIR)/6_detail_place.odb flow/picture.tcl
	FLOW_BUILD=$(PNR_DIR) FLOW_PICTURE_DEF=$(PNR_DIR)/6_detail_place.def FLOW_PICTURE=$@ \
		$(VIEWER) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -25 $(LOGS)/picture.log; exit 1)

$(PNR_DIR)/layout.png: $(PNR_DIR)/final.odb flow/picture.tcl
	FLOW_BUILD=$(PNR_DIR) FLOW_PICTURE_DEF=$(PNR_DIR)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_ROUTES=1 \
		$(VIEWER) flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1 || (tail -25 $(LOGS)/layout_picture.log; exit 1)

.PHONY: picture layout-picture
picture: $(PNR_DIR)/floorplan.png
layout-picture: $(PNR_DIR)/layout.png

# The final layout with the spare cells marked, drawn by a Python that has
# the layout viewer's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(CELL_LEF) $(foreach master,$(MACRO_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)

# After a metal ECO the spares that it used are drawn apart, from the marked list
SPARE_PICTURE_TITLE ?= Release 2.0

$(PNR_DIR)/spare_cells.png: $(PNR_DIR)/final.odb flow/spare_picture.py $(if $(SPARE_START),$(SPARE_LIST))
	$(KLAYOUT_PYTHON) flow/spare_picture.py --def $(PNR_DIR)/final.def $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
		--title "$(SPARE_PICTURE_TITLE)" --output $@ $(if $(SPARE_START),--list $(SPARE_LIST))

.PHONY: spare-picture
spare-picture: $(PNR_DIR)/spare_cells.png

# GRID STUDY
# The placed block's grid built again at each TopMetal1 pitch and offset, with
# the static drop at the default activity or, where GRID_POWER names a table
# of instance power from a sign-off run, at the workload's
GRID_PITCHES ?= 25.2:15.6 50.4:27.0 75.6:37.8
GRID_POWER ?=

.PHONY: grid-study
grid-study: $(PNR_DIR)/6_detail_place.odb flow/grid_study.tcl flow/pdn_grid.tcl
	@for setting in $(GRID_PITCHES); do \
		pitch=$${setting%%:*}; \
		$(FLOW_ENV) FLOW_GRID_PITCH=$$pitch FLOW_GRID_OFFSET=$${setting##*:} FLOW_GRID_POWER=$(GRID_POWER) \
			$(PNR) flow/grid_study.tcl > $(LOGS)/grid_study_$$pitch.log 2>&1 \
			|| { tail -25 $(LOGS)/grid_study_$$pitch.log; exit 1; }; \
		cat $(PNR_DIR)/reports/grid_$${pitch/./_}.txt; \
	done

# CELL CENSUS
# Cells and area that each stage adds, by class, and the nets that repair
# buffered most, from the checkpoints as they stand; nothing is rebuilt
CENSUS_DIR ?= $(PNR_DIR)/reports
LAYOUT_READER = openroad -no_init -exit

.PHONY: cell-census
cell-census:
	@mkdir -p $(CENSUS_DIR)
	FLOW_BUILD=$(PNR_DIR) CENSUS_DIR=$(CENSUS_DIR) $(LAYOUT_READER) flow/cell_census.tcl \
		> $(CENSUS_DIR)/cell_census.log 2>&1 || (tail -25 $(CENSUS_DIR)/cell_census.log; exit 1)
	@cat $(CENSUS_DIR)/cell_census.txt $(CENSUS_DIR)/cell_census_nets.txt

# SPEED TRIAL
# The placed and tree checkpoints as they stand, timed at the slow corner in
# the functional mode: failing setup endpoints by class with the depth and
# wires of each class's worst path, and before the tree the same again with
# the gates' clocks on time. A second session times those paths without
# wires. Nothing is rebuilt.
SPEED_TRIAL_DIR ?= build/trial
SPEED_TRIAL_CHECKPOINTS ?= 6_detail_place 8_cts
SPEED_TRIAL_THREADS ?= 4

.PHONY: speed-trial
speed-trial:
	@mkdir -p $(SPEED_TRIAL_DIR)
	@for checkpoint in $(SPEED_TRIAL_CHECKPOINTS); do \
		for wires in 1 0; do \
			log=$(SPEED_TRIAL_DIR)/$${checkpoint}_wires_$$wires.log; \
			$(FLOW_ENV) FLOW_THREADS=$(SPEED_TRIAL_THREADS) SPEED_CHECKPOINT=$$checkpoint SPEED_WIRES=$$wires \
				SPEED_OUT=$(SPEED_TRIAL_DIR) $(PNR) flow/speed_trial.tcl > $$log 2>&1 || { tail -25 $$log; exit 1; }; \
		done; \
	done
	$(PYTHON3) flow/speed_trial.py $(SPEED_TRIAL_DIR) $(SPEED_TRIAL_CHECKPOINTS) --out $(SPEED_TRIAL_DIR)/speed_trial.txt

# REGISTER CENSUS
# Registers by clock, module and class in the synthesized, placed and routed
# netlists, and the share of load-enabled registers behind a clock gate
REGISTER_CENSUS = $(PYTHON3) flow/register_census.py
REGISTER_CENSUS_DIR ?= build/register_census
GATED_SHARE ?= 95

.PHONY: register-census register-census-bad gated-share
register-census: $(SYN_NETLIST) $(PNR_DIR)/6_detail_place.odb $(PNR_DIR)/final.odb
	@mkdir -p $(REGISTER_CENSUS_DIR)
	$(REGISTER_CENSUS) $(SYN_NETLIST) --out $(REGISTER_CENSUS_DIR)/synthesis.tsv
	$(REGISTER_CENSUS) $(PNR_DIR)/netlist/moraine_fmt.v --out $(REGISTER_CENSUS_DIR)/placed.tsv
	$(REGISTER_CENSUS) $(PNR_DIR)/final/moraine_fmt.v --out $(REGISTER_CENSUS_DIR)/routed.tsv

# The specification's floor for the share, on the synthesized netlist
gated-share: $(SYN_NETLIST)
	@mkdir -p $(REGISTER_CENSUS_DIR)
	$(REGISTER_CENSUS) $(SYN_NETLIST) --min-gated-share $(GATED_SHARE) --out $(REGISTER_CENSUS_DIR)/gated_share.tsv

# Each case must fail, and for its own reason
register-census-bad:
	@mkdir -p $(REGISTER_CENSUS_DIR)
	! $(REGISTER_CENSUS) tests/cases/census_unparsed.v > $(REGISTER_CENSUS_DIR)/unparsed.log 2>&1
	grep -q "census_unparsed.v:71: statement starting with 'always' is not understood" $(REGISTER_CENSUS_DIR)/unparsed.log
	! $(REGISTER_CENSUS) tests/cases/census_low_share.v --min-gated-share $(GATED_SHARE) > $(REGISTER_CENSUS_DIR)/low_share.log 2>&1
	grep -q '^FAIL gated share 50.0% is below $(GATED_SHARE)%' $(REGISTER_CENSUS_DIR)/low_share.log
	@echo "the unreadable netlist and the low gated share were caught"

# MIXED CLOCK GATES
# The gates that clock registers with a reset, and so open while it is held,
# and registers without one. make reset-read-sim tracks each register without
# a reset behind them, so a change in this count needs a change of its trackers.
MIXED_GATES = 7

.PHONY: reset-read-gates
reset-read-gates: $(SYN_NETLIST)
	$(PYTHON3) tests/reset_read/mixed_gates.py $(SYN_NETLIST) --expect $(MIXED_GATES)

# HAZARD TABLE TRIAL
# The RTL synthesized and placed at each entry count of the specification's
# range, with nothing else changed: size, utilization of the frozen outline
# and the lookup's placed slack
HAZARD_TRIAL_ENTRIES ?= 16 20 24 28 32
HAZARD_TRIAL_DIR ?= build/hazard_trial
HAZARD_TRIAL_THREADS ?= 3
SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: hazard-lookup hazard-trial
hazard-lookup: $(PNR_DIR)/reports/hazard_lookup.txt
	@head -4 $<

hazard-trial: $(foreach entries,$(HAZARD_TRIAL_ENTRIES),hazard-trial-$(entries))
	$(PYTHON3) flow/hazard_trial.py --liberty $(SLOW_LIBERTY) --out $(HAZARD_TRIAL_DIR)/table.rst \
		$(foreach entries,$(HAZARD_TRIAL_ENTRIES),$(entries):$(HAZARD_TRIAL_DIR)/$(entries))

hazard-trial-%:
	FLOW_UTILIZATION_TOLERANCE=0.1 $(MAKE) --no-print-directory SYN_PARAMETERS=HAZARD_ENTRIES=$* \
		SYN_DIR=$(HAZARD_TRIAL_DIR)/$*/syn PNR_DIR=$(HAZARD_TRIAL_DIR)/$*/pnr PNR_THREADS=$(HAZARD_TRIAL_THREADS) \
		hazard-lookup

# HAZARD FIGURES
# The hazard run at the smallest table and at the planned one, with the
# band-cache figures of the band rewrite at its end
HAZARD_FIGURE_ENTRIES ?= 16 24
HAZARD_FIGURE_DIR ?= build/hazard_figures

.PHONY: hazard-figures
hazard-figures:
	@for entries in $(HAZARD_FIGURE_ENTRIES); do \
		$(BENCH_SIM) --out $(HAZARD_FIGURE_DIR)/$$entries --only +test=hazard \
			--define FMT_HAZARD_ENTRIES=$$entries || exit 1; \
		sed -n "s/^FIGURE \(bc_full_cycles\|hazard_stall_cycles\) /$$entries entries: \1 /p" \
			$(HAZARD_FIGURE_DIR)/$$entries/test=hazard.log; \
	done

# The lookup lost 0.57 ns from placement to the routed block at 130 MHz
# (+2.456 ns placed, +1.884 ns routed, 24 entries), so its placed slack must
# be at least 0.6 ns, and both whole-cycle hops around it met
HAZARD_LOOKUP_MARGIN ?= 0.6

.PHONY: hazard-lookup-check hazard-lookup-check-bad
hazard-lookup-check: $(PNR_DIR)/reports/hazard_lookup.txt
	$(PYTHON3) flow/check_hazard_lookup.py $< --min-slack $(HAZARD_LOOKUP_MARGIN)

hazard-lookup-check-bad:
	! $(PYTHON3) flow/check_hazard_lookup.py tests/cases/hazard_lookup_short/hazard_lookup.txt --min-slack $(HAZARD_LOOKUP_MARGIN)
	@echo "the short lookup slack was caught"

# BENCH DRIVES
# Every line of the benches that differs from release 1.2's, sorted by kind;
# a line of no known kind fails, and so does a tool's pragma in a comment
BENCH_DRIVES_DIR ?= build/bench_drives
BENCH_DRIVES_BASE = a963108
BENCH_FILES = tb/moraine_fmt_tb.sv tests/bench_extra/arrival_queue_tb.sv

.PHONY: bench-drive-table bench-drive-table-bad
bench-drive-table:
	mkdir -p $(BENCH_DRIVES_DIR)
	$(PYTHON3) tests/bench_drives/drive_table.py --base $(BENCH_DRIVES_BASE) $(BENCH_FILES) > $(BENCH_DRIVES_DIR)/table.rst

bench-drive-table-bad:
	mkdir -p $(BENCH_DRIVES_DIR)
	sed 's|^  // PORT DRIVERS$$|  // verilator lint_off INITIALDLY\n&|' tb/moraine_fmt_tb.sv > $(BENCH_DRIVES_DIR)/pragma_tb.sv
	! $(PYTHON3) tests/bench_drives/drive_table.py --base $(BENCH_DRIVES_BASE) \
		tb/moraine_fmt_tb.sv=$(BENCH_DRIVES_DIR)/pragma_tb.sv > /dev/null
	@echo "the pragma in a comment was caught"

# CRC BASIS
# The CRC unit's matrices, made again by their generator, which checks them
# against the bit-serial CRC, must equal the committed include file; a matrix
# with one bit flipped must fail the generator's checks
CRC_BASIS_DIR ?= build/crc_basis

.PHONY: crc-basis-check crc-basis-check-bad
crc-basis-check:
	mkdir -p $(CRC_BASIS_DIR)
	$(PYTHON3) model/crc_basis.py --out $(CRC_BASIS_DIR)/fmt_crc_basis.svh
	diff -u rtl/include/fmt_crc_basis.svh $(CRC_BASIS_DIR)/fmt_crc_basis.svh
	@echo "the CRC basis is its generator's"

crc-basis-check-bad:
	mkdir -p $(CRC_BASIS_DIR)/bad
	! $(PYTHON3) model/crc_basis.py --out $(CRC_BASIS_DIR)/bad/fmt_crc_basis.svh --flip word 3 5
	@echo "the flipped matrix bit was caught"

# MUTANT 14
# The write intake with in_reset held at 0 in the load enable of the second
# LBA stage, proved equal to the design at every output of the write intake
# and hazard tracker from a reset on. Both units run side by side, and the
# proof is a k-induction: the property checker runs the base case for 12
# half-period steps, then ABC proves the inductive step on the same model. The
# bad case holds word_first at 0 there instead and must fail the base case
# with a difference (the checker's exit status 2). The proof file reads the
# copies from build/mutants, so the folder is fixed.
MUTANT_PAIR_DIR = build/mutants
MUTANT_INDUCTION_FRAMES ?= 6

# pair_proof copy folder, term, task: status 0 proved, 2 a difference, 3 no induction
define pair_proof
rm -rf $(MUTANT_PAIR_DIR)/$(1) && \
$(PYTHON3) tests/mutants/hold_term.py rtl/fmt_wr_ingress.sv lookup_load $(2) 0 $(MUTANT_PAIR_DIR)/$(1) \
	--module fmt_wr_ingress_mutant && \
sby -f --prefix $(MUTANT_PAIR_DIR)/pair tests/mutants/write_lookup_property.sby $(3); status=$$?; \
if [ $$status -eq 0 ]; then \
	yosys-abc -c "read_aiger $(MUTANT_PAIR_DIR)/pair_$(3)/model/design_aiger.aig; fold; strash; orpos; \
		ind -F $(MUTANT_INDUCTION_FRAMES) -v" > $(MUTANT_PAIR_DIR)/pair_$(3)/induction.log 2>&1; \
	tail -3 $(MUTANT_PAIR_DIR)/pair_$(3)/induction.log; \
	grep -q "Networks are equivalent" $(MUTANT_PAIR_DIR)/pair_$(3)/induction.log || status=3; \
fi
endef

.PHONY: mutant14-proof mutant14-proof-bad
mutant14-proof:
	@$(call pair_proof,m14_pair,in_reset,mutant); exit $$status

mutant14-proof-bad:
	@$(call pair_proof,m14_pair_bad,word_first,bad); \
		[ $$status -eq 2 ] || { echo "expected a difference (2), got $$status"; exit 1; }
	@echo "the stage that loads only in reset was caught"

# WORST PATHS
# The worst setup and hold paths of a sign-off run, from its own reports and
# a timing session on its own layout and parasitics for what they leave out
SIGNOFF_RUN_DIR ?= build/signoff/moraine_fmt
PATHS_DIR ?= build/paths

.PHONY: worst-paths
worst-paths:
	$(PYTHON3) flow/worst_paths.py $(SIGNOFF_RUN_DIR) --out $(PATHS_DIR) --jobs 3

# CLOCK-TREE CORRELATION
# Each tree's insertion delay and skew from the own check's tables, on the
# flow's extraction, beside the same sessions on a sign-off run's parasitics,
# with the sink nets behind each difference over 0.1 ns
CORRELATION_DIR ?= build/correlation

.PHONY: clock-tree-correlation
clock-tree-correlation: $(CHECK_TABLES)
	$(PYTHON3) flow/clock_tree_correlation.py --layout $(PNR_DIR) --signoff $(SIGNOFF_RUN_DIR) --flow-tables $(CHECK_DIR) \
		--out $(CORRELATION_DIR) --jobs 4

# DOMAIN SKEW
# The core_clk to cpu_clk skew that the top may spend at the pins, from the
# slack of the paths between the two at each corner of a sign-off run
SKEW_DIR ?= build/skew
SKEW_MARGIN ?= 0.05
# The integration notes let cpu_clk arrive up to 0.305 ns late at the top
SKEW_MIN_LATE ?= 0.305

.PHONY: domain-skew domain-skew-bad
domain-skew:
	$(PYTHON3) flow/domain_skew.py $(SIGNOFF_RUN_DIR) --out $(SKEW_DIR) --margin $(SKEW_MARGIN) --jobs 3 \
		--min-late $(SKEW_MIN_LATE)

# The table with a late budget of 0.250 ns must fail the allowance
# (after domain-skew, whose table it edits)
domain-skew-bad:
	rm -rf $(SKEW_DIR)_bad && mkdir -p $(SKEW_DIR)_bad
	sed 's/^\(cpu_clk late at its pin: .* budget \)[0-9.]* ns/\10.250 ns/' $(SKEW_DIR)/domain_skew.txt \
		> $(SKEW_DIR)_bad/domain_skew.txt
	! cmp -s $(SKEW_DIR)/domain_skew.txt $(SKEW_DIR)_bad/domain_skew.txt
	! $(PYTHON3) flow/domain_skew.py $(SIGNOFF_RUN_DIR) --out $(SKEW_DIR)_bad --table --min-late $(SKEW_MIN_LATE) \
		2> $(SKEW_DIR)_bad/check.log
	grep -q 'late budget 0.250 ns is under the allowance of 0.305 ns' $(SKEW_DIR)_bad/check.log
	@echo "the short late budget was caught"

# SPARE CELLS
# The hand-off list of spares, from the spare stage's record and the final
# DEF, and the check that finds each listed spare placed, unloaded and tied
# there, with a free load on each tree near its group. CI checks the placed
# layout, before the clock trees.
SPARE_PREFIX = spare_
SPARE_LIST = $(PNR_DIR)/spare_cells.csv
SPARE_PLACED_LIST = $(PNR_DIR)/spare_cells_placed.csv
CHECK_SPARES = $(PYTHON3) flow/check_spares.py --settings flow/settings.tcl

# After a metal ECO the list marks the spares that it used, against the
# start layout's list, and the check holds them to the ECO's record of joins
SPARE_START ?=
SPARE_JOINS ?=
SPARE_BAD_CASE ?= spare-check-bad

$(SPARE_LIST): $(PNR_DIR)/final.odb flow/spare_list.py $(SPARE_START)
	$(PYTHON3) flow/spare_list.py --record $(PNR_DIR)/spare_cells.tsv --def $(PNR_DIR)/final.def --output $@ \
		$(if $(SPARE_START),--start $(SPARE_START))

$(SPARE_PLACED_LIST): $(PNR_DIR)/6_detail_place.odb flow/spare_list.py
	$(PYTHON3) flow/spare_list.py --record $(PNR_DIR)/spare_cells.tsv --def $(PNR_DIR)/6_detail_place.def --output $@

.PHONY: spare-list spare-check spare-check-placed spare-check-bad
spare-list: $(SPARE_LIST)

spare-check: $(SPARE_LIST) flow/check_spares.py
	@mkdir -p $(CHECK_DIR)
	$(CHECK_SPARES) --list $(SPARE_LIST) --def $(PNR_DIR)/final.def --report $(CHECK_DIR)/spare_cells.txt \
		$(if $(SPARE_JOINS),--joins $(SPARE_JOINS))

spare-check-placed: $(SPARE_PLACED_LIST) flow/check_spares.py
	$(CHECK_SPARES) --placed --list $(SPARE_PLACED_LIST) --def $(PNR_DIR)/6_detail_place.def \
		--report $(PNR_DIR)/reports/spare_check_placed.txt

# The placed layout with a spare flop's clock pin moved from its tie to the
# scan enable, a spare gate's output on the scan enable and a spare
# unplaced must fail the check, each for its own reason
SPARE_BAD_DIR = $(PNR_DIR)/spare_bad

spare-check-bad: $(SPARE_PLACED_LIST) flow/check_spares.py tests/cases/spare_cells_edited.py
	@mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON3) tests/cases/spare_cells_edited.py $(PNR_DIR)/6_detail_place.def $(SPARE_BAD_DIR)/placed.def \
		--move-pin spare_00_flop_0 CLK scan_en --move-pin spare_01_nand2_0 Y scan_en --unplace spare_02_inv_0
	! $(CHECK_SPARES) --placed --list $(SPARE_PLACED_LIST) --def $(SPARE_BAD_DIR)/placed.def > $(SPARE_BAD_DIR)/check.log
	grep -q '^FAIL  tied: spare_00_flop_0/CLK is on scan_en, listed spare_00_tie_low_0_net$$' $(SPARE_BAD_DIR)/check.log
	grep -q '^FAIL  unloaded: spare_01_nand2_0/Y drives .* on scan_en$$' $(SPARE_BAD_DIR)/check.log
	grep -q '^FAIL  placed: spare_02_inv_0 is UNPLACED$$' $(SPARE_BAD_DIR)/check.log
	@echo "the spare off its tie, the loaded spare and the unplaced spare were caught"

# CHECKS
CHECK_FLOORPLAN = $(PYTHON3) flow/check_floorplan.py --settings flow/settings.tcl

.PHONY: check-floorplan check-floorplan-cases ci-flow
check-floorplan: $(PNR_DIR)/4_global_place.odb $(PNR_DIR)/6_detail_place.odb
	$(CHECK_FLOORPLAN) --global-placement $(PNR_DIR)/4_global_place.def --placed $(PNR_DIR)/6_detail_place.def

# Each case must fail the check
check-floorplan-cases:
	! $(CHECK_FLOORPLAN) --only macros --placed tests/cases/floorplan_macro_flipped.def
	@echo "the flipped macro was caught"

# Through global placement; the stages stop on an unmatched constraint, an
# unconstrained endpoint, an illegal macro or an unconnected supply
ci-flow: $(PNR_DIR)/4_global_place.odb
	@cat $(PNR_DIR)/reports/utilization.txt

# OWN SIGN-OFF CHECKS
# Each mode at each corner timed from the final netlist and its parasitics,
# one session each, then judged by the project's own scripts
CHECK_DIR ?= build/checks
TIMER = sta -no_init -exit
CHECK_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
CHECK_TABLES = $(foreach session,$(CHECK_SESSIONS),$(CHECK_DIR)/$(session)/clock_pins.tsv)
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# check_session mode, corner: the corner's own extraction, as the sign-off
# scales it, and not the nominal one
define check_session
$(CHECK_DIR)/$(1)_$(2)/clock_pins.tsv: $(PNR_DIR)/final.odb flow/measure_timing.tcl flow/settings.tcl flow/corners.tcl \
		$(PNR_SDC) $(PNR_SHIFT_SDC) $(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(2)).spef
	@mkdir -p $$(@D)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$$(@D) \
		CHECK_NETLIST=$(PNR_DIR)/final/moraine_fmt.v CHECK_SPEF=$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(2)).spef \
		FLOW_SDC=$(PNR_SDC) FLOW_SHIFT_SDC=$(PNR_SHIFT_SDC) $(TIMER) flow/measure_timing.tcl \
		> $$(@D)/measure.log 2>&1 || (tail -25 $$(@D)/measure.log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,slow typ fast,$(eval $(call check_session,$(mode),$(corner)))))

.PHONY: signoff-own signoff-own-cases
# The floorplan check reads global placement and the placed layout
FLOORPLAN_GLOBAL ?= $(PNR_DIR)/4_global_place.def
FLOORPLAN_PLACED ?= $(PNR_DIR)/6_detail_place.def

signoff-own: $(CHECK_TABLES) $(PNR_DIR)/final.gds $(FLOORPLAN_GLOBAL) $(FLOORPLAN_PLACED) $(SPARE_LIST)
	@status=0; \
	$(PYTHON3) flow/check_clock_tree.py $(CHECK_DIR) --spares $(SPARE_LIST) || status=1; \
	$(PYTHON3) flow/check_clock_slew.py $(CHECK_DIR) --constraints func=$(PNR_SDC) shift=$(PNR_SHIFT_SDC) || status=1; \
	$(PYTHON3) flow/check_hold_share.py --netlist $(PNR_DIR)/final/moraine_fmt.v --lef $(CELL_LEF) \
		--slack $(CHECK_DIR)/func_typ/slack.txt --slack $(CHECK_DIR)/shift_typ/slack.txt || status=1; \
	$(PYTHON3) flow/check_top_metal.py $(PNR_DIR)/final.gds || status=1; \
	$(CHECK_FLOORPLAN) --global-placement $(FLOORPLAN_GLOBAL) --placed $(FLOORPLAN_PLACED) || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory handoff-views-check || status=1; \
	exit $$status

# Each own check must fail on its bad input
signoff-own-cases: check-floorplan-cases $(HANDOFF_DIR)/moraine_fmt.v $(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef \
		$(HANDOFF_DIR)/moraine_fmt_func_slow.sdc
	! $(PYTHON3) flow/check_clock_tree.py tests/cases/clock_tree_skewed
	! $(PYTHON3) flow/check_clock_slew.py tests/cases/clock_slew_over --constraints func=tests/cases/clock_slew_over/limit.sdc
	! $(PYTHON3) flow/check_hold_share.py --netlist tests/cases/hold_share_heavy/netlist.v --lef $(CELL_LEF) \
		--slack tests/cases/hold_share_heavy/slack.txt
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON3) tests/cases/top_metal2_lines.py $(CHECK_DIR)/cases/top_metal2_lines.gds
	! $(PYTHON3) flow/check_top_metal.py $(CHECK_DIR)/cases/top_metal2_lines.gds
	! $(PYTHON3) flow/pin_table.py --def tests/cases/pin_order_moved/block.def \
		--pin-order tests/cases/pin_order_moved/pin_order.tcl --output $(CHECK_DIR)/cases/pin_order_moved.tsv
	! $(call handoff_sdc_check,func,slow,$(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef,tests/cases/handoff_sdc_reference_pin/moraine_fmt.sdc,$(CHECK_DIR)/cases/handoff_sdc_reference_pin.log)
	grep -q "pin 'u_hazard.g_entry\[3\].entry_start\[48\].*not found" $(CHECK_DIR)/cases/handoff_sdc_reference_pin.log
	! $(call handoff_sdc_check,func,slow,$(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef,tests/cases/handoff_sdc_sourced/moraine_fmt.sdc,$(CHECK_DIR)/cases/handoff_sdc_sourced.log)
	grep -q "constraints source /opt/signoff/sdc.tcl" $(CHECK_DIR)/cases/handoff_sdc_sourced.log
	sed 's|^\(create_clock -name rc_clk .*\) \[get_ports {rc_clk}\]$$|\1|' $(HANDOFF_DIR)/moraine_fmt_func_slow.sdc \
		> $(CHECK_DIR)/cases/handoff_sdc_unclocked.sdc
	! $(call handoff_sdc_check,func,slow,$(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef,$(CHECK_DIR)/cases/handoff_sdc_unclocked.sdc,$(CHECK_DIR)/cases/handoff_sdc_unclocked.log)
	grep -q "^Warning: There are [0-9]* unclocked register/latch pins" $(CHECK_DIR)/cases/handoff_sdc_unclocked.log
	! grep -q "^  $(SPARE_PREFIX)" $(CHECK_DIR)/cases/handoff_sdc_unclocked.log
	$(MAKE) --no-print-directory handoff-views-check-bad
	$(MAKE) --no-print-directory $(SPARE_BAD_CASE)
	@echo "each own check failed on its bad input"

# HAND-OFF LEF PINS
# The outline, pins and pin order are release 1.3.1's, so the hand-off LEF's
# outline and pin shapes must equal the table taken from release 1.3.1's LEF
LEF_PINS_REFERENCE = tests/cases/lef_pins_1_3_1.tsv

.PHONY: lef-pins-check lef-pins-check-bad
lef-pins-check: $(HANDOFF_DIR)/moraine_fmt.lef flow/lef_pins.py
	$(PYTHON3) flow/lef_pins.py $(HANDOFF_DIR)/moraine_fmt.lef --reference $(LEF_PINS_REFERENCE)

# The LEF with bc_count[0] moved one track up must fail
lef-pins-check-bad: $(HANDOFF_DIR)/moraine_fmt.lef flow/lef_pins.py
	@mkdir -p $(CHECK_DIR)/cases
	awk '/PIN bc_count\[0\]/ {pin = 1} pin && /^ *RECT / {$$3 += 0.42; $$5 += 0.42; pin = 0} {print}' \
		$(HANDOFF_DIR)/moraine_fmt.lef > $(CHECK_DIR)/cases/pin_moved.lef
	! $(PYTHON3) flow/lef_pins.py $(CHECK_DIR)/cases/pin_moved.lef --reference $(LEF_PINS_REFERENCE) \
		> $(CHECK_DIR)/cases/pin_moved.log
	grep -q '^ONLY IN LEF .*bc_count\[0\]' $(CHECK_DIR)/cases/pin_moved.log
	@echo "the moved pin was caught"

# FIELDS' RESET
# FORMAT and BAND_SEQ clear two cpu_clk edges after the rest of the register
# file and are released with it (specification, Write intake after a cpu
# reset). The sweep of the cpu reset across word 0, the mutants drawn by hand
# in that logic, the review probe with its two bad cases, and the release
# through the delay flops' clear arc, which the sign-off's timer leaves out.
FIELDS_DIR ?= build/fields_reset
FIELDS_SWEEP_POINTS = 18

.PHONY: cpu-reset-sweep fields-reset-mutants fields-review-probe fields-review-bad-fields fields-review-bad-release
cpu-reset-sweep:
	rm -rf $(FIELDS_DIR)/sweep
	$(BENCH_SIM) --out $(FIELDS_DIR)/sweep --only +test=cpu_reset_sweep
	grep 'cpu reset sweep: $(FIELDS_SWEEP_POINTS) points' $(FIELDS_DIR)/sweep/test=cpu_reset_sweep.log

# Each hand mutant (tests/revision3/hand_mutants.py list) must fail the regs,
# reset_cpu or reset_all run, or else the sweep. The last line names what caught each.
FIELDS_MUTANT_DIR = $(FIELDS_DIR)/mutants
FIELDS_MUTANTS = $(shell $(PYTHON3) tests/revision3/hand_mutants.py list | cut -d' ' -f1)
FIELDS_MUTANT_RUNS = --only +test=regs --only +test=reset_cpu --only +test=reset_all

fields-reset-mutants:
	rm -rf $(FIELDS_MUTANT_DIR)
	@mkdir -p $(FIELDS_MUTANT_DIR)
	@status=0; \
	for mutant in $(FIELDS_MUTANTS); do \
		replace=$$($(PYTHON3) tests/revision3/hand_mutants.py write --rtl rtl $$mutant \
			$(FIELDS_MUTANT_DIR)/$$mutant/rtl) || exit 1; \
		if ! $(BENCH_SIM) --out $(FIELDS_MUTANT_DIR)/$$mutant/bench --replace $$replace $(FIELDS_MUTANT_RUNS) \
				> $(FIELDS_MUTANT_DIR)/$$mutant/bench.txt; then \
			echo "$$mutant: caught by the bench ($$(grep -h -m 1 MISMATCH $(FIELDS_MUTANT_DIR)/$$mutant/bench/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(FIELDS_MUTANT_DIR)/caught.txt; \
		elif ! $(BENCH_SIM) --out $(FIELDS_MUTANT_DIR)/$$mutant/sweep --replace $$replace \
				--only +test=cpu_reset_sweep > $(FIELDS_MUTANT_DIR)/$$mutant/sweep.txt; then \
			echo "$$mutant: caught by the sweep ($$(grep -h -m 1 MISMATCH $(FIELDS_MUTANT_DIR)/$$mutant/sweep/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(FIELDS_MUTANT_DIR)/caught.txt; \
		else \
			echo "$$mutant: SURVIVED" | tee -a $(FIELDS_MUTANT_DIR)/caught.txt; \
			status=1; \
		fi; \
	done; \
	echo "$$(grep -c caught $(FIELDS_MUTANT_DIR)/caught.txt) of $(words $(FIELDS_MUTANTS)) hand-drawn mutants caught"; \
	exit $$status

# The review probe runs on a copy of the RTL with the simulation wrapper. Each
# bad case applies one patch of the review folder to the copy and must fail on
# its named check.
FIELDS_REVIEW_SRC = tests/revision3/review
FIELDS_REVIEW_RUNS = +test=sweep +test=first_cycle +test=power_up

# design file of the probe: the design's sources in folder $2 with the probe as the bench
define fields_review_design
	$(PYTHON3) -c 'import json, sys; d = json.load(open("design.json")); \
	d["files"] = [f.replace("rtl/", sys.argv[2], 1) for f in d["files"]]; \
	d["inc"] = [f.replace("rtl/", sys.argv[2], 1) for f in d["inc"]]; \
	d["bench"] = {"top": "cpu_reset_probe_tb", "files": ["$(FIELDS_REVIEW_SRC)/cpu_reset_probe_tb.sv"], \
	"inc": d["inc"], "defines": ["FUNCTIONAL"], "plusargs": sys.argv[3:]}; \
	json.dump(d, open(sys.argv[1], "w"), indent=1)'
endef

fields-review-probe:
	rm -rf $(FIELDS_DIR)/review && mkdir -p $(FIELDS_DIR)/review
	@$(fields_review_design) $(FIELDS_DIR)/review/probe.json rtl/ $(FIELDS_REVIEW_RUNS)
	$(BENCH_SIM) --design $(FIELDS_DIR)/review/probe.json --out $(FIELDS_DIR)/review/probe

# FORMAT and BAND_SEQ cleared with the rest of the register file
fields-review-bad-fields:
	rm -rf $(FIELDS_DIR)/bad_fields && mkdir -p $(FIELDS_DIR)/bad_fields
	cp -r rtl $(FIELDS_DIR)/bad_fields/rtl
	patch -d $(FIELDS_DIR)/bad_fields -p1 --no-backup-if-mismatch --quiet < $(FIELDS_REVIEW_SRC)/fields_reset_with_register_file.patch
	@$(fields_review_design) $(FIELDS_DIR)/bad_fields/probe.json $(FIELDS_DIR)/bad_fields/rtl/ +test=sweep
	! $(BENCH_SIM) --design $(FIELDS_DIR)/bad_fields/probe.json --out $(FIELDS_DIR)/bad_fields/run
	@grep -m 1 'PROBE FAIL' $(FIELDS_DIR)/bad_fields/run/test=sweep.log | grep -E 'BAND_SEQ|FORMAT' \
		|| { echo "the sweep did not fail on a header check"; exit 1; }

# FORMAT and BAND_SEQ released two cpu_clk edges after the register port opens
fields-review-bad-release:
	rm -rf $(FIELDS_DIR)/bad_release && mkdir -p $(FIELDS_DIR)/bad_release
	cp -r rtl $(FIELDS_DIR)/bad_release/rtl
	patch -d $(FIELDS_DIR)/bad_release -p1 --no-backup-if-mismatch --quiet < $(FIELDS_REVIEW_SRC)/fields_release_late.patch
	@$(fields_review_design) $(FIELDS_DIR)/bad_release/probe.json $(FIELDS_DIR)/bad_release/rtl/ +test=first_cycle
	! $(BENCH_SIM) --design $(FIELDS_DIR)/bad_release/probe.json --out $(FIELDS_DIR)/bad_release/run
	@grep -m 1 'PROBE FAIL' $(FIELDS_DIR)/bad_release/run/test=first_cycle.log | grep 'written in the first open cycle' \
		|| { echo "the first-cycle run did not fail on the write's check"; exit 1; }

# The release through the delay flops' clear-to-output arc, which the timer
# and the sign-off leave out, timed at the slow and fast corners with the arcs
# on; with them off the same session must find no path
define fields_release_timing
mkdir -p $(1) && CHECK_CORNER=$(2) CHECK_OUT=$(1) CHECK_CLEAR_ARCS=$(3) CHECK_NETLIST=$(PNR_DIR)/final/moraine_fmt.v \
	CHECK_SPEF=$(HANDOFF_DIR)/moraine_fmt_$(EXTRACTION_$(2)).spef FLOW_SDC=$(PNR_SDC) \
	$(TIMER) flow/fields_release_timing.tcl > $(1)/timing.log 2>&1
endef

.PHONY: fields-release-timing fields-release-timing-bad
fields-release-timing: $(PNR_DIR)/final.odb $(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef $(HANDOFF_DIR)/moraine_fmt_fast_min_rc.spef
	@status=0; \
	$(call fields_release_timing,$(FIELDS_DIR)/release_timing/slow,slow,1) || status=1; \
	$(call fields_release_timing,$(FIELDS_DIR)/release_timing/fast,fast,1) || status=1; \
	cat $(FIELDS_DIR)/release_timing/slow/release_timing.txt $(FIELDS_DIR)/release_timing/fast/release_timing.txt; \
	exit $$status

fields-release-timing-bad: $(PNR_DIR)/final.odb $(HANDOFF_DIR)/moraine_fmt_slow_max_rc.spef
	! ( $(call fields_release_timing,$(FIELDS_DIR)/release_timing_bad,slow,0) )
	grep -q "no path through the delay flops' clear" $(FIELDS_DIR)/release_timing_bad/timing.log
	@echo "with the clear arcs off the release was found untimed"

FIELDS_CI_CHECKS = cpu-reset-sweep fields-reset-mutants fields-review-probe fields-review-bad-fields fields-review-bad-release
FIELDS_CHECKS = $(FIELDS_CI_CHECKS) fields-release-timing fields-release-timing-bad

.PHONY: fields-reset-checks
fields-reset-checks:
	@status=0; \
	for target in $(FIELDS_CHECKS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# REVISION 4 REVIEW PROBE
# The review's bench at the ports, on a copy of the RTL with the simulation
# wrapper: its eight runs, tx_window again with rc_clk at 40 MHz and
# irq_bursts again with 16 hazard entries. The bad case lets the write buffer
# pass an END without waiting for the taken count, so a sector is logged as
# sent before its last transfer is taken, and tx_window must fail on that.
REVIEW_PROBE_SRC = tests/revision4/review
REVIEW_PROBE_DIR ?= build/review_probe
REVIEW_PROBE_RUNS = +test=tx_window +test=word511 +test=irq_bursts +test=irq_lost +test=band_ctrl +test=band_writes \
	+test=bc_full +test=first_cycle

# design file of the probe: the design's sources in folder $2 with the probe as the bench
define review_probe_design
	$(PYTHON3) -c 'import json, sys; d = json.load(open("design.json")); \
	d["files"] = [f.replace("rtl/", sys.argv[2], 1) for f in d["files"]]; \
	d["inc"] = [f.replace("rtl/", sys.argv[2], 1) for f in d["inc"]]; \
	d["bench"] = {"top": "port_probe_tb", "files": ["$(REVIEW_PROBE_SRC)/port_probe_tb.sv"], \
	"inc": d["inc"], "defines": ["FUNCTIONAL"], "plusargs": sys.argv[3:]}; \
	json.dump(d, open(sys.argv[1], "w"), indent=1)'
endef

.PHONY: review-probe review-probe-bad
review-probe:
	rm -rf $(REVIEW_PROBE_DIR)/runs && mkdir -p $(REVIEW_PROBE_DIR)/runs
	@$(review_probe_design) $(REVIEW_PROBE_DIR)/runs/probe.json rtl/ $(REVIEW_PROBE_RUNS) \
		'+test=tx_window +rc_ns=25 +rc_phase=7.1'
	@status=0; \
	$(BENCH_SIM) --design $(REVIEW_PROBE_DIR)/runs/probe.json --out $(REVIEW_PROBE_DIR)/runs/probe || status=1; \
	$(BENCH_SIM) --design $(REVIEW_PROBE_DIR)/runs/probe.json --out $(REVIEW_PROBE_DIR)/runs/entries16 \
		--define FMT_HAZARD_ENTRIES=16 --only +test=irq_bursts || status=1; \
	exit $$status

review-probe-bad:
	rm -rf $(REVIEW_PROBE_DIR)/bad && mkdir -p $(REVIEW_PROBE_DIR)/bad
	cp -r rtl $(REVIEW_PROBE_DIR)/bad/rtl
	patch -d $(REVIEW_PROBE_DIR)/bad -p1 --no-backup-if-mismatch --quiet < $(REVIEW_PROBE_SRC)/end_passed_at_read.patch
	@$(review_probe_design) $(REVIEW_PROBE_DIR)/bad/probe.json $(REVIEW_PROBE_DIR)/bad/rtl/ +test=tx_window
	! $(BENCH_SIM) --design $(REVIEW_PROBE_DIR)/bad/probe.json --out $(REVIEW_PROBE_DIR)/bad/run
	@grep -m 1 'PROBE FAIL' $(REVIEW_PROBE_DIR)/bad/run/test=tx_window.log | grep 'whose last transfer was not taken' \
		|| { echo "tx_window did not fail on a sector logged as sent before its last transfer was taken"; exit 1; }

# RELEASE 2.1'S FAULTS
# The five runs of the faults mended in revision 4, each alone on release
# 2.1's RTL (rtl/ of commit db6786b, revision 3, its ID expected), must fail
# with the mismatch that names the fault
RELEASE_2_1_COMMIT = db6786b
RELEASE_2_1_DIR ?= build/release_2_1
RELEASE_2_1_TESTS = tx_stall wr_ready_hold irq_pairs band_ctrl status_reset
RELEASE_2_1_REASON_tx_stall = stalled with 1 transfer left: CNT_SECTORS_SENT: expected 0, observed 1
RELEASE_2_1_REASON_wr_ready_hold = bm_wr_ready dropped at word 511 inside a sector
RELEASE_2_1_REASON_irq_pairs = IRQ_STATUS bit 4 after two retires on an empty hazard table .*: expected 1, observed 0
RELEASE_2_1_REASON_band_ctrl = CTRL reads 3 in write mode and no band read started
RELEASE_2_1_REASON_status_reset = STATUS.BC_FULL in a read loaded at the first core_clk edge after core_rst_n fell: expected 0, observed 1

# release_2_1_fault test, reason: one shell command that sets status=1 unless
# the test fails on release 2.1 with a first mismatch that matches the reason
define release_2_1_fault
if $(BENCH_SIM) --design $(RELEASE_2_1_DIR)/design.json --out $(RELEASE_2_1_DIR)/$(1) --only +test=$(1) \
		--plusarg +id_revision=3 > $(RELEASE_2_1_DIR)/$(1).txt 2>&1; then \
	echo "$(1): passed on release 2.1"; status=1; \
elif line=$$(grep -h -m 1 MISMATCH $(RELEASE_2_1_DIR)/$(1)/*.log) && echo "$$line" | grep -q -E '$(2)'; then \
	echo "$(1): failed on release 2.1 ($${line#*MISMATCH  })"; \
else \
	echo "$(1): failed on release 2.1 for another reason ($${line#*MISMATCH  })"; status=1; \
fi
endef

.PHONY: release-2-1-faults
release-2-1-faults:
	rm -rf $(RELEASE_2_1_DIR) && mkdir -p $(RELEASE_2_1_DIR)
	git archive $(RELEASE_2_1_COMMIT) rtl | tar -x -C $(RELEASE_2_1_DIR)
	grep -q "32'h4D465403" $(RELEASE_2_1_DIR)/rtl/fmt_regs.sv
	sed 's|"rtl/|"$(RELEASE_2_1_DIR)/rtl/|' design.json > $(RELEASE_2_1_DIR)/design.json
	@status=0; \
	$(foreach test,$(RELEASE_2_1_TESTS),$(call release_2_1_fault,$(test),$(RELEASE_2_1_REASON_$(test))); ) \
	exit $$status

# SIGN-OFF
# The layout is built again from the netlist, to GDS and the views, then the
# sign-off command runs beside the own checks, the scan, unknown-state,
# metastability, zone-change, rc-reset, gate-enable, reset-read,
# hazard-equivalence, fields' reset and review-probe simulations, the proof of
# the hazard tracker's range compare, the gated share, the hazard lookup's
# margin, the spare cells, the hand-off LEF's pins, the fields' release timing
# and the skew left to the top run. Synthesis reruns whenever its inputs changed.
SIGNOFF_CONFIG ?= signoff/moraine_fmt.toml
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff:
	rm -rf $(PNR_DIR) $(HANDOFF_DIR) $(CHECK_DIR)
	$(MAKE) gds handoff layout-picture spare-picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 & base=$$!; \
	$(MAKE) signoff-own signoff-own-cases || status=1; \
	$(MAKE) scan-sim scan-sim-bad xprop-sim xprop-sim-bad xprop-sim-placed SCAN_NETLIST=$(PNR_DIR)/final/moraine_fmt.v \
		|| status=1; \
	$(MAKE) sim sim-bad meta-sim meta-sim-bad zone-sim zone-sim-bad || status=1; \
	$(MAKE) e1-sweep e1-bench-bad e1-mutants f1-sweep f1-bench-bad f1-mutants reset-rows-sim reset-rows-sim-bad \
		|| status=1; \
	$(MAKE) gate-enable-sim gate-enable-sim-bad reset-read-sim reset-read-sim-bad || status=1; \
	$(MAKE) hazard-equivalence-sim hazard-equivalence-sim-bad hazard-compare-equivalence hazard-compare-equivalence-bad \
		|| status=1; \
	$(MAKE) gated-share register-census-bad hazard-lookup-check hazard-lookup-check-bad || status=1; \
	$(MAKE) crc-basis-check crc-basis-check-bad || status=1; \
	$(MAKE) mutant14-proof mutant14-proof-bad || status=1; \
	$(MAKE) lef-pins-check lef-pins-check-bad || status=1; \
	$(MAKE) fields-reset-checks review-probe review-probe-bad || status=1; \
	$(MAKE) release-2-1-faults || status=1; \
	wait $$base || status=1; \
	cat build/signoff.log; \
	$(MAKE) domain-skew domain-skew-bad || status=1; \
	exit $$status

.PHONY: FORCE
FORCE:

# CI
# The sign-off of the sources runs beside the flow. Every step runs that can,
# and the whole fails when a step fails or could not run. Coverage is checked
# from RTL freeze on.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 3
SIGNOFF_CORES ?= 4
CI_DIR = build/ci
CI_STEPS = ci-signoff ci-layout ci-equivalence ci-simulation ci-early

# ci_step name, command: runs and times the command and keeps its verdict
define ci_step
@mkdir -p $(CI_DIR); \
start=$$(date +%s); \
$(2); \
status=$$?; \
verdict=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
printf '%-16s %-5s %6d s\n' $(1) $$verdict $$(( $$(date +%s) - start )) | tee $(CI_DIR)/$(1).result; \
exit $$status
endef

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) $(CI_STEPS); \
	status=$$?; \
	passed=0; \
	failed=0; \
	echo "CI STEPS"; \
	for step in $(CI_STEPS); do \
		if grep -qs ' pass ' $(CI_DIR)/$$step.result; then \
			passed=$$((passed + 1)); \
			cat $(CI_DIR)/$$step.result; \
		else \
			failed=$$((failed + 1)); \
			cat $(CI_DIR)/$$step.result 2> /dev/null || printf '%-16s not run\n' $$step; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-signoff:
	$(call ci_step,$@,signoff run signoff/moraine_fmt.toml --only $(CI_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff_ci)

ci-layout:
	$(call ci_step,$@,$(MAKE) --no-print-directory ci-flow check-floorplan check-floorplan-cases gated-share register-census-bad \
		hazard-lookup-check hazard-lookup-check-bad spare-check-placed spare-check-bad)

ci-equivalence: ci-layout
	$(call ci_step,$@,$(MAKE) --no-print-directory equivalence hazard-compare-equivalence hazard-compare-equivalence-bad)

ci-simulation: ci-layout
	$(call ci_step,$@,$(MAKE) --no-print-directory scan-sim scan-sim-bad xprop-sim xprop-sim-placed xprop-sim-bad \
		sim sim-bad meta-sim meta-sim-bad zone-sim zone-sim-bad gate-enable-sim gate-enable-sim-bad reset-read-sim \
		reset-read-sim-bad hazard-equivalence-sim hazard-equivalence-sim-bad crc-basis-check crc-basis-check-bad \
		e1-sweep e1-bench-bad f1-sweep f1-bench-bad reset-rows-sim reset-rows-sim-bad $(FIELDS_CI_CHECKS) \
		review-probe review-probe-bad release-2-1-faults)

ci-early: ci-layout
	$(call ci_step,$@,signoff run signoff/moraine_fmt.toml --early $(PNR_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff_early)

# PROTOCOL MODELS
# Outside CI. Every property must hold, and every weakened variant must be caught.
.PHONY: model model-broken
model:
	$(MAKE) -C model/murphi

model-broken:
	$(MAKE) -C model/murphi broken

