# release 1.1: the scan-out gate ECO on both routed databases of release 1.0
# The installed-kit database is the frozen one in $(DESIGN_DIR), the
# updated-kit database the kit ECO's in $(ECO_DIR). Each gets its own folder.
GATE_DIRS          = $(BUILD)/gate_frozen $(BUILD)/gate_eco
GATE_SOURCE_frozen = $(DESIGN_DIR)
GATE_SOURCE_eco    = $(ECO_DIR)
GATE_KIT_frozen    =
GATE_KIT_eco       = $(KIT_DIR)
GATE_LEFS_frozen   = $(STREAM_LEFS)
GATE_LEFS_eco      = $(ECO_STREAM_LEFS)
GATE_SCRIPTS       = flow/settings.tcl flow/corners.tcl flow/timing.tcl eco/rc.tcl eco/gate.tcl \
                     $(LAYOUT_SDC) constraints/eqm_interfaces.sdc
GATE_CHAINS        = $(DESIGN_DIR)/4_cts_scan_chains.txt

.PHONY: gate gate-before gate-after check-gate check-gate-bad gate-handoff
.PRECIOUS: $(BUILD)/gate_%/6_final.odb $(BUILD)/gate_%/6_final.def $(BUILD)/gate_%/6_final.v \
  $(BUILD)/gate_%/6_final.spef $(BUILD)/gate_%/changes.txt $(BUILD)/gate_%/6_final.gds $(BUILD)/gate_%/rtl.equiv \
  $(BUILD)/gate_%/test_mode.equiv

gate: $(GATE_DIRS:%=%/6_final.gds)

$(BUILD)/gate_frozen/gate.stamp: $(DESIGN_DIR)/6_final.odb $(GATE_SCRIPTS) FORCE
	$(call content_stamp,$(DESIGN_DIR)/6_final.odb $(GATE_SCRIPTS),THREADS=$(THREADS))

$(BUILD)/gate_eco/gate.stamp: $(ECO_DIR)/6_final.odb $(GATE_SCRIPTS) eco/kit.tcl flow/banned.tcl $(KIT_DIR)/banned.txt FORCE
	$(call content_stamp,$(ECO_DIR)/6_final.odb $(GATE_SCRIPTS) eco/kit.tcl flow/banned.tcl $(KIT_DIR)/banned.txt,THREADS=$(THREADS))

$(BUILD)/gate_%/6_final.odb $(BUILD)/gate_%/6_final.def $(BUILD)/gate_%/6_final.v $(BUILD)/gate_%/6_final.spef \
  $(BUILD)/gate_%/changes.txt &: $(BUILD)/gate_%/gate.stamp
	@mkdir -p $(BUILD)/gate_$*/logs
	@started=$$(date +%s); \
	GATE_SOURCE=$(GATE_SOURCE_$*) GATE_DIR=$(BUILD)/gate_$* $(if $(GATE_KIT_$*),KIT_DIR=$(GATE_KIT_$*)) $(LAYOUT_ENV) \
	  $(PNR) -exit eco/gate.tcl > $(BUILD)/gate_$*/logs/gate.log 2>&1 \
	  || { tail -n 30 $(BUILD)/gate_$*/logs/gate.log; exit 1; }; \
	grep -E '^gate\.[a-z]+: ' $(BUILD)/gate_$*/logs/gate.log | grep -v '^gate\.chain'; \
	echo "gate $*: $$(( $$(date +%s) - started )) s"

# GDS and picture, on the LEFs of the database's kit
$(BUILD)/gate_%/6_final.gds $(BUILD)/gate_%/6_final.png &: $(BUILD)/gate_%/6_final.def flow/stream.py flow/picture.tcl
	$(KLAYOUT) -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(GATE_LEFS_$*)" \
	  -rd "gds=$(STREAM_GDS)" -rd 'allow_empty=fakeram.*' -rd top=eqm -rd def_file=$(BUILD)/gate_$*/6_final.def \
	  -rd out=$(BUILD)/gate_$*/6_final.gds > $(BUILD)/gate_$*/logs/6_final_stream.log 2>&1 \
	  || { tail -n 30 $(BUILD)/gate_$*/logs/6_final_stream.log; exit 1; }
	@grep '^stream:' $(BUILD)/gate_$*/logs/6_final_stream.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/gate_$*/6_final.def PICTURE=$(BUILD)/gate_$*/6_final.png PICTURE_WIRES=1 \
	  $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/gate_$*/logs/6_final_picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/gate_$*/logs/6_final_picture.log; exit 1; }

# timing of both modes at every corner, before the ECO on the released
# database and after it, each extracted with the rules of its kit
MEASURE_SCRIPTS = eco/extract.tcl eco/measure.tcl eco/rc.tcl eco/kit.tcl scripts/check_clocks.tcl $(LAYOUT_COMMON) \
                  flow/corners.tcl flow/timing.tcl
gate-before: $(GATE_DIRS:%=%/before/summary.txt)
gate-after: $(GATE_DIRS:%=%/after/summary.txt)

$(BUILD)/gate_%/before/summary.txt: $(BUILD)/gate_%/6_final.def $(MEASURE_SCRIPTS)
	$(call measure_layout,$(GATE_SOURCE_$*)/6_final.def,$(BUILD)/gate_$*/before,$(GATE_KIT_$*))

$(BUILD)/gate_%/after/summary.txt: $(BUILD)/gate_%/6_final.def $(MEASURE_SCRIPTS)
	$(call measure_layout,$(BUILD)/gate_$*/6_final.def,$(BUILD)/gate_$*/after,$(GATE_KIT_$*))

# own checks on each database of release 1.1
# Outline, rows, pins, pin order, macros and blockages as released, and no
# instance changed that the ECO does not name; keep-out and chains; SLVT
# share; no banned cell on the updated kit; the gates in the netlist; scan
# shift of every chain; the four-state reset run; the netlist equal to the
# RTL with scan_out in functional mode, and to the released netlist in test
# mode.
check-gate: $(GATE_DIRS:%=%/check_gate.log)

$(BUILD)/gate_%/check_gate.log: $(BUILD)/gate_%/6_final.def $(BUILD)/gate_%/6_final.v $(BUILD)/gate_%/changes.txt \
  $(BUILD)/gate_%/after/summary.txt $(BUILD)/gate_%/rtl.equiv $(BUILD)/gate_%/test_mode.equiv $(GATE_CHAINS) \
  $(CELL_VIEWS) $(SIM_MODELS) $(XPROP_BENCH) tests/scan/scan_tb.sv tests/scan/scan_chains.py scripts/compare_floorplan.py \
  scripts/check_floorplan.tcl scripts/check_slvt.tcl scripts/check_banned.tcl scripts/check_scan_gate.py $(LAYOUT_COMMON)
	@rm -f $@.new
	$(PYTHON) scripts/compare_floorplan.py --frozen $(GATE_SOURCE_$*)/6_final.def --layout $(BUILD)/gate_$*/6_final.def \
	  --macros $(MACRO_MASTERS) --changes $(BUILD)/gate_$*/changes.txt >> $@.new 2>&1 || { grep -E '^FAIL' $@.new; exit 1; }
	$(call run_check,scripts/check_floorplan.tcl,CHECK_DEF=$(BUILD)/gate_$*/6_final.def CHECK_CHAINS=$(GATE_CHAINS))
	$(call run_check,scripts/check_slvt.tcl,CHECK_DEF=$(BUILD)/gate_$*/6_final.def)
	$(if $(GATE_KIT_$*),$(call run_check,scripts/check_banned.tcl,CHECK_DEF=$(BUILD)/gate_$*/6_final.def KIT_DIR=$(GATE_KIT_$*)))
	$(SCAN_GATE_CHECK) --netlist $(BUILD)/gate_$*/6_final.v --chains $(GATE_CHAINS) >> $@.new 2>&1 \
	  || { grep -E '^(FAIL|check_scan_gate)' $@.new; exit 1; }
	$(call scan_prepare,$(BUILD)/gate_$*/6_final.v,$(GATE_CHAINS),$(BUILD)/tests/scan/gate_$*)
	@$(call scan_simulate,$(BUILD)/tests/scan/gate_$*); \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(BUILD)/tests/scan/gate_$*/scan.log; then \
	  tail -n 5 $(BUILD)/tests/scan/gate_$*/scan.log; echo "FAIL scan-shift: $(BUILD)/gate_$*/6_final.v"; exit 1; fi; \
	grep -E '^(scan shift|flip-flops)' $(BUILD)/tests/scan/gate_$*/scan.log >> $@.new; \
	echo "PASS scan-shift: every chain of $(BUILD)/gate_$*/6_final.v" >> $@.new
	@mkdir -p $(BUILD)/tests/xprop_gate_$*
	@printf '%s\n' $(abspath $(CELL_VIEWS) $(SIM_MODELS) $(BUILD)/gate_$*/6_final.v $(XPROP_BENCH)) \
	  > $(BUILD)/tests/xprop_gate_$*/files.f
	@$(call xprop_simulate,$(BUILD)/tests/xprop_gate_$*,$(SIM_NETLIST_FLAGS)); \
	if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(BUILD)/tests/xprop_gate_$*/xprop.log; then \
	  grep -E '^(core|apb|ERROR)|is .* cycle' $(BUILD)/tests/xprop_gate_$*/xprop.log; \
	  echo "FAIL xprop: $(BUILD)/gate_$*/6_final.v"; exit 1; fi; \
	grep -E '^(core|apb):' $(BUILD)/tests/xprop_gate_$*/xprop.log >> $@.new; \
	echo "PASS xprop: four-state reset run of $(BUILD)/gate_$*/6_final.v" >> $@.new
	@sed 's/^/equiv rtl: /' $(BUILD)/gate_$*/rtl.equiv >> $@.new
	@sed 's/^/equiv test_mode: /' $(BUILD)/gate_$*/test_mode.equiv >> $@.new
	@cat $(BUILD)/gate_$*/after/summary.txt >> $@.new
	@grep -E '^(PASS|FAIL|INFO|check_|compare_|scan shift|core|apb|equiv|measure)' $@.new
	@if grep -q '^FAIL' $@.new; then echo "check-gate: a check failed"; exit 1; fi
	@mv $@.new $@

# the netlist against the RTL, scan_out included, with scan_en and test_mode at 0
$(BUILD)/gate_%/rtl.equiv: $(BUILD)/gate_%/6_final.v $(DESIGN_DIR)/1_synth.v $(RTL) $(EQUIV_RTL_JOB)
	$(call equiv_with_scan_out,$<,$@)

# the netlist against the released one of its database, with test_mode at 1
$(BUILD)/gate_%/test_mode.equiv: $(BUILD)/gate_%/6_final.v $(DESIGN_DIR)/1_synth.v $(EQUIV_NETLIST_JOB)
	$(call equiv_in_test_mode,$(GATE_SOURCE_$*)/6_final.v,$<,$@)

# Both checks must fail on release 1.0: the gate check on its routed
# netlist, and the equivalence with the RTL once scan_out is compared.
check-gate-bad: $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/1_synth.v $(GATE_CHAINS) scripts/check_scan_gate.py
	$(MAKE) --no-print-directory check-scan-gate-bad
	@mkdir -p $(BUILD)/gate_bad
	$(call equiv_with_scan_out_differs,$(DESIGN_DIR)/6_final.v,$(BUILD)/gate_bad/released_rtl.differs)
	@echo "check-gate-bad: the equivalence with scan_out failed on the released netlist, as it must"

# hand-off views of both databases and their check
gate-handoff: $(foreach dir,$(GATE_DIRS),$(call handoff_views,$(dir)) $(dir)/check_views.log)
