# layout from floorplan through placement
LAYOUT_NETLIST ?= $(DESIGN_DIR)/1_synth.v
LAYOUT_SDC     ?= constraints/eqm_func.sdc
OPENROAD       ?= openroad

LAYOUT_LOGS   = $(DESIGN_DIR)/logs
LAYOUT_ENV    = DESIGN_DIR=$(DESIGN_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) THREADS=$(THREADS) \
                $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS) KIT_DIR=$(LEVEL_KIT))
LAYOUT_COMMON = flow/settings.tcl flow/platform.tcl flow/scan.tcl \
                $(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS) flow/banned.tcl $(LEVEL_KIT)/kit.stamp)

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

# congestion map of the placed design: a picture of the routing congestion
# heat map and its sums by floorplan region
.PHONY: congestion
congestion: $(DESIGN_DIR)/reports/3_place_congestion.txt

$(DESIGN_DIR)/reports/3_place_congestion.txt $(DESIGN_DIR)/3_place_congestion.png &: $(DESIGN_DIR)/3_place.def \
  $(LAYOUT_COMMON) flow/congestion.tcl scripts/congestion_summary.py
	@mkdir -p $(LAYOUT_LOGS) $(DESIGN_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(DESIGN_DIR)/3_place.def PICTURE=$(DESIGN_DIR)/3_place_congestion.png \
	  HEATMAP_CSV=$(DESIGN_DIR)/reports/3_place_congestion.csv $(OPENROAD) -threads $(THREADS) -exit flow/congestion.tcl \
	  > $(LAYOUT_LOGS)/3_place_congestion.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/3_place_congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_summary.py --def $(DESIGN_DIR)/3_place.def --csv $(DESIGN_DIR)/reports/3_place_congestion.csv \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --layer-csv M6 $(DESIGN_DIR)/reports/3_place_congestion_M6.csv > $@.new
	@cat $@.new
	@mv $@.new $@

# pin map of the routed layout for the integration notes
.PHONY: pin-map
pin-map: $(DESIGN_DIR)/reports/pin_map.txt

$(DESIGN_DIR)/reports/pin_map.txt: $(DESIGN_DIR)/6_final.def scripts/pin_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_map.py --def $< > $@.new
	@mv $@.new $@
	@head -n 1 $@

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
# the keep-out, with a standard cell moved into the keep-out too and a
# crossbar pin moved to the east edge.
check-floorplan-bad: $(DESIGN_DIR)/3_place.def
	@mkdir -p $(LAYOUT_LOGS)
	CHECK_DEF=$(DESIGN_DIR)/3_place.def BAD_DEF=$(DESIGN_DIR)/bank_in_keepout.def $(LAYOUT_ENV) \
	  $(PNR) -exit scripts/check_floorplan_bad.tcl > $(LAYOUT_LOGS)/check_floorplan_bad.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_LOGS)/check_floorplan_bad.log; exit 1; }
	@if CHECK_DEF=$(DESIGN_DIR)/bank_in_keepout.def $(LAYOUT_ENV) $(PNR) -exit scripts/check_floorplan.tcl \
	  >> $(LAYOUT_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bank in the keep-out"; exit 1; fi
	@grep -q '^FAIL keepout.instances: 2 instances' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@grep -q '^FAIL macros.banks' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@grep -q '^FAIL pins.sides' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@grep -E '^FAIL' $(LAYOUT_LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed as it must"

# layout from clock tree to GDS, and the hand-off views
LAYOUT_SHIFT_SDC ?= constraints/eqm_shift.sdc
KLAYOUT          ?= klayout
PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR       = $(DESIGN_DIR)/handoff

STREAM_LEFS = $(if $(LEVEL_SETTINGS),$(abspath $(LEVEL_KIT)/asap7_tech_1x_201209.lef),$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACKEND_COMMON = $(LAYOUT_COMMON) flow/corners.tcl flow/timing.tcl $(LAYOUT_SDC) constraints/eqm_interfaces.sdc
CTS_INPUTS     = $(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/scan_chains.txt $(BACKEND_COMMON) flow/cts.tcl flow/clock_tree.tcl \
                 tools/layout_hooks.tcl
ROUTE_INPUTS   = $(DESIGN_DIR)/4_cts.odb $(BACKEND_COMMON) flow/route.tcl
ECO_INPUTS     = $(DESIGN_DIR)/5_route.odb $(BACKEND_COMMON) flow/eco.tcl flow/clock_tree.tcl
FINAL_INPUTS   = $(DESIGN_DIR)/5_eco.odb $(BACKEND_COMMON) $(LAYOUT_SHIFT_SDC) flow/finish.tcl flow/report.tcl \
                 flow/stream.py flow/picture.tcl

.PHONY: cts route eco final handoff check-backend check-slvt check-clocks check-keepout \
  check-backend-bad check-slvt-bad check-clocks-bad check-keepout-bad

cts: $(DESIGN_DIR)/4_cts.odb
route: $(DESIGN_DIR)/5_route.odb
eco: $(DESIGN_DIR)/5_eco.odb
final: $(DESIGN_DIR)/6_final.gds

$(DESIGN_DIR)/4_cts.stamp: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),THREADS=$(THREADS))

$(DESIGN_DIR)/5_route.stamp: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),THREADS=$(THREADS))

$(DESIGN_DIR)/5_eco.stamp: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),THREADS=$(THREADS))

$(DESIGN_DIR)/6_final.stamp: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS),THREADS=$(THREADS) $(STREAM_LEFS) $(STREAM_GDS))

# runs a layout script into its log, then prints the log's summary lines and the run time
# $(1) stage, $(2) script, $(3) extra environment
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@started=$$(date +%s); \
	$(LAYOUT_ENV) $(3) $(PNR) -exit $(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	grep -E '^[a-z.]+: ' $(LAYOUT_LOGS)/$(1).log || true; \
	echo "$(1): $$(( $$(date +%s) - started )) s"
endef

# clock tree, macro clocks, scan order by clock leaf, repair at the slow and fast corners
$(DESIGN_DIR)/4_cts.odb $(DESIGN_DIR)/4_cts.def $(DESIGN_DIR)/4_cts_scan_chains.txt &: $(DESIGN_DIR)/4_cts.stamp
	$(call layout_stage,4_cts,flow/cts.tcl)

# global route, repair on global routes, detailed route
$(DESIGN_DIR)/5_route.odb $(DESIGN_DIR)/5_route.def &: $(DESIGN_DIR)/5_route.stamp
	$(call layout_stage,5_route,flow/route.tcl)

# clock gates, macro clocks and hold corrected on extracted wires, routed again
$(DESIGN_DIR)/5_eco.odb &: $(DESIGN_DIR)/5_eco.stamp
	$(call layout_stage,5_eco,flow/eco.tcl)

# Area recovery trial on the routed database, which no release target reads:
# cells with setup slack to spare step down to a smaller master, hold is held
# at its margin, and their nets are routed again and extracted, into
# 5_downsize.odb and 5_downsize.spef beside the ECO database
.PHONY: downsize
downsize: $(DESIGN_DIR)/5_eco.odb flow/downsize.tcl
	$(call layout_stage,5_downsize,flow/downsize.tcl)

# fill, netlist, abstract, parasitics, timing of both modes, GDS and picture
$(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/6_final.lef \
  $(DESIGN_DIR)/6_final.spef $(DESIGN_DIR)/6_final_func.sdc $(DESIGN_DIR)/6_final_shift.sdc \
  $(DESIGN_DIR)/6_final.gds $(DESIGN_DIR)/6_final.png &: $(DESIGN_DIR)/6_final.stamp
	$(call layout_stage,6_final,flow/finish.tcl)
	$(call layout_stage,6_final_func,flow/report.tcl,MODE=func)
	$(call layout_stage,6_final_shift,flow/report.tcl,MODE=shift SDC=$(LAYOUT_SHIFT_SDC))
	$(KLAYOUT) -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(STREAM_LEFS)" \
	  -rd "gds=$(STREAM_GDS)" -rd 'allow_empty=fakeram.*' -rd top=eqm -rd def_file=$(DESIGN_DIR)/6_final.def \
	  -rd out=$(DESIGN_DIR)/6_final.gds > $(LAYOUT_LOGS)/6_final_stream.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/6_final_stream.log; exit 1; }
	@grep '^stream:' $(LAYOUT_LOGS)/6_final_stream.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DESIGN_DIR)/6_final.def PICTURE=$(DESIGN_DIR)/6_final.png PICTURE_WIRES=1 \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_LOGS)/6_final_picture.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/6_final_picture.log; exit 1; }

# hand-off views: GDS, LEF abstract, Liberty at each corner, netlist, SPEF and SDC of each mode
# The rules are patterns over the database folder, so that any folder that
# holds a 6_final database gets its views in FOLDER/handoff. HANDOFF_DATABASE
# names the folder of the handoff and check-views targets. ASAP7 has one set
# of extraction rules, so the one SPEF serves every corner.
HANDOFF_DATABASE ?= $(DESIGN_DIR)
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift
HANDOFF_SDC_func  = $(LAYOUT_SDC)
HANDOFF_SDC_shift = $(LAYOUT_SHIFT_SDC)
STA              ?= sta
handoff_views     = $(addprefix $(1)/handoff/eqm,.gds .lef .v .spef $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CORNERS:%=_%.lib))

.PHONY: check-views check-views-bad
.PRECIOUS: $(call handoff_views,%) %/handoff/eqm_views.sdc $(foreach mode,$(HANDOFF_MODES),%/reports/handoff_sdc_$(mode).txt \
  %/check_sdc_$(mode).log)
handoff: $(call handoff_views,$(HANDOFF_DATABASE))
check-views: $(HANDOFF_DATABASE)/check_views.log

# runs a script on the database folder $* into its log, then prints the log's summary lines
# $(1) log, $(2) script, $(3) extra environment
define handoff_step
	@mkdir -p $(@D) $*/logs
	DESIGN_DIR=$* THREADS=$(THREADS) $(3) $(PNR) -exit $(2) > $*/logs/$(1).log 2>&1 \
	  || { tail -n 30 $*/logs/$(1).log; exit 1; }
	@grep -E '^[a-z_.]+: ' $*/logs/$(1).log || true
endef

%/handoff/eqm.gds: %/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

%/handoff/eqm.v: %/6_final.v
	@mkdir -p $(@D)
	cp $< $@

%/handoff/eqm.spef: %/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

%/handoff/eqm.lef: %/6_final.odb $(LAYOUT_COMMON) scripts/abstract.tcl
	$(call handoff_step,handoff_abstract,scripts/abstract.tcl,ABSTRACT=$@)

# plain constraints of each mode, and the original's slack for the read-back
define handoff_mode
%/handoff/eqm_$(1).sdc %/reports/handoff_sdc_$(1).txt: %/6_final.v %/6_final.spef $$(HANDOFF_SDC_$(1)) \
  constraints/eqm_interfaces.sdc flow/settings.tcl flow/corners.tcl scripts/handoff_sdc.tcl
	@mkdir -p $$*/handoff $$*/logs $$*/reports
	DESIGN_DIR=$$* SDC=$$(HANDOFF_SDC_$(1)) HANDOFF_SDC=$$*/handoff/eqm_$(1).sdc HANDOFF_FIGURES=$$*/reports/handoff_sdc_$(1).txt \
	  $$(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$*/logs/handoff_sdc_$(1).log 2>&1 \
	  || { tail -n 30 $$*/logs/handoff_sdc_$(1).log; exit 1; }
	@grep '^handoff_sdc: ' $$*/logs/handoff_sdc_$(1).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# The views are timed without the constraints' driving cells, which would
# add the slow library's input buffer to every arc.
%/handoff/eqm_views.sdc: %/handoff/eqm_func.sdc
	{ echo "# generated by flow/flow.mk from eqm_func.sdc without its driving cells, for the Liberty views"; \
	  grep -v -e '^set_driving_cell' -e '^# generated' $<; } > $@

define handoff_corner
%/handoff/eqm_$(1).lib: %/6_final.odb %/6_final.spef %/handoff/eqm_views.sdc $$(LAYOUT_COMMON) flow/corners.tcl \
  flow/timing.tcl flow/views.tcl
	$$(call handoff_step,handoff_view_$(1),flow/views.tcl,CORNER=$(1) VIEW=$$@ VIEW_SDC=$$*/handoff/eqm_views.sdc)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# views check: the abstract beside the routed layout, the slow Liberty model
# against the block's own timing of a few port paths, and each mode's plain
# constraints read back in sta against the original
%/check_views.log: %/handoff/eqm.lef %/handoff/eqm_slow.lib %/handoff/eqm_views.sdc %/6_final.def %/6_final.spef \
  %/check_sdc_func.log %/check_sdc_shift.log $(LAYOUT_COMMON) flow/corners.tcl flow/timing.tcl scripts/check_views.tcl
	@rm -f $@.new
	@for step in layout model; do \
	  CHECK_STEP=$$step CHECK_WORK=$*/check_views DESIGN_DIR=$* THREADS=$(THREADS) $(PNR) -exit scripts/check_views.tcl \
	    >> $@.new 2>&1 || { grep -E '^(FAIL|Error)' $@.new; tail -n 3 $@.new; exit 1; }; \
	done
	@grep -h -E '^(PASS|FAIL|check_sdc)' $*/check_sdc_func.log $*/check_sdc_shift.log >> $@.new
	@grep -E '^(PASS|FAIL|check_)' $@.new
	@mv $@.new $@

# The plain constraints are read back in sta and held to the original's
# slack in every corner and at every port.
define check_sdc_mode
%/check_sdc_$(1).log: %/handoff/eqm_$(1).sdc %/reports/handoff_sdc_$(1).txt %/6_final.v %/6_final.spef \
  flow/settings.tcl flow/corners.tcl scripts/check_sdc.tcl
	DESIGN_DIR=$$* CHECK_SDC=$$< CHECK_REFERENCE=$$*/reports/handoff_sdc_$(1).txt \
	  $$(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $$@.new 2>&1 \
	  || { grep -E '^(FAIL|Error)' $$@.new; tail -n 3 $$@.new; exit 1; }
	@grep -E '^(PASS|FAIL|check_sdc)' $$@.new
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call check_sdc_mode,$(mode))))

# The check must fail on an abstract with a pin moved and M3 blocked over the
# keep-out, on the fast Liberty model handed in for the slow one, and on
# functional constraints with a misspelt port, a crossbar budget 10 ps short
# and a variable.
check-views-bad: $(HANDOFF_DATABASE)/check_views.log $(HANDOFF_DATABASE)/handoff/eqm_fast.lib
	@rm -rf $(HANDOFF_DATABASE)/check_views_bad && mkdir -p $(HANDOFF_DATABASE)/check_views_bad
	python3 scripts/check_views_bad.py $(HANDOFF_DATABASE)/handoff/eqm.lef $(HANDOFF_DATABASE)/check_views_bad/eqm.lef
	sed -e 's/{eg_ready}/{eg_redy}/' -e 's/-max 550 /-max 540 /' -e '2i set crossbar_budget 550' \
	  $(HANDOFF_DATABASE)/handoff/eqm_func.sdc > $(HANDOFF_DATABASE)/check_views_bad/eqm_func.sdc
	@log=$(HANDOFF_DATABASE)/logs/check_views_bad.log; rm -f $$log; \
	if CHECK_STEP=layout CHECK_WORK=$(HANDOFF_DATABASE)/check_views_bad CHECK_LEF=$(HANDOFF_DATABASE)/check_views_bad/eqm.lef \
	  DESIGN_DIR=$(HANDOFF_DATABASE) THREADS=$(THREADS) $(PNR) -exit scripts/check_views.tcl >> $$log 2>&1; then \
	  echo "check-views-bad: the check passed a spoiled abstract"; exit 1; fi; \
	if CHECK_STEP=model CHECK_WORK=$(HANDOFF_DATABASE)/check_views_bad CHECK_LIB=$(HANDOFF_DATABASE)/handoff/eqm_fast.lib \
	  DESIGN_DIR=$(HANDOFF_DATABASE) THREADS=$(THREADS) $(PNR) -exit scripts/check_views.tcl >> $$log 2>&1; then \
	  echo "check-views-bad: the check passed the fast model as the slow one"; exit 1; fi; \
	if DESIGN_DIR=$(HANDOFF_DATABASE) CHECK_SDC=$(HANDOFF_DATABASE)/check_views_bad/eqm_func.sdc \
	  CHECK_REFERENCE=$(HANDOFF_DATABASE)/reports/handoff_sdc_func.txt \
	  $(STA) -no_init -no_splash -exit scripts/check_sdc.tcl >> $$log 2>&1; then \
	  echo "check-views-bad: the check passed spoiled constraints"; exit 1; fi; \
	for verdict in abstract.pins keepout.open 'liberty.xb_data\[0\]' sdc.plain sdc.messages sdc.ports; do \
	  grep -q "^FAIL $$verdict" $$log || { echo "check-views-bad: $$verdict did not fail"; exit 1; }; \
	done; \
	grep -E '^FAIL' $$log
	@echo "check-views-bad: the check failed as it must"

# own checks on the final layout: SLVT share, clock tree at each corner, keep-out and chains
check-backend: check-slvt check-clocks check-keepout
check-slvt: $(DESIGN_DIR)/check_slvt.log
check-clocks: $(DESIGN_DIR)/check_clocks.log
check-keepout: $(DESIGN_DIR)/check_keepout.log

# runs a check on a layout and keeps its verdicts; $(1) script, $(2) environment
define run_check
	$(LAYOUT_ENV) $(2) $(PNR) -exit $(1) >> $@.new 2>&1 || { grep -E '^(FAIL|Error)' $@.new; tail -n 3 $@.new; exit 1; }
endef

$(DESIGN_DIR)/check_slvt.log: $(DESIGN_DIR)/6_final.def scripts/check_slvt.tcl $(LAYOUT_COMMON)
	@rm -f $@.new
	$(call run_check,scripts/check_slvt.tcl,CHECK_DEF=$<)
	@grep -E '^(PASS|FAIL|check_)' $@.new
	@mv $@.new $@

$(DESIGN_DIR)/check_clocks.log: $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.spef scripts/check_clocks.tcl \
  $(LAYOUT_COMMON) flow/corners.tcl $(LAYOUT_SDC)
	@rm -f $@.new
	@failed=0; for corner in slow typical fast; do \
	  CHECK_DEF=$< CHECK_SPEF=$(DESIGN_DIR)/6_final.spef CHECK_CORNER=$$corner $(LAYOUT_ENV) \
	    $(PNR) -exit scripts/check_clocks.tcl >> $@.new 2>&1 || failed=1; \
	done; \
	grep -E '^(PASS|FAIL|INFO|check_|Error)' $@.new; \
	if [ $$failed = 1 ]; then exit 1; fi
	@mv $@.new $@

$(DESIGN_DIR)/check_keepout.log: $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/4_cts_scan_chains.txt $(LAYOUT_COMMON) \
  scripts/check_floorplan.tcl
	@rm -f $@.new
	$(call run_check,scripts/check_floorplan.tcl,CHECK_DEF=$< CHECK_CHAINS=$(DESIGN_DIR)/4_cts_scan_chains.txt)
	@grep -E '^(PASS|FAIL|INFO|check_)' $@.new
	@mv $@.new $@

# Each check must fail on a final layout that was spoiled on purpose: a
# third of the cells and a flip-flop made SLVT, a bank clocked straight from
# a register's net, and an M3 wire laid across the keep-out.
check-backend-bad: check-slvt-bad check-clocks-bad check-keepout-bad

# $(1) kind, $(2) check script, $(3) its environment, $(4) the verdict that must fail
define bad_check
	@mkdir -p $(LAYOUT_LOGS)
	CHECK_DEF=$(DESIGN_DIR)/6_final.def BAD_DEF=$(DESIGN_DIR)/bad_$(1).def BAD_KIND=$(1) $(LAYOUT_ENV) \
	  $(PNR) -exit scripts/bad_layout.tcl > $(LAYOUT_LOGS)/check_$(1)_bad.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_LOGS)/check_$(1)_bad.log; exit 1; }
	@grep '^bad_layout' $(LAYOUT_LOGS)/check_$(1)_bad.log
	@if CHECK_DEF=$(DESIGN_DIR)/bad_$(1).def $(3) $(LAYOUT_ENV) $(PNR) -exit $(2) \
	  >> $(LAYOUT_LOGS)/check_$(1)_bad.log 2>&1; then \
	  echo "check-$(1)-bad: the check passed a spoiled layout"; exit 1; fi
	@grep -q '^FAIL $(4)' $(LAYOUT_LOGS)/check_$(1)_bad.log \
	  || { echo "check-$(1)-bad: $(4) did not fail"; exit 1; }
	@grep -E '^FAIL' $(LAYOUT_LOGS)/check_$(1)_bad.log
	@echo "check-$(1)-bad: the check failed as it must"
endef

check-slvt-bad: $(DESIGN_DIR)/6_final.def
	$(call bad_check,slvt,scripts/check_slvt.tcl,,slvt.share)
	@grep -q '^FAIL slvt.clocked' $(LAYOUT_LOGS)/check_slvt_bad.log

check-clocks-bad: $(DESIGN_DIR)/6_final.def
	$(call bad_check,clocks,scripts/check_clocks.tcl,CHECK_CORNER=fast,clocks.macro.fast)

check-keepout-bad: $(DESIGN_DIR)/6_final.def
	$(call bad_check,keepout,scripts/check_floorplan.tcl,,keepout.wires)

# a level whose scan stage gates the scan outputs: the chain check must fail
# where a gate sees test_mode inverted
.PHONY: check-chains-bad
check-chains-bad: $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/4_cts_scan_chains.txt
	$(call bad_check,chains,scripts/check_floorplan.tcl,CHECK_CHAINS=$(DESIGN_DIR)/4_cts_scan_chains.txt,scan.stitched)
