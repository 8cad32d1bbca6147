# MODEL CHECKING
# A run compiles one model with some of its constants replaced (EDIT, as
# NAME=VALUE pairs) and runs the checker. A run without CATCH must find no
# error. A run with CATCH is a seeded fault or an undersized setting, and it
# must stop on one of the checks that CATCH names, separated by semicolons.
# The first check that a multithreaded search meets can change with the
# model, so a fault lists every check that belongs to it.

MODEL_DIR := formal
MODEL_BUILD := build/formal
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --colour off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# The message model ends each run in a state that loops on itself, so a
# deadlock is a state with no rule enabled. The pipeline model restarts after
# each run, so there a deadlock is a state that every input leaves unchanged.
vmu_messages_DEADLOCK := stuck
vmu_pipeline_DEADLOCK := stuttering

# MESSAGE MODEL
vmu_messages_MODEL := vmu_messages

vmu_messages_FAULTS := 1 2 3 4 5 6 7 8 9 10
vmu_messages_FAULT_1 := accesses to one word out of acceptance order;load data differs from the last earlier store
vmu_messages_FAULT_2 := load beat out of acceptance order;descriptor for a slot still in use
vmu_messages_FAULT_3 := element into a full receive FIFO;receive credits conserved
vmu_messages_FAULT_4 := load data differs from the last earlier store;slot freed while one of its elements is in flight
vmu_messages_FAULT_5 := queue credits conserved;queue credit beyond the queue depth
vmu_messages_FAULT_6 := slots conserved;slot reallocated before its last beat was taken
vmu_messages_FAULT_7 := slot written by a load that does not own it;element written twice
vmu_messages_FAULT_8 := deadlock;descriptor for a slot still in use
vmu_messages_FAULT_9 := deadlock
vmu_messages_FAULT_10 := load data differs from the last earlier store

# PIPELINE MODEL
vmu_pipeline_MODEL := vmu_pipeline

vmu_pipeline_FAULTS := 1 2 3 4 5 6 7
vmu_pipeline_FAULT_1 := drain held back after a cycle with ld_ready high
vmu_pipeline_FAULT_2 := output buffer overflow, a beat is lost
vmu_pipeline_FAULT_3 := queue credits conserved;deadlock
vmu_pipeline_FAULT_4 := buffer row read in the cycle it is written
vmu_pipeline_FAULT_5 := load beat out of acceptance order;descriptor for a slot still in use
vmu_pipeline_FAULT_6 := receive credits conserved;receive credit beyond the FIFO depth
vmu_pipeline_FAULT_7 := deadlock

# The same pipeline with credits for whole loops, and one credit short of
# each loop.
vmu_pipeline_loops_MODEL := vmu_pipeline
vmu_pipeline_loops_EDIT := QUEUE_DEPTH=4 RECV_DEPTH=5 LOOP_SIZED=1

vmu_pipeline_short_queue_MODEL := vmu_pipeline
vmu_pipeline_short_queue_EDIT := QUEUE_DEPTH=3 RECV_DEPTH=5 LOOP_SIZED=1
vmu_pipeline_short_queue_CATCH := group waits for a queue credit

vmu_pipeline_short_fifo_MODEL := vmu_pipeline
vmu_pipeline_short_fifo_EDIT := QUEUE_DEPTH=4 RECV_DEPTH=4 LOOP_SIZED=1
vmu_pipeline_short_fifo_CATCH := load waits for a receive credit;backlog at a bank;two elements for one buffer SRAM in a cycle

# RUN LIST
define MODEL_FAULT_RUNS
$(foreach n,$($(1)_FAULTS),$(eval $(1)_fault$(n)_MODEL := $(1))$(eval $(1)_fault$(n)_EDIT := MUTANT=$(n))$(eval $(1)_fault$(n)_CATCH := $($(1)_FAULT_$(n))))
endef
$(eval $(call MODEL_FAULT_RUNS,vmu_messages))
$(eval $(call MODEL_FAULT_RUNS,vmu_pipeline))

MODEL_RUNS := vmu_messages vmu_pipeline vmu_pipeline_loops \
  $(foreach n,$(vmu_messages_FAULTS),vmu_messages_fault$(n)) \
  $(foreach n,$(vmu_pipeline_FAULTS),vmu_pipeline_fault$(n)) \
  vmu_pipeline_short_queue vmu_pipeline_short_fifo

.PHONY: model model-tool
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.done)

# Each checker runs MODEL_THREADS threads, so the runs go one at a time.
.NOTPARALLEL: model
.SECONDARY: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).m $(MODEL_BUILD)/$(r).c $(MODEL_BUILD)/$(r).checker)

model-tool:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

# ONE RUN
# An edit that finds no such constant fails, so that a renamed constant can
# not quietly leave a run checking the plain model.
define MODEL_RUN
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_MODEL).m $(MODEL_DIR)/model.mk
	@mkdir -p $$(@D)
	@cp $$< $$@.edit
	@for edit in $($(1)_EDIT); do \
	  name=$$$${edit%%=*}; value=$$$${edit#*=}; \
	  sed -i "s/^  $$$$name: [0-9]*;/  $$$$name: $$$$value;/" $$@.edit; \
	  grep -q "^  $$$$name: $$$$value;" $$@.edit || { echo "model: no constant $$$$name in $$<" >&2; rm -f $$@.edit; exit 1; }; \
	done
	@mv $$@.edit $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m | model-tool
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection $($($(1)_MODEL)_DEADLOCK) --output $$@ $$<

$(MODEL_BUILD)/$(1).checker: $(MODEL_BUILD)/$(1).c
	$(CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).done: $(MODEL_BUILD)/$(1).checker
	@log=$(MODEL_BUILD)/$(1).log; status=0; \
	timeout $(MODEL_SECONDS) $$< > $$$$log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	size="$$$$(grep -a 'rules fired in' $$$$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	if [ -z '$($(1)_CATCH)' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -a -q 'No error found' $$$$log; then \
	    grep -a -A2 'error trace for' $$$$log >&2; \
	    echo "model: $(1) failed (status $$$$status), see $$$$log" >&2; exit 1; fi; \
	  echo "model: $(1) passed, $$$$size"; \
	else \
	  echo '$($(1)_CATCH)' | tr ';' '\n' > $(MODEL_BUILD)/$(1).checks; \
	  check="$$$$(grep -a -A2 'error trace for' $$$$log | grep -F -f $(MODEL_BUILD)/$(1).checks | sed 's/^[[:space:]]*//')"; \
	  if [ $$$$status -ne 1 ] || [ -z "$$$$check" ]; then \
	    echo "model: $(1) not caught by '$($(1)_CATCH)' (status $$$$status), see $$$$log" >&2; exit 1; fi; \
	  echo "model: $(1) caught: $$$$check"; \
	fi
	@touch $$@
endef
$(foreach r,$(MODEL_RUNS),$(eval $(call MODEL_RUN,$(r))))
