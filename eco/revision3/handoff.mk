# REVISION 3 MASK LIST AND SPARES
# The masks that revision 3 needs are the layers in which its GDS differs
# from release 2.0's, and every base layer must be unchanged. Its spare list
# marks the spares that the ECO joined, found against release 2.0's list.
# A make run inside revision 3's layout folder sets PNR_DIR to that folder,
# so release 2.0's layout is then taken from its default folder.
R3_START_PNR ?= $(if $(filter $(R3_PNR),$(PNR_DIR)),build/pnr,$(PNR_DIR))
R3_MASK_LIST = $(R3_DIR)/mask_list.rst
R3_MASK_BAD_DIR = $(R3_DIR)/mask_bad
R3_SPARE_LIST = $(R3_PNR)/spare_cells.csv
R3_SPARE_DIR = $(R3_DIR)/spares
R3_JOINS ?= $(R3_PNR)/reports/revision3_joins.tsv
MASK_LIST = $(KLAYOUT_PYTHON) flow/mask_list.py --threads 4

# MASK LIST
.PHONY: mask-list mask-list-bad mask-list-metal
mask-list: $(R3_MASK_LIST)

# The table is kept beside the log when a base layer differs
$(R3_MASK_LIST): $(R3_START_PNR)/final.gds $(R3_PNR)/final.gds flow/mask_list.py
	@mkdir -p $(@D)
	$(MASK_LIST) --before $(R3_START_PNR)/final.gds --after $(R3_PNR)/final.gds --output $@.new \
		--title "Revision 3 mask list" > $(R3_DIR)/mask_list.log 2>&1 || { tail -40 $(R3_DIR)/mask_list.log; exit 1; }
	@mv $@.new $@
	@tail -2 $(R3_DIR)/mask_list.log

# Release 2.0's GDS with one inverter moved by a site must fail on the
# base layers
mask-list-bad: $(R3_START_PNR)/final.gds flow/mask_list.py tests/cases/gds_edited.py
	@mkdir -p $(R3_MASK_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_edited.py $< $(R3_MASK_BAD_DIR)/cell_moved.gds --move-cell sg13g2_inv_1 0.48 0
	! $(MASK_LIST) --before $< --after $(R3_MASK_BAD_DIR)/cell_moved.gds --output $(R3_MASK_BAD_DIR)/cell_moved.rst \
		> $(R3_MASK_BAD_DIR)/cell_moved.log 2>&1
	grep -q '^FAIL  base layer Activ.drawing (1/0) differs' $(R3_MASK_BAD_DIR)/cell_moved.log
	grep -q '^FAIL  base layer GatPoly.drawing (5/0) differs' $(R3_MASK_BAD_DIR)/cell_moved.log
	grep -q '^FAIL mask list: ' $(R3_MASK_BAD_DIR)/cell_moved.log
	@rm $(R3_MASK_BAD_DIR)/cell_moved.gds
	@echo "the moved cell was caught on the base layers"

# Release 2.0's GDS with one Metal2 box added must pass, with Metal2 alone
# listed as changed
mask-list-metal: $(R3_START_PNR)/final.gds flow/mask_list.py tests/cases/gds_edited.py
	@mkdir -p $(R3_MASK_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_edited.py $< $(R3_MASK_BAD_DIR)/metal_added.gds --add-box 10 0 2 2 4 2.2
	$(MASK_LIST) --before $< --after $(R3_MASK_BAD_DIR)/metal_added.gds --output $(R3_MASK_BAD_DIR)/metal_added.rst \
		> $(R3_MASK_BAD_DIR)/metal_added.log 2>&1 || { tail -40 $(R3_MASK_BAD_DIR)/metal_added.log; exit 1; }
	grep -q '^PASS mask list: every base layer unchanged; masks that change: Metal2$$' \
		$(R3_MASK_BAD_DIR)/metal_added.log
	@rm $(R3_MASK_BAD_DIR)/metal_added.gds
	@echo "the added Metal2 box was listed and the base layers held"

# USED SPARES
# A spare is used when one of its pins left the net that release 2.0's list
# gives it. The check holds the free spares to every rule, the used ones to
# their place and kept ties, and the used inputs to the ECO's record of its
# joins.
.PHONY: rev3-spare-list rev3-spare-check rev3-spare-check-bad
rev3-spare-list: $(R3_PNR)/final.odb
	$(R3_MAKE) $(R3_SPARE_LIST)

# The list is the hand-off one, which revision 3's layout make writes with
# its used spares marked

rev3-spare-check: $(R3_SPARE_LIST) flow/check_spares.py
	@mkdir -p $(R3_SPARE_DIR)
	$(CHECK_SPARES) --list $(R3_SPARE_LIST) --def $(R3_PNR)/final.def $(if $(R3_JOINS),--joins $(R3_JOINS)) \
		--report $(R3_SPARE_DIR)/spare_check.txt

# The ECO layout with a free spare flop's clock pin and a used spare's kept
# tie moved to the scan enable must fail on both
rev3-spare-check-bad: $(R3_SPARE_LIST) flow/check_spares.py tests/cases/spare_cells_edited.py
	@mkdir -p $(R3_SPARE_DIR)/bad
	free=$$(awk -F, '$$4 == "flop" && $$11 == "free" {print $$3; exit}' $(R3_SPARE_LIST)); \
	used=$$(awk -F, '$$11 == "used" && $$4 !~ /^tie_/ && $$10 != "" {split($$10, tie, "="); print $$3, tie[1]; exit}' \
		$(R3_SPARE_LIST)); \
	[ -n "$$free" ] && [ -n "$$used" ] || { echo "no free flop or used spare with a kept tie in $(R3_SPARE_LIST)"; exit 1; }; \
	set -- $$used; \
	$(PYTHON3) tests/cases/spare_cells_edited.py $(R3_PNR)/final.def $(R3_SPARE_DIR)/bad/final.def \
		--move-pin $$free CLK scan_en --move-pin $$1 $$2 scan_en || exit 1; \
	! $(CHECK_SPARES) --list $(R3_SPARE_LIST) --def $(R3_SPARE_DIR)/bad/final.def $(if $(R3_JOINS),--joins $(R3_JOINS)) \
		> $(R3_SPARE_DIR)/bad/check.log || exit 1; \
	grep -q "^FAIL  tied: $$free/CLK is on scan_en, listed " $(R3_SPARE_DIR)/bad/check.log || exit 1; \
	grep -q "^FAIL  tied: $$1/$$2 is on scan_en, listed " $(R3_SPARE_DIR)/bad/check.log || exit 1; \
	echo "the free spare off its tie and the used spare off its kept tie were caught"

REV3_CHECKS += mask-list-bad mask-list-metal rev3-spare-check-bad
