# layout from floorplan through placement
LAYOUT_NETLIST ?= $(DESIGN_DIR)/1_synth.v
LAYOUT_SDC     ?= constraints/eqm_func.sdc
OPENROAD       ?= openroad

LAYOUT_LOGS   = $(DESIGN_DIR)/logs
LAYOUT_ENV    = DESIGN_DIR=$(DESIGN_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) THREADS=$(THREADS)
LAYOUT_COMMON = flow/settings.tcl flow/platform.tcl flow/scan.tcl

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS     = $(DESIGN_DIR)/2_floorplan.odb $(LAYOUT_SDC) constraints/eqm_interfaces.sdc $(LAYOUT_COMMON) \
                   flow/place.tcl flow/picture.tcl
CHECK_INPUTS     = $(DESIGN_DIR)/2_floorplan.def $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/scan_chains.txt \
                   $(LAYOUT_COMMON) scripts/check_floorplan.tcl

.PHONY: floorplan place check-floorplan check-floorplan-bad

floorplan: $(DESIGN_DIR)/2_floorplan.odb
place: $(DESIGN_DIR)/3_place.odb
check-floorplan: $(DESIGN_DIR)/check_floorplan.log

# Each stage reruns when the content of its inputs or the thread count
# changes, as the stamps of tools.mk record them.
$(DESIGN_DIR)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),THREADS=$(THREADS))

$(DESIGN_DIR)/3_place.stamp: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),THREADS=$(THREADS))

$(DESIGN_DIR)/check_floorplan.stamp: $(CHECK_INPUTS) FORCE
	$(call content_stamp,$(CHECK_INPUTS),)

# floorplan, scan flip-flops and power grid
$(DESIGN_DIR)/2_floorplan.odb $(DESIGN_DIR)/2_floorplan.def $(DESIGN_DIR)/power_sources.toml &: $(DESIGN_DIR)/2_floorplan.stamp
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) -exit flow/floorplan.tcl > $(LAYOUT_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/2_floorplan.log; exit 1; }
	@grep -E '^(floorplan|pdn|scan):' $(LAYOUT_LOGS)/2_floorplan.log

# global placement, scan chains, repair and detailed placement
$(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/3_place.v $(DESIGN_DIR)/scan_chains.txt \
  $(DESIGN_DIR)/3_place.png &: $(DESIGN_DIR)/3_place.stamp
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) -exit flow/place.tcl > $(LAYOUT_LOGS)/3_place.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/3_place.log; exit 1; }
	@grep -E '^(place|scan):|^(wns|tns)' $(LAYOUT_LOGS)/3_place.log
	@grep -A 10 'Final congestion report' $(LAYOUT_LOGS)/3_place.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DESIGN_DIR)/3_place.def PICTURE=$(DESIGN_DIR)/3_place.png \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_LOGS)/3_place_picture.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/3_place_picture.log; exit 1; }

# floorplan and scan targets, on the floorplan and on the placed design
$(DESIGN_DIR)/check_floorplan.log: $(DESIGN_DIR)/check_floorplan.stamp
	CHECK_DEF=$(DESIGN_DIR)/2_floorplan.def $(LAYOUT_ENV) $(PNR) -exit scripts/check_floorplan.tcl > $@.new 2>&1 \
	  || { grep -E '^(FAIL|Error)' $@.new; tail -n 5 $@.new; exit 1; }
	CHECK_DEF=$(DESIGN_DIR)/3_place.def CHECK_CHAINS=$(DESIGN_DIR)/scan_chains.txt $(LAYOUT_ENV) \
	  $(PNR) -exit scripts/check_floorplan.tcl >> $@.new 2>&1 \
	  || { grep -E '^(FAIL|Error)' $@.new; tail -n 5 $@.new; exit 1; }
	@grep -E '^(PASS|FAIL|INFO|check_floorplan)' $@.new
	@mv $@.new $@

# The check must fail on a placed design whose eastmost bank was moved into
# the keep-out.
check-floorplan-bad: $(DESIGN_DIR)/3_place.def
	@mkdir -p $(LAYOUT_LOGS)
	CHECK_DEF=$(DESIGN_DIR)/3_place.def BAD_DEF=$(DESIGN_DIR)/bank_in_keepout.def $(LAYOUT_ENV) \
	  $(PNR) -exit scripts/check_floorplan_bad.tcl > $(LAYOUT_LOGS)/check_floorplan_bad.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_LOGS)/check_floorplan_bad.log; exit 1; }
	@if CHECK_DEF=$(DESIGN_DIR)/bank_in_keepout.def $(LAYOUT_ENV) $(PNR) -exit scripts/check_floorplan.tcl \
	  >> $(LAYOUT_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bank in the keep-out"; exit 1; fi
	@grep -q '^FAIL keepout.instances' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@grep -q '^FAIL macros.banks' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@grep -E '^FAIL' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed as it must"
