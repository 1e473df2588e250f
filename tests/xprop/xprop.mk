# four-state reset simulation of the RTL and of the synthesized netlist
XPROP_NETLIST ?= $(DESIGN_DIR)/1_synth.v
XPROP_BUILD    = $(BUILD)/tests/xprop
XPROP_BENCH    = tests/xprop/xprop_tb.sv

# the failing case loses the reset of the egress FIFO count
XPROP_BAD_FILE = rtl/eqm_egress.sv
XPROP_BAD_LINE = fifo_count <= 4'd0;
XPROP_BAD_RTL  = $(patsubst rtl/%,$(XPROP_BUILD)/bad/rtl/%,$(RTL))

.PHONY: xprop xprop-rtl xprop-netlist xprop-bad

# runs the file list $(1)/files.f with the options $(2) into $(1)/xprop.log, leaving the exit code in status
define xprop_simulate
started=$$(date +%s); \
$(SIMULATOR) $(2) -f $(1)/files.f --top xprop_tb > $(1)/xprop.log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - started )) s, exit code $$status"
endef

# a run passes on exit code 0 with XPROP PASS in its log
define xprop_judge
grep -E '^(core|apb|ERROR)|is .* cycle' $(1)/xprop.log; \
if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(1)/xprop.log; then echo "$(2): FAIL"; exit 1; fi; \
echo "$(2): PASS"
endef

xprop: xprop-rtl xprop-netlist

xprop-rtl: $(RTL) $(SIM_MODELS) $(XPROP_BENCH)
	@mkdir -p $(XPROP_BUILD)/rtl
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL) $(XPROP_BENCH)) > $(XPROP_BUILD)/rtl/files.f
	@$(call xprop_simulate,$(XPROP_BUILD)/rtl,$(SIM_RTL_FLAGS)); \
	$(call xprop_judge,$(XPROP_BUILD)/rtl,xprop on the RTL)

xprop-netlist: $(CELL_VIEWS) $(SIM_MODELS) $(XPROP_NETLIST) $(XPROP_BENCH)
	@mkdir -p $(XPROP_BUILD)/netlist
	@printf '%s\n' $(abspath $(CELL_VIEWS) $(SIM_MODELS) $(XPROP_NETLIST) $(XPROP_BENCH)) > $(XPROP_BUILD)/netlist/files.f
	@$(call xprop_simulate,$(XPROP_BUILD)/netlist,$(SIM_NETLIST_FLAGS)); \
	$(call xprop_judge,$(XPROP_BUILD)/netlist,xprop on $(XPROP_NETLIST))

# The copy must differ from the RTL, or the line was not found and the case
# would test nothing.
xprop-bad: $(RTL) $(SIM_MODELS) $(XPROP_BENCH)
	@rm -rf $(XPROP_BUILD)/bad && mkdir -p $(XPROP_BUILD)/bad/rtl
	@cp $(RTL) $(XPROP_BUILD)/bad/rtl/
	@sed -i "/if (reset) begin/,/end else begin/{/$(XPROP_BAD_LINE)/d}" $(XPROP_BUILD)/bad/$(XPROP_BAD_FILE)
	@if cmp -s $(XPROP_BAD_FILE) $(XPROP_BUILD)/bad/$(XPROP_BAD_FILE); then \
	  echo "xprop-bad: '$(XPROP_BAD_LINE)' is not in the reset branch of $(XPROP_BAD_FILE)"; exit 1; fi
	@diff $(XPROP_BAD_FILE) $(XPROP_BUILD)/bad/$(XPROP_BAD_FILE) || true
	@printf '%s\n' $(abspath $(SIM_MODELS) $(XPROP_BAD_RTL) $(XPROP_BENCH)) > $(XPROP_BUILD)/bad/files.f
	@$(call xprop_simulate,$(XPROP_BUILD)/bad,$(SIM_RTL_FLAGS)); \
	grep -E '^(core|apb|ERROR)|is .* cycle' $(XPROP_BUILD)/bad/xprop.log | head -n 4; \
	if [ $$status -eq 0 ] || ! grep -q '^eg_valid is x' $(XPROP_BUILD)/bad/xprop.log; then \
	  echo "xprop-bad: the check passed an egress FIFO count without reset"; exit 1; fi; \
	echo "xprop-bad: the check failed on the RTL copy, as it must"

# The routed netlist of release 1.0, in a folder of its own. Its scan_out
# follows the last flip-flop of each chain, not 0, so this run fails on
# scan_out while the control outputs are known. make check-gate runs the
# netlists of release 1.1, whose scan outputs are gated.
.PHONY: xprop-final
xprop-final: $(DESIGN_DIR)/6_final.v $(CELL_VIEWS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(DESIGN_DIR)/6_final.v XPROP_BUILD=$(BUILD)/tests/xprop_final
