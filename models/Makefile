# Murphi models of the link and of the queue, scheduler and scrub pipeline

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --colour off --pack-state off --quiet
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

LINK_FAULTS := 1 2 3 4 5
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9

# model settings of each run, as sed edits of the constants
link_SETTINGS :=
pipeline_SETTINGS :=
progress_SETTINGS := -e 's/^  PROGRESS: false;/  PROGRESS: true;/' \
                     -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 3;/' \
                     -e 's/^  TX_DEPTH: 1;/  TX_DEPTH: 2;/'
# The order fault of case R2 needs three queue entries to show.
pipeline-fault8_SETTINGS := -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 3;/'

link_SOURCE := link.m
pipeline_SOURCE := pipeline.m
progress_SOURCE := pipeline.m
progress_DEADLOCK := off
pipeline_DEADLOCK := off
link_DEADLOCK := stuttering

CHECKS := link pipeline progress
FAULT_CHECKS := $(foreach f,$(LINK_FAULTS),link-fault$(f)) \
                $(foreach f,$(PIPELINE_FAULTS),pipeline-fault$(f))

.PHONY: model model-faults clean $(CHECKS) $(FAULT_CHECKS)

model: $(CHECKS)

model-faults: $(FAULT_CHECKS)

# Each run writes its variant of the model, builds the checker and runs it.
# A run passes only on "No error found", and a fault run only on an error.
define checker
$(BUILD)/$(1).m: $(2) Makefile | $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $(3);/' $$($(1)_SETTINGS) $(2) > $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(4) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach c,$(CHECKS),$(eval $(call checker,$(c),$($(c)_SOURCE),0,$($(c)_DEADLOCK))))
$(foreach f,$(LINK_FAULTS),$(eval $(call checker,link-fault$(f),link.m,$(f),stuttering)))
$(foreach f,$(PIPELINE_FAULTS),$(eval $(call checker,pipeline-fault$(f),pipeline.m,$(f),off)))

$(CHECKS): %: $(BUILD)/%
	@echo "model $@"
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep 'rules fired in' $<.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "FAIL $@: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  sed -n '/error trace for the error/,+2p' $<.log | tail -1; \
	  echo "FAIL $@: see $<.log"; exit 1; fi; \
	echo "PASS $@"

$(FAULT_CHECKS): %: $(BUILD)/%
	@echo "model $@"
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $@: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'error(s) found' $<.log; then \
	  sed -n '/error trace for the error/,+2p' $<.log | tail -1; \
	  echo "PASS $@: the fault is found"; \
	else echo "FAIL $@: the fault is not found"; exit 1; fi

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)/link* $(BUILD)/pipeline* $(BUILD)/progress*
