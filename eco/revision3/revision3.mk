# REVISION 3: METAL-ONLY ECO OF RELEASE 2.0
# Release 2.1 is release 2.0's routed block with revision 3 of the function made
# in metal alone on its spare cells. Its RTL and bench are release 2.0's with the
# patches of eco/revision3 applied to a copy in the build folder; a patched file
# is rewritten only when its content changes, so that synthesis follows content
# and not dates. Included by the Makefile.
R3_SRC = eco/revision3
R3_DESIGN = $(R3_SRC)/design.json
R3_PATCHES = $(wildcard $(R3_SRC)/rtl.patch $(R3_SRC)/bench.patch)
R3_BASE_FILES = rtl tb tests/bench_extra tests/xprop
R3_SYN_DIR = $(R3_DIR)/syn
R3_SOURCES = $(R3_DIR)/sources.txt
R3_RTL_SOURCES = $(R3_DIR)/rtl_sources.txt
R3_CONFIG ?= signoff/moraine_fmt_revision3.toml

.PHONY: rev3-sources rev3-synth
rev3-sources: $(R3_SOURCES)

$(R3_SOURCES): FORCE
	@rm -rf $(R3_DIR)/patched && mkdir -p $(R3_DIR)/patched
	@tar -cf - $(R3_BASE_FILES) | tar -xf - -C $(R3_DIR)/patched
	@for patch in $(R3_PATCHES); do \
		patch -d $(R3_DIR)/patched -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@find $(R3_DIR)/patched -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	@rsync -rc $(R3_DIR)/patched/ $(R3_DIR)/
	@(cd $(R3_DIR)/patched && find . -type f | sort | xargs sha256sum) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	@grep ' ./rtl/' $@ > $(R3_RTL_SOURCES).new
	@cmp -s $(R3_RTL_SOURCES).new $(R3_RTL_SOURCES) && rm $(R3_RTL_SOURCES).new \
		|| mv $(R3_RTL_SOURCES).new $(R3_RTL_SOURCES)

# Synthesis follows the patched RTL's content alone, not the bench's
$(R3_RTL_SOURCES): $(R3_SOURCES)

rev3-synth: $(R3_SYN_DIR)/moraine_fmt.v

# The sub-make synthesizes in that folder, where this rule is left out
ifneq ($(SYN_DIR),$(R3_SYN_DIR))
$(R3_SYN_DIR)/moraine_fmt.v: $(R3_RTL_SOURCES)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(R3_DESIGN) SYN_DIR=$(R3_SYN_DIR)
endif

# The bench, hand-off and review parts of revision 3
-include $(R3_SRC)/bench.mk $(R3_SRC)/handoff.mk $(R3_SRC)/review.mk

# LAYOUT ECO
# Revision 3 in metal on release 2.0's final database. Its result takes the
# place of the ECO stage's database in a layout folder of its own, from which
# the final stage, the GDS and the hand-off views are made as for release 2.0.
# Like every stage it runs again only when an input's content changes.
R3_INPUTS = $(PNR_DIR)/final.odb
R3_SCRIPTS = $(R3_SRC)/eco.tcl

# Left out where the layout folder is revision 3's own (the sub-make's)
ifneq ($(PNR_DIR),$(R3_PNR))
$(R3_PNR)/stamps/11_eco: FORCE $(R3_INPUTS)
	@mkdir -p $(R3_PNR)/stamps
	@flow/stamp.sh $@ $(R3_SCRIPTS) $(FLOW_COMMON) $(R3_INPUTS)

$(R3_PNR)/11_eco.odb: $(R3_PNR)/stamps/11_eco
	@mkdir -p $(R3_PNR)/logs $(R3_PNR)/reports
	cp $(PNR_DIR)/final.odb $(R3_PNR)/start.odb
	@start=$$(date +%s.%N); \
	$(FLOW_ENV) FLOW_BUILD=$(R3_PNR) $(PNR) $(R3_SRC)/eco.tcl > $(R3_PNR)/logs/11_eco.log 2>&1 \
		|| { tail -25 $(R3_PNR)/logs/11_eco.log; exit 1; }; \
	cp $(PNR_DIR)/pin_order.tcl $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/spare_cells.tsv $(R3_PNR)/; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "layout stage %-22s %6.1f s\n", "11_eco revision 3", end - start}' \
		| tee -a $(R3_PNR)/logs/times.txt
endif

# make with revision 3's layout folder, where the ECO's database is taken as
# built (the stages up to it are left out there)
R3_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(R3_PNR) HANDOFF_DIR=$(R3_DIR)/handoff \
	CHECK_DIR=$(R3_DIR)/checks VIEWS_DIR=$(R3_DIR)/views SIGNOFF_RUN_DIR=build/signoff/moraine_fmt_revision3 \
	SKEW_DIR=$(R3_DIR)/skew FLOORPLAN_GLOBAL=$(PNR_DIR)/4_global_place.def FLOORPLAN_PLACED=$(R3_PNR)/final.def \
	SPARE_START=$(PNR_DIR)/spare_cells.csv SPARE_JOINS=$(R3_PNR)/reports/revision3_joins.tsv \
	SPARE_BAD_CASE=rev3-spare-check-bad SPARE_PICTURE_TITLE="Release 2.1, revision 3 in metal"

.PHONY: rev3-layout rev3-final rev3-gds rev3-spare-picture rev3-handoff
rev3-layout: $(R3_PNR)/11_eco.odb

rev3-final: $(R3_PNR)/11_eco.odb
	$(R3_MAKE) final

rev3-gds: $(R3_PNR)/11_eco.odb
	$(R3_MAKE) gds layout-picture

rev3-spare-picture: $(R3_PNR)/11_eco.odb
	$(R3_MAKE) spare-picture

rev3-handoff: $(R3_PNR)/11_eco.odb $(PNR_DIR)/spare_cells.csv
	$(R3_MAKE) handoff
	$(MAKE) --no-print-directory mask-list
	cp $(R3_DIR)/mask_list.rst $(R3_DIR)/handoff/mask_list.rst

# START CHECK
# Release 2.0's final DEF, which the ECO starts from, must be the one that
# release 2.0 signed off; revision 3's own DEF must fail the comparison
RELEASE_2_0_DEF_MD5 = c68041a751fe33e44f285f61c5010e1b

.PHONY: rev3-start-check rev3-start-check-bad
rev3-start-check: $(PNR_DIR)/final.odb
	@echo "$(RELEASE_2_0_DEF_MD5)  $(PNR_DIR)/final.def" | md5sum --check

rev3-start-check-bad: $(R3_PNR)/final.odb
	! (echo "$(RELEASE_2_0_DEF_MD5)  $(R3_PNR)/final.def" | md5sum --check --status)
	@echo "a DEF other than release 2.0's was caught"

# The hazard lookup timed on the ECO's database as on the placed layout
ifneq ($(PNR_DIR),$(R3_PNR))
$(R3_PNR)/reports/hazard_lookup.txt: $(R3_PNR)/11_eco.odb flow/hazard_lookup.tcl $(FLOW_COMMON) $(PNR_SDC)
	$(FLOW_ENV) FLOW_BUILD=$(R3_PNR) FLOW_LOOKUP_CHECKPOINT=11_eco $(PNR) flow/hazard_lookup.tcl \
		> $(R3_PNR)/logs/hazard_lookup.log 2>&1 || (tail -25 $(R3_PNR)/logs/hazard_lookup.log; exit 1)
endif

# Pins and outline are kept, so the hand-off LEF is release 2.0's
.PHONY: rev3-lef-check
rev3-lef-check: $(HANDOFF_DIR)/moraine_fmt.lef
	$(R3_MAKE) $(R3_DIR)/handoff/moraine_fmt.lef lef-pins-check
	cmp $(HANDOFF_DIR)/moraine_fmt.lef $(R3_DIR)/handoff/moraine_fmt.lef
	@echo "revision 3's LEF is release 2.0's"

# The routed netlist against revision 3's synthesis, register by register,
# and against release 2.0's, which must differ at reg_rdata[0]
.PHONY: rev3-equivalence rev3-equivalence-bad
rev3-equivalence: $(R3_PNR)/final.odb $(R3_SYN_DIR)/moraine_fmt.v
	$(MAKE) --no-print-directory equivalence-final EQ_FINAL_NETLIST=$(R3_PNR)/final/moraine_fmt.v SYN_DIR=$(R3_SYN_DIR) \
		EQ_FINAL_DIR=$(R3_DIR)/eq/final

rev3-equivalence-bad: $(R3_PNR)/final.odb $(SYN_NETLIST)
	! $(MAKE) --no-print-directory equivalence-final EQ_FINAL_NETLIST=$(R3_PNR)/final/moraine_fmt.v SYN_DIR=$(SYN_DIR) \
		EQ_FINAL_DIR=$(R3_DIR)/eq/final_bad > $(R3_DIR)/eq/final_bad.log 2>&1
	grep -q 'Found difference for PO: reg_rdata\[0\]' $(R3_DIR)/eq/final_bad.log
	@echo "revision 3's routed netlist differs from release 2.0's synthesis at reg_rdata[0]"

# OWN CHECKS
# Every own check of release 2.0 on revision 3's layout and views, the scan
# shift through its chains, the hazard lookup's margin, pins and outline,
# the start, equivalence, the fields' release and the domain skew with the
# top's allowance
.PHONY: rev3-own
rev3-own: $(R3_PNR)/reports/hazard_lookup.txt
	@status=0; \
	$(R3_MAKE) signoff-own signoff-own-cases || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-sim-bad SCAN_NETLIST=$(R3_PNR)/final/moraine_fmt.v \
		SCAN_CHAINS=$(R3_PNR)/scan_chains.txt SCAN_SIM_DIR=$(R3_DIR)/dft/scan || status=1; \
	$(PYTHON3) flow/check_hazard_lookup.py $(R3_PNR)/reports/hazard_lookup.txt --min-slack $(HAZARD_LOOKUP_MARGIN) \
		|| status=1; \
	$(MAKE) --no-print-directory rev3-lef-check rev3-start-check-bad rev3-equivalence rev3-equivalence-bad \
		rev3-release-timing rev3-release-timing-bad || status=1; \
	$(R3_MAKE) domain-skew domain-skew-bad || status=1; \
	exit $$status

# Revision 3's simulations, bad cases and hand-off checks that need no
# sign-off run; the bench and hand-off parts add their targets here
REV3_CHECKS ?=
.PHONY: rev3-checks
rev3-checks:
	@status=0; \
	for target in $(REV3_CHECKS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# FIELDS' RELEASE TIMING
# The release through the delay flops' clear-to-output arc, which the timer
# and the sign-off leave out, timed at the slow and fast corners with the
# arcs on; with them off the same session must find no path
define release_timing
mkdir -p $(1) && CHECK_CORNER=$(2) CHECK_OUT=$(1) CHECK_CLEAR_ARCS=$(3) CHECK_NETLIST=$(R3_PNR)/final/moraine_fmt.v \
	CHECK_SPEF=$(R3_DIR)/handoff/moraine_fmt_$(EXTRACTION_$(2)).spef FLOW_SDC=$(PNR_SDC) \
	$(TIMER) $(R3_SRC)/release_timing.tcl > $(1)/timing.log 2>&1
endef

.PHONY: rev3-release-timing rev3-release-timing-bad
rev3-release-timing: $(R3_PNR)/final.odb
	@status=0; \
	$(call release_timing,$(R3_DIR)/release_timing/slow,slow,1) || status=1; \
	$(call release_timing,$(R3_DIR)/release_timing/fast,fast,1) || status=1; \
	cat $(R3_DIR)/release_timing/slow/release_timing.txt $(R3_DIR)/release_timing/fast/release_timing.txt; \
	exit $$status

rev3-release-timing-bad: $(R3_PNR)/final.odb
	! ( $(call release_timing,$(R3_DIR)/release_timing_bad,slow,0) )
	grep -q "no path through the delay flops' clear" $(R3_DIR)/release_timing_bad/timing.log
	@echo "with the clear arcs off the release was found untimed"

# CI
# Revision 3's sources: its patched RTL and bench with coverage, and the
# simulations and bad cases of its bench. The sign-off's drawn mutants of
# revision 3 run in make signoff, to keep CI near twenty minutes.
REV3_CI_CHECKS ?=
R3_CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage
CI_STEPS += ci-revision3

.PHONY: ci-revision3
ci-revision3:
	$(call ci_step,$@,$(MAKE) --no-print-directory rev3-sources rev3-synth \
		&& signoff run $(R3_CONFIG) --only $(R3_CI_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) \
			--out build/signoff_ci_revision3 \
		&& $(MAKE) --no-print-directory rev3-checks REV3_CHECKS="$(REV3_CI_CHECKS)")
