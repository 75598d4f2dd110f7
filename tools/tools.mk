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
equivalence-final: $(EQ_FINAL_NETLIST) $(SYN_NETLIST)
	$(PYTHON3) tools/eqcheck/check.py $(EQ_FINAL_NETLIST) build/eq/final --golden $(SYN_NETLIST) \
		--wall $(EQ_WALL_S) --threads 4

# SIMULATION

# Each bench run of design.json in the four-state simulator
SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: sim
sim:
	$(PYTHON3) tools/sim.py --out $(SIM_DIR) --seed $(SIM_SEED)

# Bench runs for targets outside tools/, which add --out, --only and --define
BENCH_SIM = $(PYTHON3) tools/sim.py --seed $(SIM_SEED) --threads 4
