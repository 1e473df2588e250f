# speed grade eqm_1100: the flow run again at 0.909 ns on the updated kit,
# into its own build folder
GRADE_DIR  = $(BUILD)/eqm_1100
GRADE_SDC  = constraints/eqm_1100_func.sdc
# The thread count is pinned, because placement and routing depend on it.
GRADE_THREADS = 8
GRADE_VARS = DESIGN_DIR=$(GRADE_DIR) SYNTH_SDC=$(GRADE_SDC) SYNTH_KIT=$(KIT_DIR) LAYOUT_SDC=$(GRADE_SDC) \
             LEVEL_SETTINGS=flow/eqm_1100.tcl LEVEL_KIT=$(KIT_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(GRADE_THREADS) \
             HANDOFF_DATABASE=$(GRADE_DIR)

# eqm_1100-STAGE runs make STAGE for the speed grade, such as eqm_1100-place
eqm_1100-%: $(KIT_DIR)/banned.txt
	$(MAKE) $* $(GRADE_VARS)

# The landing check of the speed grade: its design and bench runs at
# 0.909 ns, the flow through placement with the floorplan check and its
# failing case, the floorplan held to release 1.0's (whose die, rows, pins,
# macros and grid release 1.1 keeps), equivalence of the placed netlist with the
# RTL, and the early sign-off run.
.PHONY: eqm_1100-ci grade-floorplan
eqm_1100-ci: $(KIT_DIR)/banned.txt $(BUILD)/eqm/2_floorplan.def
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_eqm_1100
	$(MAKE) place check-floorplan check-floorplan-bad grade-floorplan $(GRADE_VARS) \
	  GRADE_FLOORPLAN_REFERENCE=$(abspath $(BUILD)/eqm/2_floorplan.def)
	$(MAKE) $(GRADE_DIR)/3_place.equiv $(GRADE_VARS)
	$(MAKE) early $(GRADE_VARS) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) EARLY_OUT=$(BUILD)/signoff/early_eqm_1100

grade-floorplan: $(DESIGN_DIR)/2_floorplan.def $(GRADE_FLOORPLAN_REFERENCE) scripts/compare_floorplan.py
	$(PYTHON) scripts/compare_floorplan.py --frozen $(GRADE_FLOORPLAN_REFERENCE) --layout $(DESIGN_DIR)/2_floorplan.def \
	  --macros $(MACRO_MASTERS) --supplies

# Release 1.1's updated-kit database, whose outline, pins, macro places and
# grid the speed grade keeps. It is a make target of the release build, so the
# speed grade's own make takes it by its absolute path: there it would match
# the release's rules with the speed grade's folder and kit ECO inputs.
GRADE_REFERENCE ?= $(BUILD)/gate_eco/6_final.def

# own checks of the speed grade's routed database and their failing cases,
# and its hand-off views, each set in one make so that no stage is built
# twice at once
.PHONY: eqm_1100-check eqm_1100-check-bad eqm_1100-handoff eqm_1100-all eqm_1100-release
GRADE_OWN      = check-backend check-floorplan-bad check-backend-bad check-chains-bad check-scan-gate-inverted
GRADE_HANDOFF  = handoff check-views check-views-bad
GRADE_AGAINST  = grade-check grade-check-bad
GRADE_EXTERNAL = $(KIT_DIR)/banned.txt $(CELL_VIEWS)
GRADE_RELEASED = GRADE_REFERENCE=$(abspath $(GRADE_REFERENCE))

eqm_1100-check: $(GRADE_EXTERNAL) $(GRADE_REFERENCE)
	$(MAKE) grade-check check-backend $(GRADE_VARS) $(GRADE_RELEASED)

eqm_1100-check-bad: $(GRADE_EXTERNAL) $(GRADE_REFERENCE)
	$(MAKE) check-floorplan-bad grade-check-bad check-backend-bad check-chains-bad check-scan-gate-inverted \
	  $(GRADE_VARS) $(GRADE_RELEASED)

eqm_1100-handoff: $(GRADE_EXTERNAL)
	$(MAKE) $(GRADE_HANDOFF) $(GRADE_VARS)

# everything of the speed grade that needs no release 1.1 database
eqm_1100-all: $(GRADE_EXTERNAL)
	$(MAKE) final check-floorplan $(GRADE_OWN) $(GRADE_HANDOFF) $(GRADE_VARS)

# the release build: the above, then the checks against release 1.1
eqm_1100-release: eqm_1100-all $(GRADE_EXTERNAL) $(GRADE_REFERENCE)
	$(MAKE) $(GRADE_AGAINST) $(GRADE_VARS) $(GRADE_RELEASED)

# Outline, rows, pins, pin order, macros, blockages and power grid as in
# release 1.1; no
# banned cell; the scan-out gates; scan shift of every chain; the four-state
# reset run; the netlist equal to the RTL with scan_out in functional mode.
# The compact derivative runs the same checks with only the pins and their
# order held to release 1.1 (GRADE_COMPARE).
.PHONY: grade-check grade-check-bad
GRADE_COMPARE ?= --supplies
GRADE_TESTS    = $(notdir $(DESIGN_DIR))
grade-check: $(DESIGN_DIR)/check_grade.log

$(DESIGN_DIR)/check_grade.log: $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/rtl.equiv \
  $(DESIGN_DIR)/4_cts_scan_chains.txt $(GRADE_REFERENCE) $(CELL_VIEWS) $(SIM_MODELS) $(XPROP_BENCH) \
  tests/scan/scan_tb.sv tests/scan/scan_chains.py scripts/compare_floorplan.py scripts/check_banned.tcl \
  scripts/check_scan_gate.py $(LAYOUT_COMMON)
	@rm -f $@.new
	$(PYTHON) scripts/compare_floorplan.py --frozen $(GRADE_REFERENCE) --layout $(DESIGN_DIR)/6_final.def \
	  --macros $(MACRO_MASTERS) $(GRADE_COMPARE) >> $@.new 2>&1 || { grep -E '^FAIL' $@.new; exit 1; }
	$(call run_check,scripts/check_banned.tcl,CHECK_DEF=$(DESIGN_DIR)/6_final.def KIT_DIR=$(LEVEL_KIT))
	$(SCAN_GATE_CHECK) --netlist $(DESIGN_DIR)/6_final.v --chains $(DESIGN_DIR)/4_cts_scan_chains.txt >> $@.new 2>&1 \
	  || { grep -E '^(FAIL|check_scan_gate)' $@.new; exit 1; }
	$(call scan_prepare,$(DESIGN_DIR)/6_final.v,$(DESIGN_DIR)/4_cts_scan_chains.txt,$(BUILD)/tests/scan/$(GRADE_TESTS))
	@$(call scan_simulate,$(BUILD)/tests/scan/$(GRADE_TESTS)); \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(BUILD)/tests/scan/$(GRADE_TESTS)/scan.log; then \
	  tail -n 5 $(BUILD)/tests/scan/$(GRADE_TESTS)/scan.log; echo "FAIL scan-shift: $(DESIGN_DIR)/6_final.v"; exit 1; fi; \
	grep -E '^(scan shift|flip-flops)' $(BUILD)/tests/scan/$(GRADE_TESTS)/scan.log >> $@.new; \
	echo "PASS scan-shift: every chain of $(DESIGN_DIR)/6_final.v" >> $@.new
	@mkdir -p $(BUILD)/tests/xprop_$(GRADE_TESTS)
	@printf '%s\n' $(abspath $(CELL_VIEWS) $(SIM_MODELS) $(DESIGN_DIR)/6_final.v $(XPROP_BENCH)) \
	  > $(BUILD)/tests/xprop_$(GRADE_TESTS)/files.f
	@$(call xprop_simulate,$(BUILD)/tests/xprop_$(GRADE_TESTS),$(SIM_NETLIST_FLAGS)); \
	if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(BUILD)/tests/xprop_$(GRADE_TESTS)/xprop.log; then \
	  grep -E '^(core|apb|ERROR)|is .* cycle' $(BUILD)/tests/xprop_$(GRADE_TESTS)/xprop.log; \
	  echo "FAIL xprop: $(DESIGN_DIR)/6_final.v"; exit 1; fi; \
	grep -E '^(core|apb):' $(BUILD)/tests/xprop_$(GRADE_TESTS)/xprop.log >> $@.new; \
	echo "PASS xprop: four-state reset run of $(DESIGN_DIR)/6_final.v" >> $@.new
	@sed 's/^/equiv rtl: /' $(DESIGN_DIR)/rtl.equiv >> $@.new
	@grep -E '^(PASS|FAIL|INFO|check_|compare_|scan shift|core|apb|equiv)' $@.new
	@if grep -q '^FAIL' $@.new; then echo "check-grade: a check failed"; exit 1; fi
	@mv $@.new $@

# the routed netlist against the RTL, scan_out included, with scan_en and test_mode at 0
$(DESIGN_DIR)/rtl.equiv: $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/1_synth.v $(RTL) $(EQUIV_RTL_JOB)
	$(call equiv_with_scan_out,$<,$@)

# The comparison must fail on a copy of the final DEF with a bank and a pin
# moved and a supply wire widened.
grade-check-bad: $(DESIGN_DIR)/6_final.def $(GRADE_REFERENCE)
	@mkdir -p $(LAYOUT_LOGS)
	$(PYTHON) scripts/spoil_def.py $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/spoiled.def fakeram_256x128
	@if $(PYTHON) scripts/compare_floorplan.py --frozen $(GRADE_REFERENCE) --layout $(DESIGN_DIR)/spoiled.def \
	  --macros $(MACRO_MASTERS) --supplies > $(LAYOUT_LOGS)/compare_floorplan_bad.log 2>&1; then \
	  echo "grade-check-bad: the comparison passed a moved bank"; exit 1; fi
	@grep -q '^FAIL frozen.macros' $(LAYOUT_LOGS)/compare_floorplan_bad.log
	@grep -q '^FAIL frozen.pins' $(LAYOUT_LOGS)/compare_floorplan_bad.log
	@grep -q '^FAIL frozen.supplies' $(LAYOUT_LOGS)/compare_floorplan_bad.log
	@grep -E '^FAIL' $(LAYOUT_LOGS)/compare_floorplan_bad.log
	@echo "grade-check-bad: the comparison failed as it must"
