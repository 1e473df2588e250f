# kit update and the ECO on the frozen routed database
KIT_DIR = $(BUILD)/kit
ECO_DIR = $(BUILD)/eco
PYTHON ?= python3

KIT_INPUTS = eco/kit.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
             $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_COMMON = $(LAYOUT_COMMON) flow/corners.tcl flow/timing.tcl eco/kit.tcl flow/banned.tcl $(KIT_DIR)/banned.txt

.PHONY: kit eco-before eco-after

kit: $(KIT_DIR)/banned.txt

$(KIT_DIR)/kit.stamp: $(KIT_INPUTS) FORCE
	$(call content_stamp,$(KIT_INPUTS),)

$(KIT_DIR)/banned.txt $(KIT_DIR)/replacements.tcl &: $(KIT_DIR)/kit.stamp
	$(PYTHON) eco/kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) > $(KIT_DIR)/kit.log 2>&1 \
	  || { tail -n 5 $(KIT_DIR)/kit.log; exit 1; }
	@grep '^kit:' $(KIT_DIR)/kit.log

# a layout measured on a kit: banned cells on the updated kit, timing of both
# modes at each corner, electrical misses and the clock checks on the kit's
# extraction
# $(1) DEF, $(2) folder, $(3) the updated kit's folder, or empty for the installed kit
define measure_layout
	@rm -rf $(2) && mkdir -p $(2)
	MEASURE_DEF=$(1) MEASURE_SPEF=$(2)/kit.spef KIT_DIR=$(3) $(LAYOUT_ENV) \
	  $(PNR) -exit eco/extract.tcl > $(2)/extract.log 2>&1 || { tail -n 20 $(2)/extract.log; exit 1; }
	for mode in func shift; do \
	  sdc=constraints/eqm_$$mode.sdc; \
	  MEASURE_DEF=$(1) MEASURE_SPEF=$(2)/kit.spef MEASURE_DIR=$(2) MODE=$$mode KIT_DIR=$(3) \
	    $(LAYOUT_ENV) SDC=$$sdc $(PNR) -exit eco/measure.tcl > $(2)/measure_$$mode.log 2>&1 \
	    || { tail -n 20 $(2)/measure_$$mode.log; exit 1; }; \
	done
	for corner in slow typical fast; do \
	  CHECK_DEF=$(1) CHECK_SPEF=$(2)/kit.spef CHECK_CORNER=$$corner $(LAYOUT_ENV) \
	    $(PNR) -exit scripts/check_clocks.tcl >> $(2)/clocks.log 2>&1; \
	done; true
	grep -h -E '^(measure|PASS|FAIL|INFO clocks.macro)' $(2)/extract.log $(2)/measure_func.log $(2)/measure_shift.log $(2)/clocks.log \
	  | tee $(2)/summary.txt
endef
measure_on_kit = $(call measure_layout,$(1),$(2),$(KIT_DIR))

eco-before: $(ECO_DIR)/before/summary.txt

$(ECO_DIR)/before/summary.txt: $(DESIGN_DIR)/6_final.def $(KIT_DIR)/banned.txt $(ECO_COMMON) eco/extract.tcl \
  eco/measure.tcl eco/rc.tcl scripts/check_clocks.tcl
	$(call measure_on_kit,$(DESIGN_DIR)/6_final.def,$(ECO_DIR)/before)

# the ECO on the frozen routed database, into its own folder
KIT_ECO_INPUTS = $(DESIGN_DIR)/6_final.odb $(ECO_COMMON) $(KIT_DIR)/replacements.tcl flow/scan.tcl flow/clock_tree.tcl \
             $(LAYOUT_SDC) constraints/eqm_interfaces.sdc eco/eco.tcl

.PHONY: kit-eco
kit-eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

$(ECO_DIR)/eco.stamp: $(KIT_ECO_INPUTS) FORCE
	$(call content_stamp,$(KIT_ECO_INPUTS),THREADS=$(THREADS))

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	@started=$$(date +%s); \
	ECO_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) $(LAYOUT_ENV) $(PNR) -exit eco/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/eco.log; exit 1; }; \
	grep -E '^[a-z.0-9]+: ' $(ECO_DIR)/logs/eco.log | grep -v '^eco.gates: [0-9]* [A-Z]' || true; \
	echo "eco: $$(( $$(date +%s) - started )) s"

# GDS and picture of the ECO database
# The stream script finds a relative LEF from the DEF's folder, so the
# technology LEF is given by its absolute path.
ECO_STREAM_LEFS = $(abspath $(KIT_DIR)/asap7_tech_1x_201209.lef) $(filter-out %/asap7_tech_1x_201209.lef,$(STREAM_LEFS))

$(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.png &: $(ECO_DIR)/6_final.def $(KIT_DIR)/banned.txt flow/stream.py flow/picture.tcl
	$(KLAYOUT) -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(ECO_STREAM_LEFS)" \
	  -rd "gds=$(STREAM_GDS)" -rd 'allow_empty=fakeram.*' -rd top=eqm -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd out=$(ECO_DIR)/6_final.gds > $(ECO_DIR)/logs/6_final_stream.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/6_final_stream.log; exit 1; }
	@grep '^stream:' $(ECO_DIR)/logs/6_final_stream.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE=$(ECO_DIR)/6_final.png PICTURE_WIRES=1 \
	  $(OPENROAD) -exit flow/picture.tcl > $(ECO_DIR)/logs/6_final_picture.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/6_final_picture.log; exit 1; }

eco-final: $(ECO_DIR)/6_final.gds

# the ECO database on the updated kit, measured as the frozen one was
eco-after: $(ECO_DIR)/after/summary.txt

$(ECO_DIR)/after/summary.txt: $(ECO_DIR)/6_final.def $(KIT_DIR)/banned.txt $(ECO_COMMON) eco/extract.tcl \
  eco/measure.tcl eco/rc.tcl scripts/check_clocks.tcl
	$(call measure_on_kit,$(ECO_DIR)/6_final.def,$(ECO_DIR)/after)

# own checks on the ECO database: no banned instance; outline, rows, pins,
# pin order, macros and blockages as frozen; keep-out and chains; SLVT
# share; clocks on the updated kit's extraction; scan shift of every chain
MACRO_MASTERS = fakeram_256x128 fakeram7_128x64

.PHONY: check-eco check-eco-bad eco-final
check-eco: $(ECO_DIR)/check_eco.log $(DESIGN_DIR)/eco_final.equiv $(CELL_VIEWS)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_CHAINS=$(DESIGN_DIR)/4_cts_scan_chains.txt \
	  SCAN_RUN=$(BUILD)/tests/scan/eco_final

$(ECO_DIR)/check_eco.log: $(ECO_DIR)/6_final.def $(ECO_DIR)/after/summary.txt $(DESIGN_DIR)/6_final.def \
  $(DESIGN_DIR)/4_cts_scan_chains.txt $(KIT_DIR)/banned.txt scripts/check_banned.tcl scripts/compare_floorplan.py \
  scripts/check_floorplan.tcl scripts/check_slvt.tcl $(LAYOUT_COMMON) eco/kit.tcl
	@rm -f $@.new
	$(call run_check,scripts/check_banned.tcl,CHECK_DEF=$(ECO_DIR)/6_final.def KIT_DIR=$(KIT_DIR))
	$(PYTHON) scripts/compare_floorplan.py --frozen $(DESIGN_DIR)/6_final.def --layout $(ECO_DIR)/6_final.def \
	  --macros $(MACRO_MASTERS) >> $@.new 2>&1 || { grep -E '^FAIL' $@.new; exit 1; }
	$(call run_check,scripts/check_floorplan.tcl,CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_CHAINS=$(DESIGN_DIR)/4_cts_scan_chains.txt)
	$(call run_check,scripts/check_slvt.tcl,CHECK_DEF=$(ECO_DIR)/6_final.def)
	@cat $(ECO_DIR)/after/summary.txt >> $@.new
	@grep -E '^(PASS|FAIL|INFO|check_|compare_)' $@.new
	@if grep -q '^FAIL' $@.new; then echo "check-eco: a check failed"; exit 1; fi
	@mv $@.new $@

# The banned-cell check must fail on the frozen database, and the floorplan
# comparison on a copy with a bank and a pin moved.
check-eco-bad: $(DESIGN_DIR)/6_final.def $(KIT_DIR)/banned.txt
	@mkdir -p $(ECO_DIR)/logs
	@if CHECK_DEF=$(DESIGN_DIR)/6_final.def KIT_DIR=$(KIT_DIR) $(LAYOUT_ENV) $(PNR) -exit scripts/check_banned.tcl \
	  > $(ECO_DIR)/logs/check_banned_bad.log 2>&1; then \
	  echo "check-eco-bad: the banned-cell check passed the frozen database"; exit 1; fi
	@grep -E '^(INFO|FAIL)' $(ECO_DIR)/logs/check_banned_bad.log
	$(PYTHON) scripts/spoil_def.py $(DESIGN_DIR)/6_final.def $(ECO_DIR)/spoiled.def fakeram_256x128
	@if $(PYTHON) scripts/compare_floorplan.py --frozen $(DESIGN_DIR)/6_final.def --layout $(ECO_DIR)/spoiled.def \
	  --macros $(MACRO_MASTERS) > $(ECO_DIR)/logs/compare_floorplan_bad.log 2>&1; then \
	  echo "check-eco-bad: the comparison passed a moved bank"; exit 1; fi
	@grep -q '^FAIL frozen.macros' $(ECO_DIR)/logs/compare_floorplan_bad.log
	@grep -q '^FAIL frozen.pins' $(ECO_DIR)/logs/compare_floorplan_bad.log
	@grep -E '^FAIL' $(ECO_DIR)/logs/compare_floorplan_bad.log
	@echo "check-eco-bad: both checks failed as they must"

# the ECO netlist proved equal to the RTL, by the same rule as the frozen netlists
$(DESIGN_DIR)/eco_final.v: $(ECO_DIR)/6_final.v
	cp $< $@

eco-equiv: $(DESIGN_DIR)/eco_final.equiv
.PHONY: eco-equiv

# hand-off views of the ECO database and their check, by the frozen database's rules
.PHONY: eco-handoff
eco-handoff: $(call handoff_views,$(ECO_DIR)) $(ECO_DIR)/check_views.log

# four-state reset simulation of the release 1.0 ECO netlist, in a folder of
# its own; it fails on scan_out as the frozen routed netlist of release 1.0 does
.PHONY: eco-xprop
eco-xprop: $(ECO_DIR)/6_final.v $(CELL_VIEWS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO_DIR)/6_final.v XPROP_BUILD=$(BUILD)/tests/xprop_eco
