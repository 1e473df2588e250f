# list protocol model checks, run outside CI

protocol_build := $(BUILD)/protocol
protocol_models := list_protocol flow_pipeline

.PHONY: model model-faults
.PRECIOUS: $(protocol_build)/%.c

$(protocol_build)/%.c: protocol/%.m
	mkdir -p $(@D)
	rumur --quiet --colour off --threads $(THREADS) --output $@ $<

$(protocol_build)/%: $(protocol_build)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# an unreached cover point is an error, so a pass means every case was reached
model: $(addprefix $(protocol_build)/,$(protocol_models))
	@for name in $(protocol_models); do \
	  $(protocol_build)/$$name > $(protocol_build)/$$name.log 2>&1 ; \
	  status=$$? ; \
	  grep -v 'states explored\|liveness constraints' $(protocol_build)/$$name.log | tail -25 ; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(protocol_build)/$$name.log ; then \
	    echo "model $$name failed, trace in $(protocol_build)/$$name.log" ; exit 1 ; \
	  fi ; \
	done

# each fault is a copy edited at build time, and must fail with its own message
protocol_faults := $(protocol_build)/faults

define protocol_fault
mkdir -p $(protocol_faults)
sed -e '$(3)' protocol/$(1).m > $(protocol_faults)/$(2).m
! cmp -s protocol/$(1).m $(protocol_faults)/$(2).m
rumur --quiet --colour off --threads $(THREADS) --output $(protocol_faults)/$(2).c $(protocol_faults)/$(2).m
cc -O2 -mcx16 -pthread -o $(protocol_faults)/$(2) $(protocol_faults)/$(2).c
! $(protocol_faults)/$(2) > $(protocol_faults)/$(2).log 2>&1
grep -q '$(4)' $(protocol_faults)/$(2).log
@echo "$(2): failed as expected with \"$(4)\""
endef

model-faults:
	$(call protocol_fault,list_protocol,list_depth_four,s|/ 2 + 3;|/ 2 + 2;|,link-write queue within its depth)
	$(call protocol_fault,list_protocol,list_no_bypass,s/BYPASS: true;/BYPASS: false;/,refill read returns an unwritten entry)
	$(call protocol_fault,flow_pipeline,pipeline_depth_four,s|/ 2 + 3;|/ 2 + 2;|,link-write queue within its depth)
	$(call protocol_fault,flow_pipeline,pipeline_no_bypass,s/BYPASS: true;/BYPASS: false;/,refill read returns an unwritten entry)
	$(call protocol_fault,flow_pipeline,pipeline_write_in_refill_slot,s/if !refill_macro(k) then/if true then/,link write and refill read in one cycle)
