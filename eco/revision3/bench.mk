# REVISION 3 BENCH
# The patched bench on the patched RTL of the copy, every run of the design
# file in the four-state simulator
R3_BENCH_DIR ?= $(R3_DIR)/bench
R3_BENCH_SIM = $(BENCH_SIM) --design $(R3_DESIGN)

# Folder of the patched RTL in the design file, and the RTL with its include
# folders as the gate-level runs take it
R3_RTL_FOLDER = $(shell $(PYTHON3) -c "import json, os; print(os.path.dirname(json.load(open('$(R3_DESIGN)'))['files'][0]))")
R3_RTL_LIST = $(shell $(PYTHON3) -c "import json; design = json.load(open('$(R3_DESIGN)')); \
	print(' '.join(['+incdir+' + folder for folder in design.get('inc') or []] + design['files']))")

.PHONY: rev3-sim rev3-sweep rev3-sim-more rev3-bench-bad rev3-mutants
rev3-sim: rev3-sources
	rm -rf $(R3_BENCH_DIR)/sim
	$(R3_BENCH_SIM) --out $(R3_BENCH_DIR)/sim

# DESIGN REVIEW RV3-1
# cpu_rst_n alone with word 0 taken at each core_clk edge from C-4 to C+4,
# where C is the cpu_clk edge at which the cpu reset synchroniser's last stage
# falls, with the pin falling in either core_clk cycle of the cpu_clk cycle.
# A run of its own, outside the sign-off's list of twelve.
R3_SWEEP_POINTS = 18

rev3-sweep: rev3-sources
	rm -rf $(R3_BENCH_DIR)/sweep
	$(R3_BENCH_SIM) --out $(R3_BENCH_DIR)/sweep --only +test=cpu_reset_sweep
	grep 'cpu reset sweep: $(R3_SWEEP_POINTS) points' $(R3_BENCH_DIR)/sweep/test=cpu_reset_sweep.log

# The zone run and the E1 and F1 sweeps of release 2.0, on the patched copy
rev3-sim-more: rev3-sources
	rm -rf $(R3_BENCH_DIR)/zone
	$(R3_BENCH_SIM) --out $(R3_BENCH_DIR)/zone --only +test=zone
	$(MAKE) --no-print-directory e1-sweep E1_SWEEP_DESIGN=$(R3_DESIGN) E1_SWEEP_RTL=$(R3_RTL_FOLDER) \
		E1_SWEEP_DIR=$(R3_BENCH_DIR)/e1_sweep
	$(MAKE) --no-print-directory f1-sweep F1_SWEEP_DESIGN=$(R3_DESIGN) F1_SWEEP_RTL=$(R3_RTL_FOLDER) \
		F1_SWEEP_DIR=$(R3_BENCH_DIR)/f1_sweep

# BAD CASES
# The patched bench on release 2.0's RTL, with revision 2's ID expected, must
# pass the ID reads and fail reset_cpu on the header fields of a sector taken
# after the cpu reset, which release 2.0 sends with the reset FORMAT and
# BAND_SEQ. The sweep must fail on the RTL of release 2.0 with WRITE_ENABLE's
# reset value and the ID changed alone, whose FORMAT and BAND_SEQ clear with
# the rest of the register file, at a word 0 taken from C to C+2.
R3_BAD_DIR = $(R3_BENCH_DIR)/bad
R3_BAD_RELEASE_REASON = MISMATCH  record header fields of sector [0-9a-f]+ \(write count [0-9]+\): FORMAT 4d46 and BAND_SEQ 0, expected 1234 and 77 as written before the cpu reset
R3_BAD_ALONE_REASON = MISMATCH  cpu reset sweep, word 0 at C\+[0-2], .* sent with FORMAT 4d46 and BAND_SEQ 0, expected [0-9a-f]+ and [0-9a-f]+ \(written before the reset\)$$

rev3-bench-bad: rev3-sources
	rm -rf $(R3_BAD_DIR)
	mkdir -p $(R3_BAD_DIR)
	sed 's|"$(R3_RTL_FOLDER)/|"rtl/|' $(R3_DESIGN) > $(R3_BAD_DIR)/design.json
	grep -q "32'h4D465402" rtl/fmt_regs.sv
	! $(BENCH_SIM) --design $(R3_BAD_DIR)/design.json --out $(R3_BAD_DIR)/release_2_0 --only +test=reset_cpu \
		--plusarg +id_revision=2
	! grep 'MISMATCH  ID' $(R3_BAD_DIR)/release_2_0/test=reset_cpu.log
	grep -m 1 -E '$(R3_BAD_RELEASE_REASON)' $(R3_BAD_DIR)/release_2_0/test=reset_cpu.log
	sed -e "s/ctl_write_enable <= 1'b1;/ctl_write_enable <= 1'b0;/" -e "s/32'h4D465402/32'h4D465403/" rtl/fmt_regs.sv \
		> $(R3_BAD_DIR)/fmt_regs.sv
	test $$(diff rtl/fmt_regs.sv $(R3_BAD_DIR)/fmt_regs.sv | grep -c '^>') -eq 2
	! $(BENCH_SIM) --design $(R3_BAD_DIR)/design.json --out $(R3_BAD_DIR)/write_enable_alone \
		--only +test=cpu_reset_sweep --replace rtl/fmt_regs.sv=$(R3_BAD_DIR)/fmt_regs.sv
	grep -m 1 -E '$(R3_BAD_ALONE_REASON)' $(R3_BAD_DIR)/write_enable_alone/test=cpu_reset_sweep.log
	@echo "the patched bench failed on release 2.0's RTL and the sweep on WRITE_ENABLE's reset changed alone"

# MUTANTS
# Mutants drawn by hand in revision 3's changed logic
# (tests/revision3/hand_mutants.py list). Each must fail the regs, reset_cpu
# or reset_all run, or else the sweep. The last line names what caught each.
R3_MUTANT_DIR = $(R3_BENCH_DIR)/mutants
R3_MUTANTS = $(shell $(PYTHON3) tests/revision3/hand_mutants.py list | cut -d' ' -f1)
R3_MUTANT_RUNS = --only +test=regs --only +test=reset_cpu --only +test=reset_all

rev3-mutants: rev3-sources
	rm -rf $(R3_MUTANT_DIR)
	@mkdir -p $(R3_MUTANT_DIR)
	@status=0; \
	for mutant in $(R3_MUTANTS); do \
		replace=$$($(PYTHON3) tests/revision3/hand_mutants.py write --rtl $(R3_RTL_FOLDER) $$mutant \
			$(R3_MUTANT_DIR)/$$mutant/rtl) || exit 1; \
		if ! $(R3_BENCH_SIM) --out $(R3_MUTANT_DIR)/$$mutant/bench --replace $$replace $(R3_MUTANT_RUNS) \
				> $(R3_MUTANT_DIR)/$$mutant/bench.txt; then \
			echo "$$mutant: caught by the bench ($$(grep -h -m 1 MISMATCH $(R3_MUTANT_DIR)/$$mutant/bench/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(R3_MUTANT_DIR)/caught.txt; \
		elif ! $(R3_BENCH_SIM) --out $(R3_MUTANT_DIR)/$$mutant/sweep --replace $$replace \
				--only +test=cpu_reset_sweep > $(R3_MUTANT_DIR)/$$mutant/sweep.txt; then \
			echo "$$mutant: caught by the sweep ($$(grep -h -m 1 MISMATCH $(R3_MUTANT_DIR)/$$mutant/sweep/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(R3_MUTANT_DIR)/caught.txt; \
		else \
			echo "$$mutant: SURVIVED" | tee -a $(R3_MUTANT_DIR)/caught.txt; \
			status=1; \
		fi; \
	done; \
	echo "$$(grep -c caught $(R3_MUTANT_DIR)/caught.txt) of $(words $(R3_MUTANTS)) hand-drawn mutants caught"; \
	exit $$status

# FOUR-STATE START
# The patched four-state run on the patched RTL, on its synthesized netlist
# and, by its own target, on the ECO's final netlist
R3_XPROP_DIR = $(R3_BENCH_DIR)/xprop
R3_XPROP_BENCH = $(R3_DIR)/tests/xprop/xprop_tb.sv
R3_XPROP_PLACED_NETLIST ?= $(R3_PNR)/final/moraine_fmt.v

.PHONY: rev3-xprop-sim rev3-xprop-sim-rtl rev3-xprop-sim-synth rev3-xprop-sim-placed
rev3-xprop-sim: rev3-xprop-sim-rtl rev3-xprop-sim-synth

rev3-xprop-sim-rtl: rev3-sources
	@$(call gate_sim,$(R3_XPROP_DIR)/rtl,$(R3_RTL_LIST) $(R3_XPROP_BENCH),xprop_tb,,XPROP PASS)

rev3-xprop-sim-synth: $(R3_SYN_DIR)/moraine_fmt.v
	@$(call gate_sim,$(R3_XPROP_DIR)/synth,$(R3_SYN_DIR)/moraine_fmt.v $(R3_XPROP_BENCH),xprop_tb,,XPROP PASS)

rev3-xprop-sim-placed: rev3-sources
	@$(call gate_sim,$(R3_XPROP_DIR)/placed,$(R3_XPROP_PLACED_NETLIST) $(R3_XPROP_BENCH),xprop_tb,,XPROP PASS)

REV3_CHECKS += rev3-sim rev3-sweep rev3-sim-more rev3-bench-bad rev3-mutants rev3-xprop-sim rev3-xprop-sim-placed
REV3_CI_CHECKS += rev3-sweep rev3-bench-bad rev3-mutants rev3-xprop-sim
