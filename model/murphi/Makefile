RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT = 300

# $(call verify,NAME,MODEL,EDIT,EXPECTED)
# EDIT changes one constant of MODEL with sed, and must change the file.
define verify
	@mkdir -p $(BUILD)
	@sed -e '' $(3) $(2).m > $(BUILD)/$(1).m
	@if [ -n "$(strip $(3))" ] && cmp -s $(2).m $(BUILD)/$(1).m; then echo "$(1): the edit changed nothing"; exit 1; fi
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  if [ $$? -eq 124 ]; then echo "$(1): no result within $(LIMIT) s"; exit 1; fi
	@grep -q -- '$(4)' $(BUILD)/$(1).log || { echo "$(1): expected '$(4)'"; grep -v Undefined $(BUILD)/$(1).log | tail -40; exit 1; }
	@echo "$(1): $(4), $$(grep -E 'states, .* rules fired' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

.PHONY: all hazard bank broken clean

all: hazard bank

hazard:
	$(call verify,hazard,hazard,,No error found)
	$(call verify,hazard_registered_full,hazard,-e 's/^  ENTRIES : 2;/  ENTRIES : 3;/' -e 's/^  FULL_MARGIN : 1;/  FULL_MARGIN : 2;/' -e 's/^  BC_FULL_DELAY : 0;/  BC_FULL_DELAY : 1;/',No error found)

bank:
	$(call verify,bank,bank,,No error found)

# Each variant weakens one rule and must be caught.
broken:
	$(call verify,hazard_no_bypass,hazard,-e 's/^  PUSH_BYPASS : true;/  PUSH_BYPASS : false;/',first lookup differs from the writes pending)
	$(call verify,hazard_no_retire_mask,hazard,-e 's/^  RETIRE_MASK : true;/  RETIRE_MASK : false;/',first lookup differs from the writes pending)
	$(call verify,hazard_no_margin,hazard,-e 's/^  FULL_MARGIN : 1;/  FULL_MARGIN : 0;/',no push dropped while the band cache honours bc_full)
	$(call verify,hazard_registered_full_short,hazard,-e 's/^  ENTRIES : 2;/  ENTRIES : 3;/' -e 's/^  BC_FULL_DELAY : 0;/  BC_FULL_DELAY : 1;/',no push dropped while the band cache honours bc_full)
	$(call verify,bank_any_verdict,bank,-e 's/^  RELEASE_LOWEST_ONLY : true;/  RELEASE_LOWEST_ONLY : false;/',releases of a band out of LBA order)
	$(call verify,bank_partial_window,bank,-e 's/^  RELEASE_NEEDS_FULL_WINDOW : true;/  RELEASE_NEEDS_FULL_WINDOW : false;/',releases of a band out of LBA order)
	$(call verify,bank_done_on_last,bank,-e 's/^  BAND_DONE_WHEN_EMPTY : true;/  BAND_DONE_WHEN_EMPTY : false;/',write mode holds no read sector)
	$(call verify,bank_short_low,bank,-e 's/^  SLOT_LOW_SEEN : true;/  SLOT_LOW_SEEN : false;/',deadlock)
	$(call verify,bank_long_band,bank,-e 's/^  BAND_TOP : 2;/  BAND_TOP : 3;/',releases of a band out of LBA order)

clean:
	rm -rf $(BUILD)
