SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# SPARE DRY RUN
# Outside the release's make: a scratch copy of the final layout with one
# group's spare flop and three spare gates joined by metal alone, and the
# sign-off's frozen and routing checks on it under a scratch configuration.
# Run from the project's root: make -f eco/spare_dry_run/dry_run.mk
include tools/layout.mk

PYTHON3 ?= python3
PNR_DIR ?= build/pnr
DRY_DIR ?= build/spare_dry_run
DRY_GROUP ?= 16
DRY_CONFIG = eco/spare_dry_run/moraine_fmt_spare_dry_run.toml
DRY_SIGNOFF = build/signoff/spare_dry_run

.PHONY: dry-run dry-run-layout
dry-run: $(DRY_DIR)/final.def $(DRY_CONFIG)
	signoff run $(DRY_CONFIG) --only frozen,routing -j 4 --out $(DRY_SIGNOFF) 2>&1 | tee $(DRY_DIR)/signoff.log

dry-run-layout: $(DRY_DIR)/final.def

$(DRY_DIR)/final.def: $(PNR_DIR)/final.odb eco/spare_dry_run/join.tcl flow/settings.tcl flow/common.tcl
	rm -rf $(DRY_DIR)
	mkdir -p $(DRY_DIR)/reports
	cp $(PNR_DIR)/final.odb $(DRY_DIR)/start.odb
	FLOW_BUILD=$(DRY_DIR) FLOW_THREADS=4 FLOW_PYTHON=$(PYTHON3) DRY_GROUP=$(DRY_GROUP) \
		$(PNR) eco/spare_dry_run/join.tcl > $(DRY_DIR)/join.log 2>&1 || (tail -25 $(DRY_DIR)/join.log; exit 1)
	cat $(DRY_DIR)/reports/dry_run.txt
