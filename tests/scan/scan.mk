# scan shift simulation of a stitched netlist
SCAN_NETLIST ?= $(DESIGN_DIR)/3_place.v
SCAN_CHAINS  ?= $(DESIGN_DIR)/scan_chains.txt
SCAN_BUILD    = $(BUILD)/tests/scan
SCAN_RUN      = $(SCAN_BUILD)/$(basename $(notdir $(SCAN_NETLIST)))

# kit cell views in every threshold flavour, with the project's own clock gate
CELL_VIEWS = $(BUILD)/tests/cells/asap7_cells.v
KIT_VIEWS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS = models/ICGx1_ASAP7_75t_L.v models/fakeram_256x128.v models/fakeram7_128x64.v

# where the failing cases damage a chain
SCAN_BAD_CHAIN    = 7
SCAN_BAD_POSITION = 500

.PHONY: scan-shift scan-shift-bad scan-shift-final

$(CELL_VIEWS): tests/scan/cell_views.py
	@test -d "$(KIT_VIEWS)" || { echo "cell views: '$(KIT_VIEWS)' is missing, FLOW_HOME must name the flow scripts"; exit 1; }
	python3 tests/scan/cell_views.py --kit $(KIT_VIEWS) --skip ICGx1_ASAP7_75t_L $@

# chain table and file list for one netlist
# $(1) netlist, $(2) chain order file, $(3) folder
define scan_prepare
	@mkdir -p $(3)
	@python3 tests/scan/scan_chains.py --netlist $(1) --chains $(2) --out $(3)
	@printf '%s\n' $(abspath $(CELL_VIEWS) $(SIM_MODELS) $(1) tests/scan/scan_tb.sv) \
	  '$(SIM_INCLUDE)$(abspath $(3))' > $(3)/files.f
endef

# runs the testbench of folder $(1) into $(1)/scan.log, leaving the exit code in status
define scan_simulate
started=$$(date +%s); \
$(SIMULATOR) $(SIM_NETLIST_FLAGS) -f $(1)/files.f --top scan_tb > $(1)/scan.log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - started )) s, exit code $$status"
endef

scan-shift: $(CELL_VIEWS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_prepare,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_RUN))
	@$(call scan_simulate,$(SCAN_RUN)); \
	grep -E '^(scan shift|chain|flip-flops|flop)' $(SCAN_RUN)/scan.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_RUN)/scan.log; then \
	  tail -n 5 $(SCAN_RUN)/scan.log; echo "scan-shift: FAIL on $(SCAN_NETLIST)"; exit 1; fi; \
	echo "scan-shift: PASS on $(SCAN_NETLIST)"

# the routed netlist, whose chains were ordered again after the clock tree
# Its inputs are named here, so that a parallel make builds them once, before
# the inner make starts.
scan-shift-final: $(CELL_VIEWS) $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/4_cts_scan_chains.txt
	$(MAKE) scan-shift SCAN_NETLIST=$(DESIGN_DIR)/6_final.v SCAN_CHAINS=$(DESIGN_DIR)/4_cts_scan_chains.txt

# A broken link shortens the chain and must show at scan_out. Two swapped
# flip-flops keep the length, so only the comparison with the order file
# can catch them.
scan-shift-bad: $(CELL_VIEWS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@for fault in break swap; do \
	  mkdir -p $(SCAN_BUILD)/bad_$$fault; \
	  python3 -B tests/scan/bad_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain $(SCAN_BAD_CHAIN) \
	    --position $(SCAN_BAD_POSITION) --fault $$fault $(SCAN_BUILD)/bad_$$fault/$$fault.v || exit 1; \
	done
	$(call scan_prepare,$(SCAN_BUILD)/bad_break/break.v,$(SCAN_CHAINS),$(SCAN_BUILD)/bad_break)
	$(call scan_prepare,$(SCAN_BUILD)/bad_swap/swap.v,$(SCAN_CHAINS),$(SCAN_BUILD)/bad_swap)
	@$(call scan_simulate,$(SCAN_BUILD)/bad_break); \
	log=$(SCAN_BUILD)/bad_break/scan.log; \
	grep -E '^(chain +$(SCAN_BAD_CHAIN):|flip-flops|ERROR)' $$log; \
	if [ $$status -eq 0 ] || ! grep -qE '^chain +$(SCAN_BAD_CHAIN): .* bits out wrong' $$log; then \
	  echo "scan-shift-bad: the check passed a broken link in chain $(SCAN_BAD_CHAIN)"; exit 1; fi
	@$(call scan_simulate,$(SCAN_BUILD)/bad_swap); \
	log=$(SCAN_BUILD)/bad_swap/scan.log; \
	grep -E '^(flop|flip-flops|ERROR)' $$log; \
	if [ $$status -eq 0 ] || ! grep -qE '^flop [0-9]+ of chain $(SCAN_BAD_CHAIN) ' $$log; then \
	  echo "scan-shift-bad: the check passed two swapped flip-flops in chain $(SCAN_BAD_CHAIN)"; exit 1; fi
	@echo "scan-shift-bad: the check failed on both damaged netlists, as it must"

# the gate under test_mode beside each scan_out pin, checked in the structure
# of a netlist. The netlist and chain file are named, not prerequisites, so
# that no database is rebuilt for the check.
SCAN_GATE_NETLIST ?=
SCAN_GATE_CHAINS  ?=
SCAN_GATE_RUN     ?= check
# one folder a level, since the release build checks the levels side by side
SCAN_GATE_BUILD    = $(BUILD)/tests/scan_gate/$(notdir $(DESIGN_DIR))
SCAN_GATE_CHECK    = python3 -B scripts/check_scan_gate.py

.PHONY: check-scan-gate check-scan-gate-bad

check-scan-gate: scripts/check_scan_gate.py
	@test -n "$(SCAN_GATE_NETLIST)" && test -n "$(SCAN_GATE_CHAINS)" || { \
	  echo "check-scan-gate: SCAN_GATE_NETLIST and SCAN_GATE_CHAINS must name the netlist and its chain file"; exit 1; }
	@mkdir -p $(SCAN_GATE_BUILD)
	@$(SCAN_GATE_CHECK) --netlist $(SCAN_GATE_NETLIST) --chains $(SCAN_GATE_CHAINS) \
	  > $(SCAN_GATE_BUILD)/$(SCAN_GATE_RUN).log 2>&1; status=$$?; \
	cat $(SCAN_GATE_BUILD)/$(SCAN_GATE_RUN).log; \
	if [ $$status -ne 0 ]; then echo "check-scan-gate: FAIL on $(SCAN_GATE_NETLIST)"; exit 1; fi; \
	echo "check-scan-gate: PASS on $(SCAN_GATE_NETLIST)"

# the routed netlist of release 1.0 has no gate: every chain must fail for it
check-scan-gate-bad: scripts/check_scan_gate.py
	@mkdir -p $(SCAN_GATE_BUILD)
	@$(SCAN_GATE_CHECK) --netlist $(DESIGN_DIR)/6_final.v --chains $(DESIGN_DIR)/4_cts_scan_chains.txt \
	  > $(SCAN_GATE_BUILD)/bad.log 2>&1; status=$$?; \
	failed=$$(grep -c '^FAIL scan_gate\.chain_[0-9]*: .*, with no gate under test_mode$$' $(SCAN_GATE_BUILD)/bad.log); \
	if [ $$status -ne 1 ] || [ $$failed -ne 16 ]; then \
	  tail -n 3 $(SCAN_GATE_BUILD)/bad.log; \
	  echo "check-scan-gate-bad: $$failed of 16 scan outputs failed for want of a gate on $(DESIGN_DIR)/6_final.v, exit code $$status"; exit 1; fi; \
	echo "check-scan-gate-bad: the check failed on all 16 scan outputs of $(DESIGN_DIR)/6_final.v, as it must"

# a gate that sees test_mode through one inverter must fail too
.PHONY: check-scan-gate-inverted
check-scan-gate-inverted: scripts/check_scan_gate.py tests/cases/scan_gate_inverted.v tests/cases/scan_gate_inverted.chains
	@mkdir -p $(SCAN_GATE_BUILD)
	@$(SCAN_GATE_CHECK) --netlist tests/cases/scan_gate_inverted.v --chains tests/cases/scan_gate_inverted.chains \
	  > $(SCAN_GATE_BUILD)/inverted.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL scan_gate\.chain_0: .*test_mode through 1 inverter$$' $(SCAN_GATE_BUILD)/inverted.log; then \
	  head -n 1 $(SCAN_GATE_BUILD)/inverted.log; \
	  echo "check-scan-gate-inverted: a gate that sees test_mode inverted passed, exit code $$status"; exit 1; fi; \
	echo "check-scan-gate-inverted: the check failed on a gate that sees test_mode inverted, as it must"
