FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
NUM_CORES ?= 8
FLOW_VARIANT ?= base
CPUS ?= 0-$(shell expr $(NUM_CORES) - 1)

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/txs/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/txs/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/txs/$(FLOW_VARIANT)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# the platform sets its own list, so the whole list goes on make's command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/txs/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) TXS_RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: fix do-fix vt do-vt release do-repair-vt do-grt-repair shift-coverage shift-coverage-selftest eco do-eco own-checks-eco no-loss no-loss-selftest pin-table views views-base views-eco enable-depth enable-timing synth-units first-pass timing-excerpts repair do-repair do-drt do-gds all signoff own-checks layout-image ir-map timing-reports synth floorplan place cts grt route final do-floorplan do-place do-cts do-grt do-route do-finish power-sources flow-gates flow-check early ci ci-signoff ci-flow flow-images flow-clean

all: place

# flow stages
synth:
	$(ORFS) synth

# depth of every clock-gate enable in two-input gate levels, from the RTL mapped without a library
enable-depth:
	mkdir -p build/depth
	taskset -c $(CPUS) yosys -q -l build/depth/yosys.log -p "read_verilog -lib sim/ICGx1_ASAP7_75t_L.v \
		sim/fakeram_256x128.v sim/fakeregfile_128x64.v; read_slang $(RTL_FILES) --top txs; hierarchy -top txs; \
		synth -flatten -top txs -noabc; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean; \
		write_json build/depth/txs.json"
	$(PYTHON) scripts/enable_depth.py build/depth/txs.json > build/depth/enable_depth.txt
	head -12 build/depth/enable_depth.txt

# synthesis that keeps each unit as a module of its own, for the specification's cell count of each unit
UNITS := ingress window scan ctx_tags ctx_data ctx_port release issue
synth-units:
	SYNTH_KEEP_MODULES='$(foreach unit,$(UNITS),txs_$(unit)$$txs.u_$(unit))' \
		$(MAKE) --no-print-directory FLOW_VARIANT=units synth
	grep -E '^=== |cells$$' $(FLOW_WORK)/reports/asap7/txs/units/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# the global-route stage, then timing repair on its routes in a session of its own (flow/txs/grt_repair.tcl), once
# for each database that the stage writes; the stage's own result is kept as 5_1_grt_hook.odb
grt: cts
	$(ORFS) grt
	if [ ! -f $(RESULTS)/5_1_grt_repair.stamp ] || [ $(RESULTS)/5_1_grt.odb -nt $(RESULTS)/5_1_grt_repair.stamp ]; then \
		$(MAKE) --no-print-directory do-grt-repair; fi

do-grt-repair:
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_hook.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt_hook.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/txs/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	touch $(RESULTS)/5_1_grt_repair.stamp

route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

# one stage again on the databases already built, whatever the RTL's time stamps
do-floorplan do-place do-cts do-grt do-route do-finish do-gds:
	$(ORFS) $@

# detailed routing and fill only, on the global route already built
do-drt:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the variant 'first' on a copy of the base variant's stages up to global routing: detailed routing cut short, then
# fill, final stage and GDS, so that sign-off can read a whole layout while the base variant's routing runs on
FIRST := $(FLOW_WORK)/results/asap7/txs/first
first-pass:
	test -f $(FLOW_WORK)/results/asap7/txs/base/5_1_grt.odb
	for d in results logs reports objects; do rm -rf $(FLOW_WORK)/$$d/asap7/txs/first; \
		cp -a $(FLOW_WORK)/$$d/asap7/txs/base $(FLOW_WORK)/$$d/asap7/txs/first; done
	rm -f $(FIRST)/5_2_route.odb $(FIRST)/5_3_fillcell.odb $(FIRST)/5_route.odb $(FIRST)/6_*
	$(MAKE) --no-print-directory FLOW_VARIANT=first do-drt do-finish do-gds

# repair of the last timing misses on the routed database with sign-off's extraction of it (a sign-off run of the
# base variant in SIGNOFF_OUT), in a variant of its own (repair) finished to GDS; the ECO revision, which moves the
# context pins, is a separate stage in eco/
REPAIR_SPEF ?= $(abspath $(SIGNOFF_OUT))/parasitics/%.spef
REPAIR_SETUP_ITERATIONS ?= 100
REPAIR_TNS_PERCENT ?= 5
REPAIR_HOLD_BUFFER_PERCENT ?= 4
# the variant that a repair writes, and the one it starts from
REPAIR_VARIANT ?= repair
REPAIR_FROM_VARIANT ?= $(FLOW_VARIANT)
REPAIR_RESULTS := $(FLOW_WORK)/results/asap7/txs/$(REPAIR_VARIANT)

# the database that sign-off and the own checks read, and that the ECO revision starts from: fix, the repair stage's
# named steps on vt (make fix); vt, the routed database after the Vt-swap repair rounds (make vt); base, the routed
# database; or repair, the repair stage with sizing, buffers and rerouting (make repair), which measured worse at
# sign-off in r14 (setup -706.3 ps at SS and hold -302.6 ps, against -250.7 and -42.4) and did not route in repair-19
FINAL_VARIANT ?= fix
FINAL := $(FLOW_WORK)/results/asap7/txs/$(FINAL_VARIANT)
FINAL_STAGE := $(if $(filter base,$(FINAL_VARIANT)),final,$(FINAL_VARIANT))
ORFS_REPAIR = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REPAIR_VARIANT),$(ORFS)) REPAIR_FROM=../$(REPAIR_FROM_VARIANT) \
	REPAIR_SPEF=$(REPAIR_SPEF) REPAIR_SETUP_ITERATIONS=$(REPAIR_SETUP_ITERATIONS) REPAIR_TNS_PERCENT=$(REPAIR_TNS_PERCENT) \
	REPAIR_HOLD_BUFFER_PERCENT=$(REPAIR_HOLD_BUFFER_PERCENT)

repair: final
	$(MAKE) --no-print-directory do-repair

do-repair:
	test -f $(subst %,SS,$(REPAIR_SPEF)) && test -f $(subst %,FF,$(REPAIR_SPEF))
	rm -f $(REPAIR_RESULTS)/5_route.odb $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.gds
	rm -f $(REPAIR_RESULTS)/5_4_repair_placed.odb
	$(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/txs/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	test -f $(REPAIR_RESULTS)/5_4_repair_placed.odb
	$(call route_sessions,$(REPAIR_RESULTS)/5_4_repair_retry.odb,$(DRT_PREFIX) $(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/txs/repair_route.tcl RUN_LOG_NAME_STEM=5_4_repair_route,$(FLOW_WORK)/logs/asap7/txs/$(REPAIR_VARIANT)/5_4_repair_route.log,$(REPAIR_RESULTS)/5_route.odb)
	test -f $(REPAIR_RESULTS)/5_route.odb
	$(ORFS_REPAIR) do-finish do-gds
	test -f $(REPAIR_RESULTS)/6_final.gds

# the same repair by Vt swaps alone, which change no wire: the routed database with its swaps is the repair variant's
# routed database, finished to GDS (flow/txs/vt_repair.tcl)
do-repair-vt:
	test -f $(subst %,SS,$(REPAIR_SPEF)) && test -f $(subst %,FF,$(REPAIR_SPEF))
	rm -f $(REPAIR_RESULTS)/5_route.odb $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.gds
	rm -f $(REPAIR_RESULTS)/5_4_vt_swaps.txt
	$(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/txs/vt_repair.tcl RUN_LOG_NAME_STEM=5_4_repair_vt
	test -f $(REPAIR_RESULTS)/5_4_vt_swaps.txt
	$(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/txs/vt_apply.tcl RUN_LOG_NAME_STEM=5_4_repair_vt_apply
	test -f $(REPAIR_RESULTS)/5_route.odb
	$(ORFS_REPAIR) do-finish do-gds
	test -f $(REPAIR_RESULTS)/6_final.gds

# the Vt-swap repair on the routed database, judged with sign-off's extraction of the database before it (signoff run
# --only parasitics), in VT_ROUNDS rounds: round N writes the variant vtN from the one before (base first), and the
# last round writes the variant vt, finished to GDS. The repair session keeps the extraction through its swaps, so
# its figures equal sign-off's (vtA: setup -37.30 ps on 51 endpoints and hold -9.45 ps on 11 in both), and one
# round serves.
VT_ROUNDS ?= 1
vt: final
	$(MAKE) --no-print-directory do-vt

do-vt:
	from=base; for round in $$(seq 1 $(VT_ROUNDS)); do \
		to=vt$$round; if [ $$round = $(VT_ROUNDS) ]; then to=vt; fi; \
		signoff run signoff/txs.toml --only parasitics -D flow_variant=$$from --out build/signoff/extract-$$from \
			|| exit 1; \
		$(MAKE) --no-print-directory do-repair-vt REPAIR_VARIANT=$$to REPAIR_FROM_VARIANT=$$from \
			REPAIR_SPEF=$(CURDIR)/build/signoff/extract-$$from/parasitics/%.spef || exit 1; \
		from=$$to; \
	done

# the repair stage's rounds on vt, finished to GDS in the variant fix: round N writes fixN from the variant before it
# (vt first), and the last round writes fix. Each round is judged with sign-off's extraction of the variant it starts
# from (signoff run --only parasitics). A round is the repair stage's named steps (flow/txs/route_repair.tcl), joined
# by +, of which only the changed nets are routed again, or vt, a Vt-swap round (do-repair-vt), which routes nothing.
# FIX_ROUNDS (runs/repair_23_rounds.rst):
# - dpin: a delay cell at each data pin under FIX_HOLD_GUARD ps of hold slack, where setup allows; it met hold on
#   rel4's vt (run vtd, the variant fix1)
# - unhold+clkclone: the hold cells of the flow on failing setup paths go, with delay cells at the pins that need
#   them (setup -20.3 to -18.8 ps), and the two register clock pins over the clock-pin slew limit move to a copy of
#   their leaf buffer (the clocks check passes); the copy's feed net, routed again, came out shorter, which clocked
#   that gate's other leaves earlier and took hold at FF to -12.2 ps on 14 endpoints (run vuc)
# - dpin again for those: hold met, +0.11 ps at FF (run vucd)
# - vt: a Vt-swap round on that, 40 swaps (setup -14.62 ps by sign-off's extraction; run vucdv)
# - dpin last: on rel8 the rounds kept finding hold misses at FF on ingress input registers, whose branch the tree
#   clocks 34 ps after the port budgets' reference (fix1 mended 8, fix3 2 more, and the Vt-swap round left
#   u_ingress.input_data[121] at -3.78 ps)
# FIX_CLOCK_PIN_SLEW (ps at SS) picks the clock pins: sign-off's limit is 60 ps at TT, and on vtd those two pins read
# 66.6 and 66.2 ps at SS against 61.2 at TT, while a third (61.4 ps at SS) passes at TT. With all five steps in one
# round (unhold sizes slews clkpins dpin; runs/repair_22_fix.rst) setup read -204.8 ps at sign-off: 342 nets routed
# again, among them the output net of a flop that the slews step had resized, which came out at 64.4 fF.
FIX_ROUNDS ?= dpin unhold+clkclone dpin vt dpin
FIX_HOLD_GUARD ?= 0
FIX_CLOCK_PIN_SLEW ?= 65
fix: vt
	$(MAKE) --no-print-directory do-fix

do-fix:
	from=vt; round=0; for steps in $(FIX_ROUNDS); do \
		round=$$((round + 1)); to=fix$$round; if [ $$round = $(words $(FIX_ROUNDS)) ]; then to=fix; fi; \
		signoff run signoff/txs.toml --only parasitics -D flow_variant=$$from --out build/signoff/extract-$$from \
			|| exit 1; \
		spef=$(CURDIR)/build/signoff/extract-$$from/parasitics/%.spef; \
		if [ $$steps = vt ]; then \
			$(MAKE) --no-print-directory do-repair-vt REPAIR_VARIANT=$$to REPAIR_FROM_VARIANT=$$from \
				REPAIR_SPEF=$$spef || exit 1; \
		else \
			guard=; if [ $$steps = dpin ]; then guard=$(FIX_HOLD_GUARD); fi; \
			REPAIR_STEPS="$$(echo $$steps | tr + ' ')" REPAIR_HOLD_GUARD=$$guard \
				REPAIR_CLOCK_PIN_SLEW=$(FIX_CLOCK_PIN_SLEW) $(MAKE) --no-print-directory do-repair \
				REPAIR_VARIANT=$$to REPAIR_FROM_VARIANT=$$from REPAIR_SPEF=$$spef || exit 1; \
		fi; \
		from=$$to; \
	done

# flow gates on the placed database
flow-gates: place
	FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS) GATES_LOG=$(REPORTS)/flow_gates.log \
		$(OPENROAD) -log $(REPORTS)/flow_gates.log scripts/flow_gates.tcl

flow-check: place
	FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/txs/config.mk \
		SCAN_CHAINS=$(RESULTS)/scan_chains.txt $(OPENROAD) -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

early: place
	signoff run signoff/txs.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

# supply feed points for signoff/txs.toml, from the floorplan's grid
power-sources:
	ODB_FILE=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/txs/bumps.tcl

# continuous integration; its three parts share nothing, so they run side by side (the flow's own makefile
# builds one step at a time)
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-model ci-signoff ci-flow

ci-model: model-python

ci-signoff:
	signoff run signoff/txs.toml --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) --no-print-directory -j1 FLOW_VARIANT=ci flow-gates early flow-check

# placement, density and congestion pictures
flow-images: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen \
		taskset -c $(CPUS) openroad -no_init -no_splash -gui -exit flow/txs/images.tcl
	$(PYTHON_EXE) flow/txs/images.py $(REPORTS)

# picture of the final layout, from its GDS
LAYOUT_IMAGE ?= build/layout.png
layout-image:
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) $(PYTHON_EXE) flow/txs/gds_image.py $(FINAL)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(LAYOUT_IMAGE)

# latest clock-gate enables of the synthesized netlist at SS with ideal clocks and no wires
enable-timing: synth
	mkdir -p build/timing
	DESIGN_FILE=$(RESULTS)/1_synth.odb MODE_SDC=$(RESULTS)/1_synth.sdc LIBERTY="$(call kit_liberty,SS)" \
		$(OPENROAD) -log build/timing/enable_timing.log scripts/enable_timing.tcl

# worst paths and the reports read before repair, each mode at each corner in a session of its own
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib
# the sign-off run that the reports, pictures and own checks read
SIGNOFF_OUT ?= build/signoff/txs
TIMING_SPEF ?= $(SIGNOFF_OUT)/parasitics/%.spef
timing-reports: $(foreach mode,func shift,$(foreach corner,slow fast,timing-$(mode)-$(corner)))

timing-func-slow timing-shift-slow timing-func-fast timing-shift-fast: timing-%:
	mkdir -p build/timing; mode=$$(echo $* | cut -d- -f1); corner=$$(echo $* | cut -d- -f2); \
	DESIGN_FILE=$(FINAL)/6_final.odb MODE_SDC=constraints/$$mode.sdc REPORT_DIR=build/timing/$* \
	LIBERTY="$(if $(findstring slow,$*),$(call kit_liberty,SS),$(call kit_liberty,FF))" \
	SPEF=$$(echo "$(TIMING_SPEF)" | sed "s/%/$(if $(findstring slow,$*),SS,FF)/") $(OPENROAD) -log build/timing/$*.log scripts/timing_reports.tcl

# worst setup and hold path of each mode at SS and FF, copied from sign-off's reports into runs/
EXCERPT_RUN ?= the last sign-off run
timing-excerpts:
	$(PYTHON) scripts/timing_excerpts.py $(SIGNOFF_OUT)/timing runs/signoff_paths --run "$(EXCERPT_RUN)"

# shift-mode timing of the scan inputs, flops behind clock gates and on the ungated tree counted apart, from the
# sign-off run in SIGNOFF_OUT; the self-test adds a flop that sign-off never timed, which must fail
shift-coverage:
	mkdir -p build/shift
	DESIGN_FILE=$(FINAL)/6_final.odb OUTPUT=build/shift/flops.tsv $(OPENROAD) -log build/shift/flops.log scripts/gated_flops.tcl
	$(PYTHON) scripts/shift_coverage.py build/shift/flops.tsv $(SIGNOFF_OUT)/timing/shift

shift-coverage-selftest: shift-coverage
	cp build/shift/flops.tsv build/shift/flops_extra.tsv
	printf 'u_missing.flop\tu_missing.gate\nu_missing.gate\t+\n' >> build/shift/flops_extra.tsv
	! $(PYTHON) scripts/shift_coverage.py build/shift/flops_extra.tsv $(SIGNOFF_OUT)/timing/shift > build/shift/selftest.log
	grep -q 'pins timed' build/shift/selftest.log
	@echo "shift-coverage self-test: a flop that sign-off did not time fails the count"

# static drop map of both rails from sign-off's solver output
IR_IMAGE ?= build/ir_drop.png
ir-map:
	DESIGN_FILE=$(FINAL)/6_final.odb BOXES_FILE=build/macro_boxes.tsv $(OPENROAD) flow/txs/macro_boxes.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/txs/ir_map.py $(SIGNOFF_OUT)/ir build/macro_boxes.tsv 21 $(IR_IMAGE)

flow-clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(FLOW_WORK)/objects/asap7/txs/$(FLOW_VARIANT)

# the ECO revision on the routed base database: context pins on the north edge, the ECO's budgets, repair of the
# moved paths and routing of the changed nets only, finished to GDS in the variant eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/txs/eco
# up to eight route sessions (1: retry database, 2: the session's command, 3: its log, 4: the database it writes when
# it ends well, removed beforehand): a session that stops on a pin without an access point writes the retry database
# with its marker, and the next session starts from it (flow/txs/route_retry.tcl); each stopped session's log is kept
# with its number
define route_sessions
	rm -f $(1) $(1).pending
	for attempt in 1 2 3 4 5 6 7 8; do \
		$(2); if test -f $(4); then exit 0; fi; \
		cp $(3) $(3).$$attempt; \
		test -f $(1).pending || exit 1; \
		echo "route session $$attempt stopped on pins without access points: `cat $(1).pending`"; \
	done; exit 1
endef
# a command put before the detailed-routing session, such as a lock shared with other routing runs on the machine
DRT_PREFIX ?=
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS)) ECO_FROM=../$(FINAL_VARIANT)

eco: $(FINAL_STAGE)
	$(MAKE) --no-print-directory do-eco

do-eco:
	rm -f $(ECO_RESULTS)/5_5_eco.odb $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(ECO_RESULTS)/5_5_eco.odb
	$(call route_sessions,$(ECO_RESULTS)/5_6_eco_retry.odb,$(DRT_PREFIX) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route,$(FLOW_WORK)/logs/asap7/txs/eco/5_6_eco_route.log,$(ECO_RESULTS)/5_route.odb)
	test -f $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# sign-off from a clean checkout: both revisions to GDS, the command on each, then the checks it leaves to the project
# SIGNOFF_FLAGS passes options to both runs, such as --record for the run whose figures runs/signoff.csv keeps
SIGNOFF_FLAGS ?=
signoff: $(FINAL_STAGE) eco
	signoff run signoff/txs.toml -D flow_variant=$(FINAL_VARIANT) $(SIGNOFF_FLAGS); status=$$?; \
	signoff run signoff/txs_eco.toml -D base_variant=$(FINAL_VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; exit $$status

# the release bars on both revisions as built (signoff run --release, every check, an open item fails), each run in a
# folder of its own
release:
	signoff run signoff/txs.toml --release -D flow_variant=$(FINAL_VARIANT) --out build/signoff-release/txs; status=$$?; \
	signoff run signoff/txs_eco.toml --release -D base_variant=$(FINAL_VARIANT) --out build/signoff-release/txs_eco \
		|| status=1; exit $$status

# every own check runs, whichever fails, and the target fails if any did
own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k phys-checks PHYS_ODB=$(FINAL)/6_final.odb CLOCK_ODB=$(FINAL)/6_final.odb \
		CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/%.spef || status=1; \
	$(MAKE) --no-print-directory -k sim-checks NETLIST=$(FINAL)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory shift-coverage || status=1; \
	exit $$status

# the same on the ECO revision, whose scan chains are the base's, and its loss against the base outside the moved
# interfaces
ECO_SIGNOFF_OUT ?= build/signoff/txs_eco
own-checks-eco:
	status=0; \
	$(MAKE) --no-print-directory -k phys-checks PHYS_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_ODB=$(ECO_RESULTS)/6_final.odb \
		CLOCK_SPEF=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/%.spef PHYS_WORK=$(CURDIR)/build/phys-eco CONTEXT_EDGE=north \
		|| status=1; \
	$(MAKE) --no-print-directory -k sim-checks NETLIST=$(ECO_RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt \
		SIM_DIR=build/own-sim-eco || status=1; \
	$(MAKE) --no-print-directory no-loss || status=1; \
	exit $$status

# worst slack outside the context and issue interfaces, base against ECO, each mode at each corner
no-loss:
	$(PYTHON) scripts/no_loss.py $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT)

# the comparison on small hand-written runs: the pair as written passes, and each damaged copy fails
NO_LOSS_CASES := tests/cases/no_loss
NO_LOSS_TEST := build/no-loss-selftest
no_loss_case = $(PYTHON) scripts/no_loss.py $(NO_LOSS_TEST)/base $(NO_LOSS_TEST)/$(1) --modes func --corners SS
no-loss-selftest:
	rm -rf $(NO_LOSS_TEST); mkdir -p $(NO_LOSS_TEST)
	cp -r $(NO_LOSS_CASES)/base $(NO_LOSS_CASES)/eco $(NO_LOSS_TEST)/
	$(call no_loss_case,eco) > $(NO_LOSS_TEST)/good.log
	cp -r $(NO_LOSS_TEST)/eco $(NO_LOSS_TEST)/lower
	sed -i 's/^\(slack\tmax\tsetup\t0\t\)0.120000\(\tu_window.head\)/\10.119000\2/' $(NO_LOSS_TEST)/lower/timing/func/SS/sta.tsv
	! $(call no_loss_case,lower) > $(NO_LOSS_TEST)/lower.log
	grep -q 'FAIL lower than the base' $(NO_LOSS_TEST)/lower.log
	cp -r $(NO_LOSS_TEST)/eco $(NO_LOSS_TEST)/garbled
	sed -i '3s/\t/ /g' $(NO_LOSS_TEST)/garbled/timing/func/SS/sta.tsv
	! $(call no_loss_case,garbled) > $(NO_LOSS_TEST)/garbled.log
	grep -q 'unparsed line' $(NO_LOSS_TEST)/garbled.log
	cp -r $(NO_LOSS_TEST)/eco $(NO_LOSS_TEST)/missing
	rm $(NO_LOSS_TEST)/missing/timing/func/SS/sta.tsv
	! $(call no_loss_case,missing) > $(NO_LOSS_TEST)/missing.log
	grep -q 'missing:' $(NO_LOSS_TEST)/missing.log
	@echo "no-loss self-test: the pair as written passes, and the lowered, garbled and missing runs fail"

# pin tables of both revisions, committed in doc/
pin-table:
	$(foreach revision,base eco,DESIGN_FILE=$(FLOW_WORK)/results/asap7/txs/$(VARIANT_$(revision))/6_final.odb REVISION=$(revision) \
		OUTPUT=doc/pins_$(revision).txt $(OPENROAD) scripts/pin_table.tcl &&) true

# hand-off views of each revision into build/views/REVISION: GDS, netlist, LEF abstract, Liberty at SS, TT and FF
# (each in a session of its own with that corner alone), the SPEF of each corner and the SDC of each mode, from the
# final database and the extraction of the revision's sign-off run
VIEWS_SIGNOFF_base ?= $(SIGNOFF_OUT)
VIEWS_SIGNOFF_eco ?= $(ECO_SIGNOFF_OUT)
VIEWS_SDC_base := constraints
VIEWS_SDC_eco := eco
VIEWS_CORNERS := SS TT FF
# the flow variant of each revision: the base revision is the final variant
VARIANT_base = $(FINAL_VARIANT)
VARIANT_eco = eco
views: views-base views-eco

views-base views-eco: views-%:
	rm -rf build/views/$*; mkdir -p build/views/$*
	cp $(FLOW_WORK)/results/asap7/txs/$(VARIANT_$*)/6_final.gds build/views/$*/txs.gds
	cp $(FLOW_WORK)/results/asap7/txs/$(VARIANT_$*)/6_final.v build/views/$*/txs.v
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_SIGNOFF_$*)/parasitics/$(corner).spef build/views/$*/txs_$(corner).spef;)
	VIEW=lef DESIGN_FILE=$(FLOW_WORK)/results/asap7/txs/$(VARIANT_$*)/6_final.odb OUTPUT=build/views/$*/txs.lef \
		$(OPENROAD) -log build/views/$*/lef.log scripts/views.tcl
	$(foreach corner,$(VIEWS_CORNERS),VIEW=liberty LIBERTY="$(call kit_liberty,$(corner))" \
		DESIGN_FILE=$(FLOW_WORK)/results/asap7/txs/$(VARIANT_$*)/6_final.odb SPEF=build/views/$*/txs_$(corner).spef \
		MODE_SDC=$(VIEWS_SDC_$*)/func.sdc OUTPUT=build/views/$*/txs_$(corner).lib \
		$(OPENROAD) -log build/views/$*/liberty_$(corner).log scripts/views.tcl &&) true
	$(foreach mode,func shift,VIEW=sdc LIBERTY="$(call kit_liberty,SS)" \
		DESIGN_FILE=$(FLOW_WORK)/results/asap7/txs/$(VARIANT_$*)/6_final.odb SPEF=build/views/$*/txs_SS.spef \
		MODE_SDC=$(VIEWS_SDC_$*)/$(mode).sdc OUTPUT=build/views/$*/txs_$(mode).sdc \
		$(OPENROAD) -log build/views/$*/sdc_$(mode).log scripts/views.tcl &&) true
	ls -l build/views/$*

-include model/model.mk
-include tb/bench.mk
-include scripts/phys.mk
-include scripts/sim.mk
