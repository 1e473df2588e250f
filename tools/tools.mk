SYNTHESIS = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS)
SIMULATOR = poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQUIV = eqcheck

# simulator options of the project's own checks in tests/
# netlists run from X on the kit's cell views with their timing left out
SIM_NETLIST_FLAGS = -nospecify
SIM_RTL_FLAGS =
SIM_INCLUDE = +incdir+

# targets are named when this file is read, ahead of the including Makefile's defaults
BUILD ?= build
DESIGN_DIR = $(BUILD)/eqm
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: FORCE synth synth-equiv
FORCE:

# a stage's stamp holds the sums of its inputs and is rewritten only when they change
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(DESIGN_DIR)/1_synth.v $(DESIGN_DIR)/1_synth.sdc

# a level may synthesize against its own constraints and on the updated kit (SYNTH_KIT, a kit folder)
SYNTH_SDC ?= constraints/eqm_func.sdc
SYNTH_KIT ?=
SYNTH_INPUTS = $(RTL) $(SYNTH_SDC) constraints/eqm_interfaces.sdc tools/synth.tcl scripts/cell_counts.tcl \
               $(if $(SYNTH_KIT),flow/banned.tcl $(SYNTH_KIT)/kit.stamp $(SYNTH_KIT)/banned.txt)

$(DESIGN_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),NFLOWS=$(NFLOWS) $(shell $(SYNTHESIS) --version))

$(DESIGN_DIR)/1_synth.v $(DESIGN_DIR)/1_synth.sdc &: $(DESIGN_DIR)/1_synth.stamp
	@test -n "$(RTL)" || { echo "synthesis: no RTL files, design.json lists none"; exit 1; }
	rm -rf $(DESIGN_DIR)/1_synth_stages
	$(SYNTHESIS) tools/synth.tcl out=$(DESIGN_DIR) threads=$(THREADS) nflows=$(NFLOWS) \
	  sdc=$(SYNTH_SDC) $(if $(SYNTH_KIT),kit=$(SYNTH_KIT)) "sources=$(RTL)" > $(DESIGN_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(DESIGN_DIR)/1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(DESIGN_DIR)/1_synth.log
	sed -e '/^source .*eqm_interfaces.sdc/{r constraints/eqm_interfaces.sdc' -e 'd;}' \
	  $(SYNTH_SDC) > $(DESIGN_DIR)/1_synth.sdc
	NETLIST=$(DESIGN_DIR)/1_synth.v COUNTS=$(DESIGN_DIR)/1_synth_counts.txt \
	  $(PNR) -exit scripts/cell_counts.tcl > $(DESIGN_DIR)/1_synth_counts.log
	tail -3 $(DESIGN_DIR)/1_synth_counts.txt

# equivalence of a netlist in the build folder with the RTL, in functional mode
# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder with the inputs one below
synth-equiv: $(DESIGN_DIR)/1_synth.equiv

.PRECIOUS: $(DESIGN_DIR)/%.equiv.stamp

$(DESIGN_DIR)/%.equiv.stamp: $(DESIGN_DIR)/%.v FORCE
	$(call content_stamp,$(DESIGN_DIR)/$*.v $(DESIGN_DIR)/1_synth.libs $(RTL) tools/eqcheck.yaml tools/drop_ports.tcl,NFLOWS=$(NFLOWS) $(shell $(EQUIV) --version))

$(DESIGN_DIR)/%.equiv: $(DESIGN_DIR)/%.equiv.stamp
	rm -f $@
	work=$$(realpath -m $(DESIGN_DIR))/$*_equiv && rm -rf $$work && mkdir -p $$work/in && \
	$(SYNTHESIS) ref --top eqm $$(sed 's/^/--lib /' $(DESIGN_DIR)/1_synth.libs) -G NFLOWS=$(NFLOWS) \
	  --remove-port scan_out -o $$work/in/ref.v --findings $$work/in/ref.findings $(RTL) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; } && \
	cp -r $$(realpath $(DESIGN_DIR)/1_synth_stages) $$work/in/stages && \
	tclsh tools/drop_ports.tcl $(DESIGN_DIR)/$*.v $$work/in/net.v scan_out && \
	golden_x=free && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi && \
	libraries=$$(realpath $$(cat $(DESIGN_DIR)/1_synth.libs) | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g') && \
	sed -e "s|@LIBERTY@|$$libraries|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CONSTANTS@|{scan_en: 0}|" tools/eqcheck.yaml > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 $$work/eqcheck.out; exit 1; }; \
	grep 'Verdict' $$work/eqcheck.out | tee $(abspath $@)

# job files of the equivalence proofs, for the rules that depend on them
EQUIV_RTL_JOB     = tools/eqcheck.yaml
EQUIV_NETLIST_JOB = tools/eqcheck_netlists.yaml

# Equivalence of a netlist $(1) with the RTL, scan_out included, into the
# verdict file $(2). scan_en and test_mode are held at 0, where the RTL ties
# scan_out low. The job is prepared in the shell variable work.
define equiv_scan_out_job
$(SYNTHESIS) ref --top eqm $$(sed 's/^/--lib /' $(DESIGN_DIR)/1_synth.libs) -G NFLOWS=$(NFLOWS) \
  -o $$work/in/ref.v --findings $$work/in/ref.findings $(RTL) > $$work/ref.log 2>&1 \
  || { tail -20 $$work/ref.log; exit 1; } && \
cp -r $$(realpath $(DESIGN_DIR)/1_synth_stages) $$work/in/stages && cp $(1) $$work/in/net.v && \
golden_x=free && \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi && \
libraries=$$(realpath $$(cat $(DESIGN_DIR)/1_synth.libs) | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g') && \
sed -e "s|@LIBERTY@|$$libraries|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@CONSTANTS@|{scan_en: 0, test_mode: 0}|" tools/eqcheck.yaml > $$work/job.yaml
endef

define equiv_with_scan_out
@rm -f $(2)
work=$$(realpath -m $(2)).work && rm -rf $$work && mkdir -p $$work/in && \
$(call equiv_scan_out_job,$(1)) && \
cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -3 $$work/eqcheck.out; exit 1; }; \
grep 'Verdict' $$work/eqcheck.out | tee $(abspath $(2))
endef

# The same proof where it must find a difference: it passes only on the
# verdict NOT-EQUIVALENT.
define equiv_with_scan_out_differs
@rm -f $(2)
work=$$(realpath -m $(2)).work && rm -rf $$work && mkdir -p $$work/in && \
$(call equiv_scan_out_job,$(1)) && \
cd $$work && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
grep 'Verdict' $$work/eqcheck.out; \
if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $$work/eqcheck.out; then \
  echo "equivalence: no difference found in $(1), exit code $$status"; exit 1; fi; \
grep 'Verdict' $$work/eqcheck.out > $(abspath $(2))
endef

# Equivalence of two netlists $(1) and $(2) with test_mode held at 1, into the
# verdict file $(3): register by register, scan chains and every port included.
define equiv_in_test_mode
@rm -f $(3)
work=$$(realpath -m $(3)).work && rm -rf $$work && mkdir -p $$work/in && \
cp $(1) $$work/in/golden.v && cp $(2) $$work/in/net.v && \
libraries=$$(realpath $$(cat $(DESIGN_DIR)/1_synth.libs) | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g') && \
sed -e "s|@LIBERTY@|$$libraries|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_netlists.yaml > $$work/job.yaml && \
cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -3 $$work/eqcheck.out; exit 1; }; \
grep 'Verdict' $$work/eqcheck.out | tee $(abspath $(3))
endef

# the including Makefile names the default goal
.DEFAULT_GOAL :=
