# REVISION 3: METAL-ONLY ECO OF RELEASE 2.0
# Release 2.1 is release 2.0's routed block with revision 3 of the function made
# in metal alone on its spare cells. Its RTL and bench are release 2.0's with the
# patches of eco/revision3 applied to a copy in the build folder; a patched file
# is rewritten only when its content changes, so that synthesis follows content
# and not dates. Included by the Makefile.
R3_SRC = eco/revision3
R3_DIR ?= build/revision3
R3_PNR ?= $(R3_DIR)/pnr
R3_DESIGN = $(R3_SRC)/design.json
R3_PATCHES = $(wildcard $(R3_SRC)/rtl.patch $(R3_SRC)/bench.patch)
R3_BASE_FILES = rtl tb tests/bench_extra
R3_SYN_DIR = $(R3_DIR)/syn
R3_SOURCES = $(R3_DIR)/sources.txt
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

rev3-synth: $(R3_SYN_DIR)/moraine_fmt.v

# The sub-make synthesizes in that folder, where this rule is left out
ifneq ($(SYN_DIR),$(R3_SYN_DIR))
$(R3_SYN_DIR)/moraine_fmt.v: $(R3_SOURCES)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(R3_DESIGN) SYN_DIR=$(R3_SYN_DIR)
endif
