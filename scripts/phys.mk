FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -no_splash -exit

PHYS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/txs/base
PHYS_ODB ?= $(PHYS_RESULTS)/3_place.odb
SCAN_CHAIN_FILE ?= $(PHYS_RESULTS)/scan_chains.txt
CLOCK_ODB ?= $(PHYS_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_CORNER ?= slow
CONTEXT_EDGE ?= south
PHYS_WORK ?= $(CURDIR)/build/phys
PHYS_TEST := $(PHYS_WORK)/selftest

.PHONY: selftest-scan-enable phys-checks cell-mix floorplan-check clock-tree clock-tree-slow clock-tree-fast phys-selftest \
	selftest-slvt selftest-chain-broken selftest-chain-order selftest-clock-limit selftest-clock-unclocked \
	selftest-clock-ideal selftest-pin-groups

# checks on a database of the flow
phys-checks: cell-mix floorplan-check clock-tree-slow clock-tree-fast

cell-mix: | $(PHYS_WORK)
	DESIGN_FILE=$(PHYS_ODB) $(OPENROAD) -log $(PHYS_WORK)/cell_mix.log scripts/cell_mix.tcl

floorplan-check: | $(PHYS_WORK)
	FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_ODB) FLOW_CONFIG=flow/txs/config.mk SCAN_CHAINS=$(SCAN_CHAIN_FILE) CONTEXT_EDGE=$(CONTEXT_EDGE) \
		$(OPENROAD) -log $(PHYS_WORK)/check_floorplan.log scripts/check_floorplan.tcl

# a % in CLOCK_SPEF stands for the corner as sign-off names its parasitics (SS for slow, FF for fast). Without a SPEF
# the parasitics are estimated from placement.
spef_corner = $(if $(filter slow,$(1)),SS,FF)
clock-tree: clock-tree-$(CLOCK_CORNER)

clock-tree-slow clock-tree-fast: clock-tree-%: | $(PHYS_WORK)
	FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(CLOCK_ODB) CORNER=$* SPEF=$(subst %,$(call spef_corner,$*),$(CLOCK_SPEF)) \
		$(OPENROAD) -log $(PHYS_WORK)/clock_tree_$*.log scripts/clock_tree.tcl

$(PHYS_WORK) $(PHYS_TEST):
	mkdir -p $@

# self-test, in which every check must exit nonzero on a planted fault and name it
passed_on_bad_input = { echo "MISSED  $(1): the check passed"; exit 1; }
expect_failure = \
	if grep -q '^FAIL' $(PHYS_TEST)/$(1).log && grep -q '$(2)' $(PHYS_TEST)/$(1).log; then \
		echo "failed as it should  $(1): $$(grep -m1 '$(2)' $(PHYS_TEST)/$(1).log)"; \
	else \
		echo "MISSED  $(1): $$(grep -m1 '^FAIL\|^PASS' $(PHYS_TEST)/$(1).log)"; exit 1; \
	fi

define slvt_swap_tcl
read_db $$::env(DESIGN_FILE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF\w+_ASAP7_75t_)(L|R)$$} [[$$inst getMaster] getName] -> stem]} continue
  set master [$$db findMaster $${stem}SL]
  if {$$master ne "NULL" && [$$inst swapMaster $$master]} { incr swapped }
}
puts "$$swapped scan flops swapped to SLVT"
write_db $$::env(OUTPUT_FILE)
endef

define disconnect_tcl
read_db $$::env(DESIGN_FILE)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$$inst getMaster] getName]]} continue
  incr seen
  if {$$seen < 5000} continue
  puts "$$::env(PIN) of [$$inst getName] disconnected"
  # the repair on the global routes marks clock nets dont_touch, which odb keeps
  set iterm [$$inst findITerm $$::env(PIN)]
  if {[$$iterm getNet] ne "NULL"} { [$$iterm getNet] setDoNotTouch 0 }
  $$iterm disconnect
  break
}
write_db $$::env(OUTPUT_FILE)
endef

# every release pin asked for at x = 4 um, as an integer pitch of zero would ask
define collapse_tcl
read_db $$::env(DESIGN_FILE)
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match rel_* [$$bterm getName]]} continue
  place_pin -pin_name [$$bterm getName] -layer M5 -location [list 4 $$die_height] -pin_size {0.024 0.192} -force_to_die_boundary
}
write_db $$::env(OUTPUT_FILE)
endef

phys-selftest: selftest-slvt selftest-chain-broken selftest-chain-order selftest-scan-enable selftest-clock-limit selftest-clock-unclocked \
	selftest-clock-ideal selftest-pin-groups
	@echo "self-test: every check failed on its bad input"

selftest-slvt: | $(PHYS_TEST)
	$(file > $(PHYS_TEST)/slvt_swap.tcl,$(slvt_swap_tcl))
	DESIGN_FILE=$(PHYS_ODB) OUTPUT_FILE=$(PHYS_TEST)/slvt.odb $(OPENROAD) $(PHYS_TEST)/slvt_swap.tcl
	! DESIGN_FILE=$(PHYS_TEST)/slvt.odb $(OPENROAD) scripts/cell_mix.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,SLVT share)

# the floorplan check on a copy of the database with one flop's scan input or scan enable disconnected
selftest-chain-broken: SELFTEST_PIN = SI
selftest-chain-broken: SELFTEST_MESSAGE = is broken after
selftest-scan-enable: SELFTEST_PIN = SE
selftest-scan-enable: SELFTEST_MESSAGE = takes SE from elsewhere
selftest-chain-broken selftest-scan-enable: | $(PHYS_TEST)
	$(file > $(PHYS_TEST)/disconnect.tcl,$(disconnect_tcl))
	DESIGN_FILE=$(PHYS_ODB) OUTPUT_FILE=$(PHYS_TEST)/$@.odb PIN=$(SELFTEST_PIN) $(OPENROAD) $(PHYS_TEST)/disconnect.tcl
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_TEST)/$@.odb FLOW_CONFIG=flow/txs/config.mk \
		SCAN_CHAINS=$(SCAN_CHAIN_FILE) $(OPENROAD) scripts/check_floorplan.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,$(SELFTEST_MESSAGE))

# the fourth and fifth flops of chain 0 change places in the file only
selftest-chain-order: | $(PHYS_TEST)
	awk '$$1 == 0 && $$2 == 3 { held = $$3; next } $$1 == 0 && $$2 == 4 { print "0 3 " $$3; print "0 4 " held; next } 1' \
		$(SCAN_CHAIN_FILE) > $(PHYS_TEST)/scan_chains_swapped.txt
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_ODB) FLOW_CONFIG=flow/txs/config.mk \
		SCAN_CHAINS=$(PHYS_TEST)/scan_chains_swapped.txt $(OPENROAD) scripts/check_floorplan.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,chain 0 position 3 is)

selftest-pin-groups: | $(PHYS_TEST)
	$(file > $(PHYS_TEST)/collapse.tcl,$(collapse_tcl))
	DESIGN_FILE=$(PHYS_ODB) OUTPUT_FILE=$(PHYS_TEST)/collapsed.odb $(OPENROAD) $(PHYS_TEST)/collapse.tcl
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_TEST)/collapsed.odb FLOW_CONFIG=flow/txs/config.mk SCAN_CHAINS=$(SCAN_CHAIN_FILE) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,release pin)

selftest-clock-limit: | $(PHYS_TEST)
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(CLOCK_ODB) CORNER=slow SKEW_LIMIT_PS=1 \
		$(OPENROAD) scripts/clock_tree.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,not met: skew .* over 1.0 ps)

selftest-clock-unclocked: | $(PHYS_TEST)
	$(file > $(PHYS_TEST)/disconnect.tcl,$(disconnect_tcl))
	DESIGN_FILE=$(CLOCK_ODB) OUTPUT_FILE=$(PHYS_TEST)/unclocked.odb PIN=CLK $(OPENROAD) $(PHYS_TEST)/disconnect.tcl
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_TEST)/unclocked.odb CORNER=fast \
		$(OPENROAD) scripts/clock_tree.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,sinks unclocked)

# the placed database has no clock tree yet
selftest-clock-ideal: | $(PHYS_TEST)
	! FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(PHYS_ODB) CORNER=slow \
		$(OPENROAD) scripts/clock_tree.tcl > $(PHYS_TEST)/$@.log 2>&1 \
		|| $(call passed_on_bad_input,$@)
	@$(call expect_failure,$@,no built tree)
