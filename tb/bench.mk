PYTHON ?= python3
BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_CPUS ?= 0-$(shell expr $(BENCH_THREADS) - 1)
BENCH_PERIOD_NS ?= 1.0666
BENCH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PLUSARGS := $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_BIN := $(BENCH_DIR)/obj/Vtxs_tb

.PHONY: bench bench-build bench-bubbles

bench-build: $(BENCH_BIN)

# the clock gate's cell model stands in for the kit cell, which sign-off models from its Liberty
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) tb/txs_tb_icg.sv design.json
	mkdir -p $(BENCH_DIR)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style -Irtl -Isim -Itb --top-module txs_tb -Mdir $(BENCH_DIR)/obj -o Vtxs_tb \
		tb/txs_tb_icg.sv $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# one run per plusargs entry, judged by its last line
bench: $(BENCH_BIN)
	@$(BENCH_PLUSARGS) | { status=0; while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		taskset -c $(BENCH_CPUS) $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$name"; \
		else echo "FAIL  $$name: $$(grep -m1 'BENCH FAIL' $$log)"; status=1; fi; \
		grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; exit $$status; }

# the workload with a probe that counts the bubbles of the measurement window by cause, and the tag pipeline's and
# the victim reads' cycles behind them, in a build of its own
BUBBLE_BIN := $(BENCH_DIR)/bubbles/Vtxs_tb
BUBBLE_SEEDS ?= 1 2 3 4 5 6 7 8

$(BUBBLE_BIN): $(BENCH_RTL) $(BENCH_FILES) tb/txs_tb_icg.sv tb/txs_bubble_probe.sv design.json
	mkdir -p $(BENCH_DIR)/bubbles
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style -Irtl -Isim -Itb --top-module txs_tb -Mdir $(BENCH_DIR)/bubbles -o Vtxs_tb \
		tb/txs_tb_icg.sv $(BENCH_RTL) $(BENCH_FILES) tb/txs_bubble_probe.sv > $(BENCH_DIR)/bubbles/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/bubbles/build.log; exit 1)

bench-bubbles: $(BUBBLE_BIN)
	@for seed in $(BUBBLE_SEEDS); do \
		$(BUBBLE_BIN) +test=workload +seed=$$seed +bubbles +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/bubbles/seed$$seed.log 2>&1; \
		echo "seed $$seed: $$(grep 'FIGURE issue_per_kcycle' $(BENCH_DIR)/bubbles/seed$$seed.log) $$(grep -v '^- ' $(BENCH_DIR)/bubbles/seed$$seed.log | grep BENCH | tail -1)"; \
		grep -E '^- (bubbles|tag|fill|victim|ctx_req)' $(BENCH_DIR)/bubbles/seed$$seed.log | grep -v ' output 0 drain idle 0$$' \
			| sed 's/^- /      /'; \
	done

# A scan entry whose control clock gate also opens on any other cycles (open_enable, a free input of the miter),
# proved equal to the entry as designed wherever the scan unit reads it. Each gated register is rewritten as a
# register with the gate's enable, which is what a latch clock gate makes of it, so the recipe first checks that the
# three gates still have the enables it writes in.
PROOF_DIR ?= build/proof
PROOF_ENTRY ?= rtl/txs_scan_entry.sv
ENTRY_CONTROL := always_ff @(posedge control_clk) begin
ENTRY_YOUNGER := always_ff @(posedge younger_clk) begin
ENTRY_DATA := always_ff @(posedge data_clk) begin

.PHONY: proof-entry-gate proof-entry-gate-selftest

proof-entry-gate:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	grep -q '\.enable      (control_enable),' $(PROOF_ENTRY)
	grep -q '\.enable      (younger_enable),' $(PROOF_ENTRY)
	grep -q '\.enable      (reset | target),' $(PROOF_ENTRY)
	test $$(grep -c '$(ENTRY_CONTROL)' $(PROOF_ENTRY)) -eq 2
	test $$(grep -c '$(ENTRY_YOUNGER)' $(PROOF_ENTRY)) -eq 1
	test $$(grep -c '$(ENTRY_DATA)' $(PROOF_ENTRY)) -eq 1
	grep -q '^  input  logic                   scan_en,$$' $(PROOF_ENTRY)
	sed -e 's/$(ENTRY_CONTROL)/always_ff @(posedge clk) if (control_enable | scan_en) begin/' \
	    -e 's/$(ENTRY_YOUNGER)/always_ff @(posedge clk) if (younger_enable | scan_en) begin/' \
	    -e 's/$(ENTRY_DATA)/always_ff @(posedge clk) if (reset | target | scan_en) begin/' \
	    $(PROOF_ENTRY) > $(PROOF_DIR)/entry_design.sv
	sed -e 's/^module txs_scan_entry /module txs_scan_entry_open /' \
	    -e 's/^  input  logic                   scan_en,$$/&\n  input  logic                   open_enable,/' \
	    -e 's/$(ENTRY_CONTROL)/always_ff @(posedge clk) if (control_enable | open_enable | scan_en) begin/' \
	    -e 's/$(ENTRY_YOUNGER)/always_ff @(posedge clk) if (younger_enable | scan_en) begin/' \
	    -e 's/$(ENTRY_DATA)/always_ff @(posedge clk) if (reset | target | scan_en) begin/' \
	    $(PROOF_ENTRY) > $(PROOF_DIR)/entry_open.sv
	cp tb/proof/entry_gate.sby tb/proof/entry_gate_miter.sv tb/proof/clock_gate_enable.sv $(PROOF_DIR)
	cd $(PROOF_DIR) && taskset -c $(BENCH_CPUS) sby -f entry_gate.sby

# the proof on entries with one condition taken out of the control gate's enable, each of which must fail
PROOF_TEST := build/proof-selftest
PROOF_FAULTS := leader lookup_ready set_hit

proof-entry-gate-selftest:
	rm -rf $(PROOF_TEST)
	mkdir -p $(PROOF_TEST)
	sed 's/ | member_q | leader$$/ | member_q/' rtl/txs_scan_entry.sv > $(PROOF_TEST)/leader.sv
	sed '/(lookup_ready & valid_q & (state_q == STATE_NEED))/d' rtl/txs_scan_entry.sv > $(PROOF_TEST)/lookup_ready.sv
	sed 's/| set_hit | fill_set_hit$$/| fill_set_hit/' rtl/txs_scan_entry.sv > $(PROOF_TEST)/set_hit.sv
	@for fault in $(PROOF_FAULTS); do \
		if cmp -s rtl/txs_scan_entry.sv $(PROOF_TEST)/$$fault.sv; then echo "fault $$fault not planted"; exit 1; fi; \
		if $(MAKE) --no-print-directory proof-entry-gate PROOF_ENTRY=$(PROOF_TEST)/$$fault.sv \
			PROOF_DIR=$(PROOF_TEST)/$$fault > $(PROOF_TEST)/$$fault.log 2>&1; then \
			echo "proof passed with fault $$fault"; exit 1; fi; \
		grep -q 'DONE (FAIL' $(PROOF_TEST)/$$fault.log || { echo "proof did not run with fault $$fault"; exit 1; }; \
		echo "fault $$fault: $$(grep -m1 'Assert failed' $(PROOF_TEST)/$$fault.log | sed 's/.*miter: //')"; \
	done
	@echo "self-test: the proof failed on every planted fault"
