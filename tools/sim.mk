# SCAN SHIFT AND UNKNOWN-OUTPUT SIMULATIONS

# Poppy in four states, cells without delay; the SRAM models run on their
# behavioural core. Poppy keeps every bit of a shift behind the clock gates
# with zero-delay cell models, so Q needs no delay here.
PDK_ROOT ?= /opt/pdk
GATE_SIM = poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 --threads 4
KIT_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(addprefix $(KIT_MODEL_DIR)/, \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# gate_sim folder, sources, bench top, more arguments, line that passes: one
# shell command, which keeps the log, prints its result lines and its time, and
# passes only with exit status 0 and the bench's own pass line
define gate_sim
rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(2) $(KIT_MODELS) > $(1)/files.f && \
TIMEFORMAT="$(1): %1R s" && time { \
	$(GATE_SIM) -f $(1)/files.f $(4) --top $(3) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E 'PASS|FAIL|ERROR|[Ee]rror|[Ff]atal|expected|unknown in| is [xz]$$' $(1)/run.log | head -40; \
	[ $$status -eq 0 ] && grep -q '$(5)$$' $(1)/run.log; \
}
endef

# SCAN SHIFT
# The netlist is the last one of the layout; give the routed one by
# SCAN_NETLIST, with the chain list written when the chains were stitched
SCAN_NETLIST ?= build/pnr/netlist/moraine_fmt.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_SIM_DIR ?= build/dft/scan

.PHONY: scan-sim scan-sim-bad
scan-sim:
	mkdir -p $(dir $(SCAN_SIM_DIR))
	$(PYTHON3) tests/scan/chain_lengths.py $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) > $(SCAN_SIM_DIR).lengths
	@$(call gate_sim,$(SCAN_SIM_DIR),$(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,scan_shift_tb,-f $(SCAN_SIM_DIR).lengths,SCAN SHIFT PASS)

# A copy with one flop of chain 3 bypassed must fail on chain 3 alone
scan-sim-bad:
	rm -rf $(SCAN_SIM_DIR)_bad
	mkdir -p $(SCAN_SIM_DIR)_bad
	$(PYTHON3) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)_bad/moraine_fmt.v --chain 3
	! $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_SIM_DIR)_bad/moraine_fmt.v SCAN_SIM_DIR=$(SCAN_SIM_DIR)_bad/run
	grep -q 'chain 3: .*FAIL$$' $(SCAN_SIM_DIR)_bad/run/run.log
	test $$(grep -c '^chain [0-7]: .*PASS$$' $(SCAN_SIM_DIR)_bad/run/run.log) -eq 7
	@echo "the bypassed flop of chain 3 was caught"

# UNKNOWN CONTROL OUTPUTS
# The RTL, the synthesized netlist and, by its own target, the placed netlist,
# whose scan outputs the chains drive
XPROP_SIM_DIR ?= build/dft/xprop
XPROP_PLACED_NETLIST ?= $(SCAN_NETLIST)

.PHONY: xprop-sim xprop-sim-rtl xprop-sim-synth xprop-sim-placed xprop-sim-bad
xprop-sim: xprop-sim-rtl xprop-sim-synth

xprop-sim-rtl:
	@$(call gate_sim,$(XPROP_SIM_DIR)/rtl,$(RTL_LIST) tests/xprop/xprop_tb.sv,xprop_tb,,XPROP PASS)

xprop-sim-synth: $(SYN_NETLIST)
	@$(call gate_sim,$(XPROP_SIM_DIR)/synth,$(SYN_NETLIST) tests/xprop/xprop_tb.sv,xprop_tb,,XPROP PASS)

xprop-sim-placed:
	@$(call gate_sim,$(XPROP_SIM_DIR)/placed,$(XPROP_PLACED_NETLIST) tests/xprop/xprop_tb.sv,xprop_tb,,XPROP PASS)

# The valid flop of the NRZ transmit port without its reset, in the RTL and in
# the synthesized netlist, must leave nrz_tx_valid unknown
XPROP_BAD_DIR = $(XPROP_SIM_DIR)_bad
xprop-sim-bad: $(SYN_NETLIST)
	rm -rf $(XPROP_BAD_DIR)
	mkdir -p $(XPROP_BAD_DIR)
	$(PYTHON3) tests/xprop/remove_reset.py rtl rtl/fmt_nrz_tx.sv nrz_tx_valid $(XPROP_BAD_DIR)/fmt_nrz_tx.sv
	@! ( $(call gate_sim,$(XPROP_BAD_DIR)/rtl,$(filter-out rtl/fmt_nrz_tx.sv,$(RTL_LIST)) $(XPROP_BAD_DIR)/fmt_nrz_tx.sv tests/xprop/xprop_tb.sv,xprop_tb,,XPROP PASS) )
	grep -q 'nrz_tx_valid is x$$' $(XPROP_BAD_DIR)/rtl/run.log
	$(PYTHON3) tests/xprop/remove_reset.py netlist $(SYN_NETLIST) u_nrz_tx.nrz_tx_valid $(XPROP_BAD_DIR)/moraine_fmt.v
	@! ( $(call gate_sim,$(XPROP_BAD_DIR)/synth,$(XPROP_BAD_DIR)/moraine_fmt.v tests/xprop/xprop_tb.sv,xprop_tb,,XPROP PASS) )
	grep -q 'nrz_tx_valid is x$$' $(XPROP_BAD_DIR)/synth/run.log
	@echo "the register without reset was caught in the RTL and in the netlist"

# METASTABILITY INJECTION
# Bench runs with the synchronisers replaced by their simulation models, in
# which a changed bit resolves one destination cycle late at random. Synthesis
# never reads the models, so the netlist stays that of rtl/.
META_SIM_DIR ?= build/metastability
META_SEED ?= 1
META_RATE ?= 50
META_RUNS ?= framing reset_rc reset_all reorder workload
META_MODELS = --extra tests/metastability/metastability_pkg.sv \
	--replace rtl/fmt_sync.sv=tests/metastability/fmt_sync.sv \
	--replace rtl/fmt_reset_sync.sv=tests/metastability/fmt_reset_sync.sv \
	--plusarg +metastability_seed=$(META_SEED) --plusarg +metastability_rate=$(META_RATE)
META_SIM = $(PYTHON3) tools/sim.py --threads 4 $(foreach run,$(META_RUNS),--only +test=$(run))

# Every run must pass, and show at least one late resolution
.PHONY: meta-sim meta-sim-bad
meta-sim:
	rm -rf $(META_SIM_DIR)
	$(META_SIM) --out $(META_SIM_DIR) $(META_MODELS)
	@for run in $(META_RUNS); do \
		grep -q '^metastability: .* resolved [1-9][0-9]* of' $(META_SIM_DIR)/test=$$run.log \
			|| { echo "$$run: no late resolution"; exit 1; }; \
	done

# The copy of the elastic buffer that publishes its data pointer in the same
# cycle as its mark pointer must pass without injection. With injection, each
# run that fails must fail first on a misframed record (a read verdict that
# differs only by framing_error, or a write record that starts off its
# header), and at least one must fail. A run may still pass, since a record
# start exposes the fault only where its mark resolves late and its data
# pointer does not.
META_BAD_DIR = $(META_SIM_DIR)_bad
META_BAD_REASON = bm_rd_status of LBA [0-9a-f]+: expected ([0-9a-f]), observed 2\1$$|record header .* matches no staged sector|nrz_tx transfer outside a record
meta-sim-bad:
	rm -rf $(META_BAD_DIR)
	mkdir -p $(META_BAD_DIR)
	$(PYTHON3) tests/metastability/break_exposure.py rtl/fmt_elastic.sv $(META_BAD_DIR)/fmt_elastic.sv
	$(META_SIM) --out $(META_BAD_DIR)/plain --replace rtl/fmt_elastic.sv=$(META_BAD_DIR)/fmt_elastic.sv
	! $(META_SIM) --out $(META_BAD_DIR)/injected --replace rtl/fmt_elastic.sv=$(META_BAD_DIR)/fmt_elastic.sv $(META_MODELS) \
		| tee $(META_BAD_DIR)/injected.txt
	@caught=0; \
	for run in $(META_RUNS); do \
		if grep -q "^PASS test=$$run " $(META_BAD_DIR)/injected.txt; then \
			echo "$$run: passed"; \
			continue; \
		fi; \
		first=$$(grep -m 1 MISMATCH $(META_BAD_DIR)/injected/test=$$run.log); \
		echo "$$run: $${first##*MISMATCH  }"; \
		echo "$$first" | grep -Eq '$(META_BAD_REASON)' || { echo "$$run: failed on something else"; exit 1; }; \
		caught=$$((caught + 1)); \
	done; \
	echo "the mark published with its data was caught in $$caught of $(words $(META_RUNS)) runs"; \
	[ $$caught -gt 0 ]

# ZONE CHANGES
# The bench run that changes rc_clk between zones and stops it once. It is not
# among the sign-off's listed runs, which are capped at twelve. A stop inside a
# record, against the integration notes, must fail it with nrz_rx_ready stuck
# low.
ZONE_SIM_DIR ?= build/zone
ZONE_SIM = $(PYTHON3) tools/sim.py --threads 4 --only +test=zone

.PHONY: zone-sim zone-sim-bad
zone-sim:
	rm -rf $(ZONE_SIM_DIR)
	$(ZONE_SIM) --out $(ZONE_SIM_DIR)

zone-sim-bad:
	rm -rf $(ZONE_SIM_DIR)_bad
	! $(ZONE_SIM) --out $(ZONE_SIM_DIR)_bad --plusarg +zone_stop_in_record=8
	grep -q 'not idle after descriptor .* (nrz_rx_ready 0)' $(ZONE_SIM_DIR)_bad/test=zone.log
	@echo "the stop inside a record was caught"

# CLOCK GATE ENABLES
# Every listed bench run and the zone run on the RTL with the enable check
# bound to each fmt_clock_gate
GATE_SIM_DIR ?= build/gating
GATE_ENABLE_SIM = $(PYTHON3) tools/sim.py --threads 4 --extra tests/gating/clock_gate_check.sv

.PHONY: gate-enable-sim gate-enable-sim-bad
gate-enable-sim:
	rm -rf $(GATE_SIM_DIR)
	$(GATE_ENABLE_SIM) --out $(GATE_SIM_DIR)
	$(GATE_ENABLE_SIM) --out $(GATE_SIM_DIR) --only +test=zone

# The word gate of the read gearbox without the rx_valid qualifier of its
# enable, which then reads the unreset head of the read buffer's output queue:
# the bench alone passes the copy, and with the check the same run must fail
# on the check's message
GATE_BAD_DIR = $(GATE_SIM_DIR)_bad
GATE_BAD_RUN = --only +test=regs --replace rtl/fmt_rd_gearbox.sv=$(GATE_BAD_DIR)/fmt_rd_gearbox.sv
gate-enable-sim-bad:
	rm -rf $(GATE_BAD_DIR)
	mkdir -p $(GATE_BAD_DIR)
	$(PYTHON3) tests/gating/remove_qualifier.py rtl/fmt_rd_gearbox.sv u_word_gate $(GATE_BAD_DIR)/fmt_rd_gearbox.sv
	$(PYTHON3) tools/sim.py --threads 4 --out $(GATE_BAD_DIR)/plain $(GATE_BAD_RUN)
	! $(GATE_ENABLE_SIM) --out $(GATE_BAD_DIR)/checked $(GATE_BAD_RUN)
	grep -q '^BENCH PASS$$' $(GATE_BAD_DIR)/checked/test=regs.log
	grep -m 1 'clock gate enable unknown: .*u_rd_gearbox\.u_word_gate\..* enable x' $(GATE_BAD_DIR)/checked/test=regs.log
	@echo "the enable without its qualifier was caught"

# RESET-TIME LOADS
# Every listed bench run and the zone run on the RTL, at each table size, with
# a tracker beside each register that shares a clock gate with registers that
# have a reset: it fails a run that reads such a register before its first
# load after a reset. The summary judges the runs from their logs and counts,
# and fails a missing run, a register never read and a bench failure that is
# not listed. The bench's hazard run still takes a table of 16 entries, so it
# fails at 24 and is listed there until the bench follows the table size.
RESET_READ_DIR ?= build/reset_read
RESET_READ_SIZES ?= 16 24
RESET_READ_BENCH_MISSES_24 ?=
RESET_READ_SIM = $(PYTHON3) tools/sim.py --threads 4 \
	--extra tests/reset_read/reset_read_register.sv --extra tests/reset_read/reset_read_check.sv

.PHONY: reset-read-sim reset-read-sim-bad
reset-read-sim: $(foreach size,$(RESET_READ_SIZES),reset-read-sim-$(size)-entries)

reset-read-sim-%-entries:
	rm -rf $(RESET_READ_DIR)/$*
	mkdir -p $(RESET_READ_DIR)/$*
	-$(RESET_READ_SIM) --out $(RESET_READ_DIR)/$* --define FMT_HAZARD_ENTRIES=$* --plusarg +reset_read_dir=$(RESET_READ_DIR)/$*
	-$(RESET_READ_SIM) --out $(RESET_READ_DIR)/$* --define FMT_HAZARD_ENTRIES=$* --plusarg +reset_read_dir=$(RESET_READ_DIR)/$* \
		--only +test=zone
	$(PYTHON3) tests/reset_read/summary.py $(RESET_READ_DIR)/$* --design design.json --run zone \
		$(foreach run,$(RESET_READ_BENCH_MISSES_$*),--bench-miss $(run))

# The framer with the CRC's word-0 step set at reset, which feeds the CRC the
# word that the reset-time load left in word0_hold: the bench alone passes the
# copy, since the next first word reseeds the CRC, and with the trackers the
# same run must fail on that register
RESET_READ_BAD_DIR = $(RESET_READ_DIR)_bad
RESET_READ_BAD_RUN = --only +test=regs --replace rtl/fmt_framer.sv=$(RESET_READ_BAD_DIR)/fmt_framer.sv
reset-read-sim-bad:
	rm -rf $(RESET_READ_BAD_DIR)
	mkdir -p $(RESET_READ_BAD_DIR)/checked
	$(PYTHON3) tests/reset_read/force_reset_value.py rtl/fmt_framer.sv feed_word0 "1'b1" $(RESET_READ_BAD_DIR)/fmt_framer.sv
	$(PYTHON3) tools/sim.py --threads 4 --out $(RESET_READ_BAD_DIR)/plain $(RESET_READ_BAD_RUN)
	! $(RESET_READ_SIM) --out $(RESET_READ_BAD_DIR)/checked $(RESET_READ_BAD_RUN) \
		--plusarg +reset_read_dir=$(RESET_READ_BAD_DIR)/checked
	grep -q '^BENCH PASS$$' $(RESET_READ_BAD_DIR)/checked/test=regs.log
	grep -m 1 'reset read: u_framer word0_hold read before its first load after reset' \
		$(RESET_READ_BAD_DIR)/checked/test=regs.log
	grep -q '^u_framer word0_hold | [0-9]* | [0-9]* | [0-9]* | [1-9]' $(RESET_READ_BAD_DIR)/checked/regs.counts
	@echo "the read of a reset-time load was caught"

# BENCH IN THE FOUR-STATE SIMULATOR
# make sim runs every bench run beside the sign-off's two-state runs. A
# tracker whose bc_full rises two places early must fail the hazard run's
# fill checks there.
.PHONY: sim-bad
sim-bad:
	rm -rf $(SIM_DIR)_bad
	mkdir -p $(SIM_DIR)_bad
	$(PYTHON3) tests/bench_sim/early_full_mark.py rtl/fmt_hazard.sv $(SIM_DIR)_bad/fmt_hazard.sv
	! $(BENCH_SIM) --out $(SIM_DIR)_bad/run --only +test=hazard --replace rtl/fmt_hazard.sv=$(SIM_DIR)_bad/fmt_hazard.sv
	grep -q 'bc_full stopped the pushes after 22' $(SIM_DIR)_bad/run/test=hazard.log
	@echo "the tracker with an early full mark was caught"

# HAZARD LOOKUP EQUIVALENCE
# The tracker of rtl/ beside release 1.2's at 16, 24 and 32 entries, on the
# same directed and random pushes, retires, LBA loads and resets. The hit and
# bc_full must agree in every cycle, and both event toggles must follow a
# reference that applies the hold-back of a second event to release 1.2's
# events. STATUS's copy of bc_full must equal bc_full except while the reset
# pin leads the synchronised reset. Every listed coincidence must have occurred.
HAZARD_EQ_DIR ?= build/hazard_equivalence
HAZARD_EQ_CYCLES ?= 200000
HAZARD_EQ_BENCH = rtl/fmt_clock_gate.sv tests/fixtures/fmt_hazard_1_2.sv tests/hazard_equivalence/hazard_pair.sv \
	tests/hazard_equivalence/hazard_equivalence_tb.sv

.PHONY: hazard-equivalence-sim hazard-equivalence-sim-bad
hazard-equivalence-sim:
	@$(call gate_sim,$(HAZARD_EQ_DIR)/rtl,rtl/fmt_hazard.sv $(HAZARD_EQ_BENCH),hazard_equivalence_tb,\
		+random_cycles=$(HAZARD_EQ_CYCLES),HAZARD EQUIVALENCE PASS)

# The compare without the step of the range's upper part, which misses an LBA
# above a 256 boundary inside a range, must fail on the hit
HAZARD_EQ_BAD_DIR = $(HAZARD_EQ_DIR)_bad
hazard-equivalence-sim-bad:
	rm -rf $(HAZARD_EQ_BAD_DIR)
	mkdir -p $(HAZARD_EQ_BAD_DIR)
	$(PYTHON3) tests/hazard_equivalence/break_compare.py rtl/fmt_hazard.sv $(HAZARD_EQ_BAD_DIR)/fmt_hazard.sv
	@! ( $(call gate_sim,$(HAZARD_EQ_BAD_DIR)/run,$(HAZARD_EQ_BAD_DIR)/fmt_hazard.sv $(HAZARD_EQ_BENCH),hazard_equivalence_tb,\
		+random_cycles=$(HAZARD_EQ_CYCLES),HAZARD EQUIVALENCE PASS) )
	grep -q '^ERROR: .*hazard equivalence, [0-9]* entries, cycle [0-9]*: lookup_hit 1/0' $(HAZARD_EQ_BAD_DIR)/run/run.log
	@echo "the compare without its step was caught"

# DESIGN REVIEW E1
# E1's probe case ends the reset_rc (80 MHz) and rate40 (40 MHz) tests.
# The sweep of rc_rst_n's fall across a read record's first transfer is a run
# of its own, outside the sign-off's list: at rc_clk 80 and 40 MHz, each with
# the synchroniser models resolving every change at its first edge (early)
# and one edge later (late). The four sets run side by side, one thread each.
E1_SWEEP_DIR ?= build/e1_sweep
E1_SWEEP_DESIGN ?= design.json
E1_SWEEP_RTL ?= rtl
E1_SWEEP_SETS = 80-early 80-late 40-early 40-late
E1_RC_PERIOD_80 = 12.5
E1_RC_PERIOD_40 = 25.0
E1_LATE_RATE_early = 0
E1_LATE_RATE_late = 100
E1_SWEEP_ARGS ?=

# e1_sweep_run set, folder: one set of the sweep
e1_sweep_run = $(PYTHON3) tools/sim.py --threads 1 --design $(E1_SWEEP_DESIGN) --out $(2) --only +test=e1_sweep \
	--plusarg +rc_period_ns=$(E1_RC_PERIOD_$(firstword $(subst -, ,$(1)))) $(E1_SWEEP_ARGS) \
	--extra tests/metastability/metastability_pkg.sv \
	--replace $(E1_SWEEP_RTL)/fmt_sync.sv=tests/metastability/fmt_sync.sv \
	--replace $(E1_SWEEP_RTL)/fmt_reset_sync.sv=tests/metastability/fmt_reset_sync.sv \
	--plusarg +metastability_seed=1 --plusarg +metastability_rate=$(E1_LATE_RATE_$(lastword $(subst -, ,$(1))))

.PHONY: e1-sweep $(addprefix e1-sweep-,$(E1_SWEEP_SETS))
e1-sweep:
	rm -rf $(E1_SWEEP_DIR)
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix e1-sweep-,$(E1_SWEEP_SETS))
	@grep -h 'E1 sweep, quarter\|E1 sweep: [0-9]* points' $(E1_SWEEP_DIR)/*/test=e1_sweep.log

# A late set must show late resolutions and an early set none
$(addprefix e1-sweep-,$(E1_SWEEP_SETS)): e1-sweep-%:
	@TIMEFORMAT="e1-sweep-$*: %1R s" && time $(call e1_sweep_run,$*,$(E1_SWEEP_DIR)/$*)
	@if [ $(lastword $(subst -, ,$*)) = late ]; then \
		! grep '^metastability: .* resolved 0 of [1-9]' $(E1_SWEEP_DIR)/$*/test=e1_sweep.log; \
	else \
		! grep '^metastability: .* resolved [1-9][0-9]* of' $(E1_SWEEP_DIR)/$*/test=e1_sweep.log; \
	fi

# The bench and the sweep must fail on release 1.4's RTL (revision 1), which
# drops a read record that rc_rst_n meets before its first transfer reaches
# the core side, with revision 1's ID expected. Both tests must pass up
# to E1's probe and fail there, on 62h's verdict given to 61h's descriptor,
# and the sweep must fail the same way. The patched copy must match the
# digest of release 1.4's files that the patch records, because a patch made
# from an older rtl/ can still apply and leave newer RTL in the copy.
E1_BAD_DIR ?= build/e1_bad
E1_BAD_REASON = MISMATCH  bm_vd_misdirected of descriptor [0-9]*: expected 0, observed 1$$

.PHONY: e1-bench-bad
e1-bench-bad:
	rm -rf $(E1_BAD_DIR)
	mkdir -p $(E1_BAD_DIR)
	cp -r rtl $(E1_BAD_DIR)/rtl
	patch -d $(E1_BAD_DIR) -p1 --no-backup-if-mismatch --quiet < tests/rc_reset/release_1_4.patch
	grep -q "32'h4D465401" $(E1_BAD_DIR)/rtl/fmt_regs.sv
	@digest=$$(cd $(E1_BAD_DIR) && find rtl -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1); \
	grep -q "^Release 1.4's rtl/ digest: $$digest$$" tests/rc_reset/release_1_4.patch \
		|| { echo "the patched copy is not release 1.4's RTL: run tests/rc_reset/release_1_4_patch.sh again"; exit 1; }
	sed 's|"rtl/|"$(E1_BAD_DIR)/rtl/|' design.json > $(E1_BAD_DIR)/design.json
	! $(PYTHON3) tools/sim.py --threads 4 --design $(E1_BAD_DIR)/design.json --out $(E1_BAD_DIR)/bench \
		--only +test=reset_rc --only +test=rate40 --plusarg +id_revision=1
	@for run in reset_rc rate40; do \
		log=$(E1_BAD_DIR)/bench/test=$$run.log; \
		awk '/E1 probe at/ {probe = 1} /MISMATCH/ && !probe {print; bad = 1} END {exit bad}' $$log \
			|| { echo "$$run failed before E1's probe"; exit 1; }; \
		grep -m 1 -E '$(E1_BAD_REASON)' $$log || { echo "$$run: no verdict on a wrong descriptor"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory e1-sweep-80-early E1_SWEEP_DIR=$(E1_BAD_DIR)/sweep \
		E1_SWEEP_DESIGN=$(E1_BAD_DIR)/design.json E1_SWEEP_RTL=$(E1_BAD_DIR)/rtl E1_SWEEP_ARGS="--plusarg +id_revision=1"
	grep -m 1 -E '$(E1_BAD_REASON)' $(E1_BAD_DIR)/sweep/80-early/test=e1_sweep.log
	@echo "the bench and the sweep failed on release 1.4's RTL at E1's records"

# Mutants drawn by hand in revision 2's rc reset logic, each a one-bit change
# (tests/rc_reset/hand_mutants.py list). Each must fail the reset_rc or the
# rate40 run, or else the sweep. The last line names what caught each.
E1_MUTANT_DIR ?= build/e1_mutants
E1_MUTANTS = $(shell $(PYTHON3) tests/rc_reset/hand_mutants.py list --set e1 | cut -d' ' -f1)

.PHONY: e1-mutants
e1-mutants:
	rm -rf $(E1_MUTANT_DIR)
	@status=0; \
	for mutant in $(E1_MUTANTS); do \
		replace=$$($(PYTHON3) tests/rc_reset/hand_mutants.py write --set e1 $$mutant $(E1_MUTANT_DIR)/$$mutant/rtl) || exit 1; \
		if ! $(PYTHON3) tools/sim.py --threads 4 --out $(E1_MUTANT_DIR)/$$mutant/bench --replace $$replace \
				--only +test=reset_rc --only +test=rate40 > $(E1_MUTANT_DIR)/$$mutant/bench.txt; then \
			echo "$$mutant: caught by the bench ($$(grep -h -m 1 MISMATCH $(E1_MUTANT_DIR)/$$mutant/bench/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(E1_MUTANT_DIR)/caught.txt; \
		elif ! $(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix e1-sweep-,$(E1_SWEEP_SETS)) \
				E1_SWEEP_DIR=$(E1_MUTANT_DIR)/$$mutant/sweep E1_SWEEP_ARGS="--replace $$replace" \
				> $(E1_MUTANT_DIR)/$$mutant/sweep.txt 2>&1; then \
			echo "$$mutant: caught by the sweep ($$(grep -h -m 1 MISMATCH $(E1_MUTANT_DIR)/$$mutant/sweep/*/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(E1_MUTANT_DIR)/caught.txt; \
		else \
			echo "$$mutant: SURVIVED" | tee -a $(E1_MUTANT_DIR)/caught.txt; \
			status=1; \
		fi; \
	done; \
	echo "$$(grep -c caught $(E1_MUTANT_DIR)/caught.txt) of $(words $(E1_MUTANTS)) hand-drawn mutants caught"; \
	exit $$status

# DESIGN REVIEW F1
# Two rc resets in a row, 400 ns each with no record started at the first,
# with the gap between them stepped across F1's window: at rc_clk 40 MHz with
# every synchroniser late in 1.3 ns steps from 288 to 321 ns and in 15 ns
# steps on to 420 ns, and at 80 MHz and with early synchronisers in steps of
# 5 and 6 ns. A run of its own, outside the sign-off's list, four sets side by
# side, one thread each.
F1_SWEEP_DIR ?= build/f1_sweep
F1_SWEEP_DESIGN ?= design.json
F1_SWEEP_RTL ?= rtl
F1_SWEEP_SETS = 40-late 40-early 80-late 80-early
F1_GAPS_40-late = 288:1.3:321,330:15:420
F1_GAPS_40-early = 250:6:420
F1_GAPS_80-late = 100:5:220
F1_GAPS_80-early = 100:5:220
F1_SWEEP_ARGS ?=

# f1_sweep_run set, folder: one set of the sweep
f1_sweep_run = $(PYTHON3) tools/sim.py --threads 1 --design $(F1_SWEEP_DESIGN) --out $(2) --only +test=f1_sweep \
	--plusarg +rc_period_ns=$(E1_RC_PERIOD_$(firstword $(subst -, ,$(1)))) --plusarg +f1_gaps=$(F1_GAPS_$(1)) \
	$(F1_SWEEP_ARGS) \
	--extra tests/metastability/metastability_pkg.sv \
	--replace $(F1_SWEEP_RTL)/fmt_sync.sv=tests/metastability/fmt_sync.sv \
	--replace $(F1_SWEEP_RTL)/fmt_reset_sync.sv=tests/metastability/fmt_reset_sync.sv \
	--plusarg +metastability_seed=1 --plusarg +metastability_rate=$(E1_LATE_RATE_$(lastword $(subst -, ,$(1))))

.PHONY: f1-sweep $(addprefix f1-sweep-,$(F1_SWEEP_SETS))
f1-sweep:
	rm -rf $(F1_SWEEP_DIR)
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix f1-sweep-,$(F1_SWEEP_SETS))
	@grep -h 'F1 sweep: [0-9]* points' $(F1_SWEEP_DIR)/*/test=f1_sweep.log

# A late set must show late resolutions and an early set none
$(addprefix f1-sweep-,$(F1_SWEEP_SETS)): f1-sweep-%:
	@TIMEFORMAT="f1-sweep-$*: %1R s" && time $(call f1_sweep_run,$*,$(F1_SWEEP_DIR)/$*)
	@if [ $(lastword $(subst -, ,$*)) = late ]; then \
		! grep '^metastability: .* resolved 0 of [1-9]' $(F1_SWEEP_DIR)/$*/test=f1_sweep.log; \
	else \
		! grep '^metastability: .* resolved [1-9][0-9]* of' $(F1_SWEEP_DIR)/$*/test=f1_sweep.log; \
	fi

# The 40 MHz late set must fail on rtl/ with the read buffer's linked flag
# taken out (tests/rc_reset/read_buffer_unlinked.patch, the change that added
# it applied in reverse, so later changes to the file stay in the copy). The
# reading end then counts and clears at once for the second reset and misses
# the START of the record that the pins took between the resets. The next
# record's verdict lands on that record's descriptor, with the misdirected
# flag, and the first mismatch must be that one.
F1_BAD_DIR ?= build/f1_bad
F1_BAD_REASON = MISMATCH  bm_vd_misdirected of descriptor [0-9]*: expected 0, observed 1$$

.PHONY: f1-bench-bad
f1-bench-bad:
	rm -rf $(F1_BAD_DIR)
	mkdir -p $(F1_BAD_DIR)
	cp -r rtl $(F1_BAD_DIR)/rtl
	patch -d $(F1_BAD_DIR) -p1 --no-backup-if-mismatch --quiet < tests/rc_reset/read_buffer_unlinked.patch
	! grep -q read_linked $(F1_BAD_DIR)/rtl/fmt_elastic.sv
	sed 's|"rtl/|"$(F1_BAD_DIR)/rtl/|' design.json > $(F1_BAD_DIR)/design.json
	! $(MAKE) --no-print-directory f1-sweep-40-late F1_SWEEP_DIR=$(F1_BAD_DIR)/sweep \
		F1_SWEEP_DESIGN=$(F1_BAD_DIR)/design.json F1_SWEEP_RTL=$(F1_BAD_DIR)/rtl
	@log=$(F1_BAD_DIR)/sweep/40-late/test=f1_sweep.log; \
	awk '/F1 sweep, gap .*second fall/ {point = $$0} /MISMATCH/ {print point; exit}' $$log; \
	grep -m 1 MISMATCH $$log | grep -E '$(F1_BAD_REASON)' || { echo "the first mismatch is not F1's"; exit 1; }
	@echo "the sweep failed on the read buffer without the linked flag at F1's record"

# Mutants drawn by hand in the read buffer's linked flag, each a one-bit
# change (tests/rc_reset/hand_mutants.py list --set f1). Each must fail the
# reset_rc or the rate40 run, or else the F1 sweep, or else the F1 sweep with
# the reset rows monitor. The last line names what caught each.
F1_MUTANT_DIR ?= build/f1_mutants
F1_MUTANTS = $(shell $(PYTHON3) tests/rc_reset/hand_mutants.py list --set f1 | cut -d' ' -f1)

.PHONY: f1-mutants
f1-mutants:
	rm -rf $(F1_MUTANT_DIR)
	@status=0; \
	for mutant in $(F1_MUTANTS); do \
		replace=$$($(PYTHON3) tests/rc_reset/hand_mutants.py write --set f1 $$mutant $(F1_MUTANT_DIR)/$$mutant/rtl) || exit 1; \
		if ! $(PYTHON3) tools/sim.py --threads 4 --out $(F1_MUTANT_DIR)/$$mutant/bench --replace $$replace \
				--only +test=reset_rc --only +test=rate40 > $(F1_MUTANT_DIR)/$$mutant/bench.txt; then \
			echo "$$mutant: caught by the bench ($$(grep -h -m 1 MISMATCH $(F1_MUTANT_DIR)/$$mutant/bench/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(F1_MUTANT_DIR)/caught.txt; \
		elif ! $(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix f1-sweep-,$(F1_SWEEP_SETS)) \
				F1_SWEEP_DIR=$(F1_MUTANT_DIR)/$$mutant/sweep F1_SWEEP_ARGS="--replace $$replace" \
				> $(F1_MUTANT_DIR)/$$mutant/sweep.txt 2>&1; then \
			echo "$$mutant: caught by the F1 sweep ($$(grep -h -m 1 MISMATCH $(F1_MUTANT_DIR)/$$mutant/sweep/*/*.log \
				| head -1 | sed 's/.*MISMATCH  //'))" | tee -a $(F1_MUTANT_DIR)/caught.txt; \
		elif ! $(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix f1-sweep-,$(F1_SWEEP_SETS)) \
				F1_SWEEP_DIR=$(F1_MUTANT_DIR)/$$mutant/rows F1_SWEEP_ARGS="--extra $(RESET_ROWS_MONITOR) --replace $$replace" \
				> $(F1_MUTANT_DIR)/$$mutant/rows.txt 2>&1; then \
			echo "$$mutant: caught by the reset rows monitor in the F1 sweep ($$(grep -h -m 1 'reset rows: ' \
				$(F1_MUTANT_DIR)/$$mutant/rows/*/*.log | head -1 | sed 's/.*reset rows: //; s/ (edge at.*//'))" \
				| tee -a $(F1_MUTANT_DIR)/caught.txt; \
		else \
			echo "$$mutant: SURVIVED" | tee -a $(F1_MUTANT_DIR)/caught.txt; \
			status=1; \
		fi; \
	done; \
	echo "$$(grep -c caught $(F1_MUTANT_DIR)/caught.txt) of $(words $(F1_MUTANTS)) hand-drawn mutants caught"; \
	exit $$status

# RESET ROWS INSIDE THE BLOCK
# The rows of the specification's reset table that the pins do not show (the
# read buffer's freeze, mark pointer, live flag and clears, the reset ENDs and
# CNT_RECORD_CUT's loads), judged by a monitor bound into the block
# (tests/rc_reset/reset_rows_monitor.sv) in the reset_rc and rate40 runs and in
# every set of the E1 and F1 sweeps. Each run's last line gives the resets
# judged and skipped; a run without it fails.
RESET_ROWS_MONITOR = tests/rc_reset/reset_rows_monitor.sv
RESET_ROWS_DIR ?= build/reset_rows
RESET_ROWS_LOGS = $(RESET_ROWS_DIR)/bench/test=reset_rc.log $(RESET_ROWS_DIR)/bench/test=rate40.log \
	$(foreach set,$(E1_SWEEP_SETS),$(RESET_ROWS_DIR)/e1/$(set)/test=e1_sweep.log) \
	$(foreach set,$(F1_SWEEP_SETS),$(RESET_ROWS_DIR)/f1/$(set)/test=f1_sweep.log)

.PHONY: reset-rows-sim reset-rows-sim-bad
reset-rows-sim:
	rm -rf $(RESET_ROWS_DIR)
	$(PYTHON3) tools/sim.py --threads 4 --out $(RESET_ROWS_DIR)/bench --extra $(RESET_ROWS_MONITOR) \
		--only +test=reset_rc --only +test=rate40
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix e1-sweep-,$(E1_SWEEP_SETS)) \
		E1_SWEEP_DIR=$(RESET_ROWS_DIR)/e1 E1_SWEEP_ARGS="--extra $(RESET_ROWS_MONITOR)"
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix f1-sweep-,$(F1_SWEEP_SETS)) \
		F1_SWEEP_DIR=$(RESET_ROWS_DIR)/f1 F1_SWEEP_ARGS="--extra $(RESET_ROWS_MONITOR)"
	@for log in $(RESET_ROWS_LOGS); do \
		grep -H '^monitor: reset rows' $$log || { echo "$$log: no line from the reset rows monitor"; exit 1; }; \
	done

# The monitor must fail on a read buffer whose reading end clears one core_clk
# edge late (READ_CLEAR_STAGES 9 in place of 8), on the row of s+8
RESET_ROWS_BAD_DIR ?= build/reset_rows_bad

reset-rows-sim-bad:
	rm -rf $(RESET_ROWS_BAD_DIR)
	mkdir -p $(RESET_ROWS_BAD_DIR)
	sed 's/^    \.READ_CLEAR_STAGES  (8),$$/    .READ_CLEAR_STAGES  (9),/' rtl/moraine_fmt.sv > $(RESET_ROWS_BAD_DIR)/moraine_fmt.sv
	! cmp -s rtl/moraine_fmt.sv $(RESET_ROWS_BAD_DIR)/moraine_fmt.sv
	! $(PYTHON3) tools/sim.py --threads 4 --out $(RESET_ROWS_BAD_DIR)/bench --extra $(RESET_ROWS_MONITOR) \
		--replace rtl/moraine_fmt.sv=$(RESET_ROWS_BAD_DIR)/moraine_fmt.sv --only +test=reset_rc
	grep -m 1 'reset rows: the reading end not cleared at s+8' $(RESET_ROWS_BAD_DIR)/bench/test=reset_rc.log
	@echo "the monitor failed on a reading end cleared one edge late"
