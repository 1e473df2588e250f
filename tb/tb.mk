VERILATOR ?= verilator
TB_BUILD = $(BUILD)/tb
TB_TOP = eqm_tb
TB_SOURCES = tb/eqm_model.sv tb/eqm_tb.sv
# the probe reads a signal inside the block, so only these builds bind it in
TB_PROBES = tb/eqm_queue_probe.sv
TB_MODELS = models/fakeram_256x128.v models/fakeram7_128x64.v models/ICGx1_ASAP7_75t_L.v
TB_RTL = $(sort $(wildcard rtl/*.sv))
TB_PERIOD = +period_ns=1

# one entry per run, as in design.json
TB_RUNS = \
  test=workload \
  test=consecutive_wins \
  test=drops \
  test=queue_stall \
  test=clamp \
  test=backpressure \
  test=short_cells \
  test=apb \
  test=core_reset \
  test=apb_reset \
  test=wrap \
  test=late_credit

.PHONY: bench bench-sim bench-build

$(TB_BUILD)/files.f: $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $(TB_PROBES)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $(TB_PROBES)) > $@

bench-build: $(TB_BUILD)/verilator/V$(TB_TOP)

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_BUILD)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -f $(TB_BUILD)/files.f \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -20 $(TB_BUILD)/verilator.log; exit 1; }

# a run passes when its last line of its own is BENCH PASS
define tb_judge
last=$$(grep -v '^- ' $(1) | tail -1); \
if [ "$$last" = "BENCH PASS" ]; then echo "pass  $(2)  $$elapsed s"; else echo "FAIL  $(2)  $$elapsed s: $$last"; failed=1; fi
endef

bench: $(TB_BUILD)/verilator/V$(TB_TOP)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) $$(echo $$run | sed 's/^/+/; s/,/ +/g') $(TB_PERIOD) > $$log 2>&1; \
	  elapsed=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  $(call tb_judge,$$log,$$run); \
	done; \
	grep -h '^FIGURE' $(TB_BUILD)/test=*.log; \
	exit $$failed

bench-sim: $(TB_BUILD)/files.f
	@test -n "$(SIMULATOR)" || { echo "bench-sim: SIMULATOR is not set, tools/tools.mk names the simulator"; exit 1; }
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIMULATOR) -f $(TB_BUILD)/files.f --top $(TB_TOP) $$(echo $$run | sed 's/^/+/; s/,/ +/g') $(TB_PERIOD) > $$log 2>&1; \
	  elapsed=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  $(call tb_judge,$$log,$$run); \
	done; \
	exit $$failed
