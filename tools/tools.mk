# SYNTHESIS, SIMULATION AND EQUIVALENCE

PYTHON3 ?= python3
DESIGN_JSON ?= design.json

# The RTL in design.json's order; until that file exists, every file of rtl/
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON3) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"),$(sort $(wildcard rtl/*.sv)))

# Include folders of design.json, as the simulator's and synthesis's file lists give them
RTL_INCLUDES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON3) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('inc') or []))"))
RTL_HEADERS = $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh))
RTL_LIST = $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES)

# Parameters of the top for synthesis and its reference, as NAME=VALUE
SYN_PARAMETERS ?=

# SYNTHESIS

SYN_DIR ?= build/syn
SYN_NETLIST := $(SYN_DIR)/moraine_fmt.v
SYN_SDC := $(SYN_DIR)/moraine_fmt.sdc
SYN_CONSTRAINTS ?= constraints/func.sdc

.PHONY: synth
synth: $(SYN_NETLIST) $(SYN_SDC)

$(SYN_NETLIST): $(wildcard $(DESIGN_JSON)) $(RTL_FILES) $(RTL_HEADERS) $(SYN_CONSTRAINTS) tools/synth.tcl
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	mkdir -p $(SYN_DIR)
	printf '%s\n' $(RTL_LIST) > $(SYN_DIR)/files.f
	gatesyn --run-record $(SYN_DIR)/run.json tools/synth.tcl $(SYN_DIR) $(SYN_DIR)/files.f \
		$(SYN_CONSTRAINTS) $(SYN_PARAMETERS) > $(SYN_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYN_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(SYN_DIR)/synth.log || true

$(SYN_SDC): $(SYN_CONSTRAINTS)
	mkdir -p $(SYN_DIR)
	cp $< $@

# EQUIVALENCE

# The last placed netlist, with its scan chains stitched; the layout's makefile may set it
EQ_NETLIST ?= build/pnr/moraine_fmt.v
EQ_WALL_S ?= 3600
EQ_OPTIONS = --files $(SYN_DIR)/files.f --stages $(SYN_DIR)/stages --wall $(EQ_WALL_S) --threads 4 \
	$(foreach parameter,$(SYN_PARAMETERS),--parameter $(parameter))

.PHONY: equivalence-synth equivalence equivalence-final
equivalence-synth: $(SYN_NETLIST)
	$(PYTHON3) tools/eqcheck/check.py $(SYN_NETLIST) build/eq/synth $(EQ_OPTIONS)

equivalence: $(EQ_NETLIST)
	$(PYTHON3) tools/eqcheck/check.py $(EQ_NETLIST) build/eq/pnr $(EQ_OPTIONS)

# The routed netlist against the synthesized one, register by register. Repair renames its nets, so a search
# from the RTL finds no relation in an hour, where this one takes seconds; equivalence-synth closes the chain.
EQ_FINAL_NETLIST ?= build/pnr/final/moraine_fmt.v
EQ_FINAL_DIR ?= build/eq/final
equivalence-final: $(EQ_FINAL_NETLIST) $(SYN_NETLIST)
	$(PYTHON3) tools/eqcheck/check.py $(EQ_FINAL_NETLIST) $(EQ_FINAL_DIR) --golden $(SYN_NETLIST) \
		--wall $(EQ_WALL_S) --threads 4

# RANGE COMPARE EQUIVALENCE
# The hazard tracker's range compare, written out of its source as a module,
# against release 1.2's magnitude compare for every start, count and LBA.
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
RANGE_EQ_DIR ?= build/eq/range_cover
RANGE_EQ_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
RANGE_EQ_LIB = $(RANGE_EQ_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RANGE_EQ_JOB = "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: 'range_cover'" "verilog_design2_top: 'range_cover'" "liberty_files: ['$(RANGE_EQ_LIB)']" \
	"coarse_cells: true" "golden_x: free" "budget_wall_s: 300" "threads: 4" "log_file: 'out/eq.log'"

# range_equivalence folder, tracker: one shell command that leaves eqcheck's exit status in $$status
define range_equivalence
rm -rf $(1) && mkdir -p $(1)/in $(1)/out && \
$(PYTHON3) tests/hazard_equivalence/range_cover.py $(2) $(1)/in/range_cover.sv && \
gatesyn ref --top range_cover --lib $(RANGE_EQ_LIB) -o $(1)/in/ref.v tests/hazard_equivalence/range_cover_1_2.sv \
	> $(1)/ref.log 2>&1 && \
gatesyn --top range_cover --lib $(RANGE_EQ_LIB) --lef $(RANGE_EQ_PLATFORM)/lef/sg13g2_tech.lef --threads 4 --same-polarity \
	-o $(1)/in/net.v $(1)/in/range_cover.sv > $(1)/synth.log 2>&1 && \
printf '%s\n' $(RANGE_EQ_JOB) > $(1)/job.yaml && \
( cd $$(realpath $(1)) && eqcheck --config job.yaml > out/run.txt 2>&1 ); status=$$?; \
grep -h 'Verdict' $(1)/out/run.txt
endef

.PHONY: hazard-compare-equivalence hazard-compare-equivalence-bad
hazard-compare-equivalence:
	@$(call range_equivalence,$(RANGE_EQ_DIR),rtl/fmt_hazard.sv); exit $$status

# The compare blind to a carry out of the low byte must be found unequal (exit 1; 2 is no answer)
hazard-compare-equivalence-bad:
	rm -rf $(RANGE_EQ_DIR)_bad && mkdir -p $(RANGE_EQ_DIR)_bad
	$(PYTHON3) tests/hazard_equivalence/break_compare.py rtl/fmt_hazard.sv $(RANGE_EQ_DIR)_bad/fmt_hazard.sv
	@$(call range_equivalence,$(RANGE_EQ_DIR)_bad/run,$(RANGE_EQ_DIR)_bad/fmt_hazard.sv); [ $$status -eq 1 ]
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(RANGE_EQ_DIR)_bad/run/out/run.txt
	@echo "the compare without its step was found unequal"

# SIMULATION

# Each bench run of design.json in the four-state simulator
SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: sim
sim:
	$(PYTHON3) tools/sim.py --out $(SIM_DIR) --seed $(SIM_SEED)

# Bench runs for targets outside tools/, which add --out, --only and --define
BENCH_SIM = $(PYTHON3) tools/sim.py --seed $(SIM_SEED) --threads 4

# MUTANT 14
# The RTL with in_reset held at 0 in the load enable of the second LBA stage,
# synthesized and compared with the RTL at the ports after reset. eqcheck gives
# no answer on it, so make mutant14-proof proves it by k-induction instead. The
# bad case holds word_first at 0 there and must be found unequal (exit 1).
MUTANT_DIR ?= build/mutants
MUTANT_WALL_S ?= 600

# mutant_proof folder, term: copy, synthesis and proof; eqcheck's exit status stays in $$status
define mutant_proof
rm -rf $(1) && \
$(PYTHON3) tests/mutants/hold_term.py rtl/fmt_wr_ingress.sv lookup_load $(2) 0 $(1)/rtl && \
mkdir -p $(1)/syn && printf '%s\n' $(RTL_LIST) > $(1)/design.f && \
gatesyn --run-record $(1)/syn/run.json tools/synth.tcl $(1)/syn $(1)/rtl/files.f $(SYN_CONSTRAINTS) \
	> $(1)/synth.log 2>&1 && \
$(PYTHON3) tools/eqcheck/mutant_proof.py $(1)/syn/moraine_fmt.v $(1)/eq --files $(1)/design.f \
	--stages $(1)/syn/stages --wall $(MUTANT_WALL_S) --threads 4; status=$$?
endef

.PHONY: mutant14-equivalence mutant14-equivalence-bad
mutant14-equivalence:
	@$(call mutant_proof,$(MUTANT_DIR)/m14,in_reset); exit $$status

mutant14-equivalence-bad:
	@$(call mutant_proof,$(MUTANT_DIR)/m14_bad,word_first); [ $$status -eq 1 ]
	@echo "the stage that loads only in reset was found unequal"
