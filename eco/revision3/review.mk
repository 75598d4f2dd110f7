# DESIGN REVIEW PROBES OF REVISION 3
# The probe bench runs on the patched RTL of build/revision3 (make rev3-sources)
# with the simulation wrapper. Each bad case applies one patch of the review
# folder to a copy of that RTL and must fail on its named check.
R3_REVIEW_SRC = tests/revision3/review
R3_REVIEW_DIR ?= $(R3_DIR)/review
R3_REVIEW_RUNS = +test=sweep +test=first_cycle +test=power_up

# design file of the probe: revision 3's sources with the probe as the bench
define r3_review_design
	$(PYTHON3) -c 'import json, os, sys; d = json.load(open("$(R3_DESIGN)")); \
	source = os.path.dirname(d["files"][0]) + "/"; \
	d["files"] = [f.replace(source, sys.argv[2]) for f in d["files"]]; \
	d["inc"] = [f.replace(source, sys.argv[2]) for f in d["inc"]]; \
	d["bench"] = {"top": "cpu_reset_probe_tb", "files": ["$(R3_REVIEW_SRC)/cpu_reset_probe_tb.sv"], \
	"inc": d["inc"], "defines": ["FUNCTIONAL"], "plusargs": sys.argv[3:]}; \
	json.dump(d, open(sys.argv[1], "w"), indent=1)'
endef

.PHONY: rev3-review-probe rev3-review-bad-fields rev3-review-bad-release
rev3-review-probe: rev3-sources
	@mkdir -p $(R3_REVIEW_DIR)
	@$(r3_review_design) $(R3_REVIEW_DIR)/probe.json $(R3_DIR)/rtl/ $(R3_REVIEW_RUNS)
	$(BENCH_SIM) --design $(R3_REVIEW_DIR)/probe.json --out $(R3_REVIEW_DIR)/probe

# FORMAT and BAND_SEQ cleared with the rest of the register file (WRITE_ENABLE's reset changed alone)
rev3-review-bad-fields: rev3-sources
	rm -rf $(R3_REVIEW_DIR)/bad_fields && mkdir -p $(R3_REVIEW_DIR)/bad_fields
	cp -r $(R3_DIR)/rtl $(R3_REVIEW_DIR)/bad_fields/rtl
	patch -d $(R3_REVIEW_DIR)/bad_fields -p1 --no-backup-if-mismatch --quiet < $(R3_REVIEW_SRC)/fields_reset_with_register_file.patch
	@$(r3_review_design) $(R3_REVIEW_DIR)/bad_fields/probe.json $(R3_REVIEW_DIR)/bad_fields/rtl/ +test=sweep
	! $(BENCH_SIM) --design $(R3_REVIEW_DIR)/bad_fields/probe.json --out $(R3_REVIEW_DIR)/bad_fields/run
	@grep -m 1 'PROBE FAIL' $(R3_REVIEW_DIR)/bad_fields/run/test=sweep.log | grep -E 'BAND_SEQ|FORMAT' \
		|| { echo "the sweep did not fail on a header check"; exit 1; }

# FORMAT and BAND_SEQ released two cpu_clk edges after the register port opens
rev3-review-bad-release: rev3-sources
	rm -rf $(R3_REVIEW_DIR)/bad_release && mkdir -p $(R3_REVIEW_DIR)/bad_release
	cp -r $(R3_DIR)/rtl $(R3_REVIEW_DIR)/bad_release/rtl
	patch -d $(R3_REVIEW_DIR)/bad_release -p1 --no-backup-if-mismatch --quiet < $(R3_REVIEW_SRC)/fields_release_late.patch
	@$(r3_review_design) $(R3_REVIEW_DIR)/bad_release/probe.json $(R3_REVIEW_DIR)/bad_release/rtl/ +test=first_cycle
	! $(BENCH_SIM) --design $(R3_REVIEW_DIR)/bad_release/probe.json --out $(R3_REVIEW_DIR)/bad_release/run
	@grep -m 1 'PROBE FAIL' $(R3_REVIEW_DIR)/bad_release/run/test=first_cycle.log | grep 'written in the first open cycle' \
		|| { echo "the first-cycle run did not fail on the write's check"; exit 1; }

REV3_CHECKS += rev3-review-probe rev3-review-bad-fields rev3-review-bad-release
REV3_CI_CHECKS += rev3-review-probe rev3-review-bad-fields rev3-review-bad-release
