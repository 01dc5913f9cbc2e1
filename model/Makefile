# Murphi models of request ordering, checked with rumur

BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_THREADS = $(THREADS)
RUMUR_FLAGS = --threads $(RUMUR_THREADS) --deadlock-detection stuttering --counterexample-trace diff
CFLAGS = -std=c11 -O2 -mcx16

MODELS = requests pipeline pipeline_nocap

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

# model variants
# Each variant is the checked model with a constant or two changed, so the faults
# below run exactly the code that passes in all.
$(BUILD)/requests.m: requests.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

# Values steer no decision of the pipeline, so the liveness run keeps one and
# leaves the data check to the main run.
$(BUILD)/pipeline_nocap.m: pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  AGE_CAP : 3;/  AGE_CAP : 0;/' -e 's/^  VALUES : 3;/  VALUES : 1;/' $< > $@
	grep -q '^  AGE_CAP : 0;' $@
	grep -q '^  VALUES : 1;' $@

define variant
$(BUILD)/$(1).m: $(2)
	mkdir -p $(BUILD)
	sed $(3) $$< > $$@
	! cmp -s $$< $$@
endef

$(eval $(call variant,fault_issue_clear,pipeline.m,'s/^  ISSUE_CLEAR : true;/  ISSUE_CLEAR : false;/'))
$(eval $(call variant,fault_row_discard,pipeline.m,'s/^  ROW_DISCARD : 2;/  ROW_DISCARD : 1;/'))
$(eval $(call variant,fault_count_issue,pipeline.m,'s/^  COUNT_ISSUE_CLEAR : true;/  COUNT_ISSUE_CLEAR : false;/'))
$(eval $(call variant,fault_count_once,pipeline.m,'s/^  COUNT_ONCE : true;/  COUNT_ONCE : false;/'))
$(eval $(call variant,fault_allocate_compare,pipeline.m,'s/^  ALLOCATE_COMPARE : true;/  ALLOCATE_COMPARE : false;/'))
$(eval $(call variant,fault_broadcast_check,pipeline.m,'s/^  BROADCAST_CHECK : true;/  BROADCAST_CHECK : false;/'))
$(eval $(call variant,fault_no_forcing,pipeline.m,'s/^  FORCE_MODE : true;/  FORCE_MODE : false;/'))
$(eval $(call variant,fault_force_unschedulable,pipeline.m,-e 's/^  FORCE_SCHEDULABLE : true;/  FORCE_SCHEDULABLE : false;/' -e 's/^  AGE_CAP : 3;/  AGE_CAP : 0;/'))
$(eval $(call variant,fault_read_after_write,requests.m,'s/^  WAIT_READ_AFTER_WRITE : true;/  WAIT_READ_AFTER_WRITE : false;/'))
$(eval $(call variant,fault_write_after_read,requests.m,'s/^  WAIT_WRITE_AFTER_READ : true;/  WAIT_WRITE_AFTER_READ : false;/'))

# verifiers
# A fault search runs on one thread, so that its trace is a shortest one.
$(BUILD)/fault_%.c: RUMUR_THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Passing runs must end with "No error found" inside the time limit. A run
# that is cut by the limit fails, because a partial search proves nothing.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f 'elapsed %e s' -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  rc=$$?; cat $(BUILD)/$*.time >> $(BUILD)/$*.log; \
	  grep -v 'further liveness' $(BUILD)/$*.log | tail -8; \
	  test $$rc -eq 0 && grep -q 'No error found' $(BUILD)/$*.log
	touch $@

# faults
# Each variant removes one bypass or rule and must fail with its own message.
# A same-line fault in the message model is caught by the order check at the
# command, or by the data check if that order is legal.
FAULTS = fault_issue_clear fault_count_issue fault_count_once \
  fault_row_discard fault_allocate_compare \
  fault_broadcast_check fault_no_forcing fault_force_unschedulable \
  fault_read_after_write fault_write_after_read

EXPECT_fault_issue_clear = names a live\|names live
EXPECT_fault_count_issue = read count matches the reads it counts
EXPECT_fault_count_once = read count matches the reads it counts
EXPECT_fault_row_discard = ACT to an open bank\|RD to a closed bank
EXPECT_fault_allocate_compare = every older conflicting request is waited on
EXPECT_fault_broadcast_check = row-hit bits match the open-row table
EXPECT_fault_no_forcing = oldest entry waits too long
EXPECT_fault_force_unschedulable = deadlock
EXPECT_fault_read_after_write = passed an older request\|latest older write
EXPECT_fault_write_after_read = passed an older request\|latest older write

faults: $(FAULTS:%=$(BUILD)/%.bin)
	@status=0; \
	$(foreach f,$(FAULTS),\
	  timeout $(TIME_LIMIT) $(BUILD)/$(f).bin > $(BUILD)/$(f).log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q '$(EXPECT_$(f))' $(BUILD)/$(f).log; then \
	    echo "$(f): failed as expected"; \
	  else \
	    echo "$(f): did not fail with '$(EXPECT_$(f))' (exit $$rc)"; status=1; \
	  fi;) \
	exit $$status

clean:
	rm -rf $(BUILD)
