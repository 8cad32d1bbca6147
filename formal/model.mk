# MODEL CHECKING
# Each model is compiled to a checker and run once as written, where it must
# find no error, and once for each seeded fault, where it must stop on one of
# the named checks. A run past MODEL_SECONDS fails.

MODEL_DIR := formal
MODEL_BUILD := build/formal
MODEL_NAMES := vmu_messages vmu_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --colour off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# The message model ends each run in a state that loops on itself, so a
# deadlock is a state with no rule enabled. The pipeline model restarts after
# each run, so there a deadlock is a state that every input leaves unchanged.
vmu_messages_DEADLOCK := stuck
vmu_pipeline_DEADLOCK := stuttering

# SEEDED FAULTS
# Each fault names the checks that may stop it, separated by semicolons.
# Which of them a multithreaded search meets first can change with the model.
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

vmu_pipeline_FAULTS := 1 2 3 4 5 6 7
vmu_pipeline_FAULT_1 := drain held back after a cycle with ld_ready high
vmu_pipeline_FAULT_2 := output buffer overflow, a beat is lost
vmu_pipeline_FAULT_3 := queue credits conserved;deadlock
vmu_pipeline_FAULT_4 := buffer row read in the cycle it is written
vmu_pipeline_FAULT_5 := load beat out of acceptance order;descriptor for a slot still in use
vmu_pipeline_FAULT_6 := receive credits conserved;receive credit beyond the FIFO depth
vmu_pipeline_FAULT_7 := deadlock

MODEL_PASSES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
MODEL_CATCHES := $(foreach m,$(MODEL_NAMES),$(foreach n,$($(m)_FAULTS),$(MODEL_BUILD)/faults/$(m)_$(n).caught))

.PHONY: model model-tool
model: $(MODEL_PASSES) $(MODEL_CATCHES)

# Each checker runs MODEL_THREADS threads, so the runs go one at a time.
.NOTPARALLEL: model
.SECONDARY: $(MODEL_PASSES:.pass=.c) $(MODEL_PASSES:.pass=.checker) \
  $(MODEL_CATCHES:.caught=.m) $(MODEL_CATCHES:.caught=.c) $(MODEL_CATCHES:.caught=.checker)

model-tool:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

# CHECKERS
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk | model-tool
	@mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -a -A2 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model: $* failed (status $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model: $* passed, $$(grep -a 'rules fired in' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	@touch $@

# The fault number replaces the MUTANT constant. A fault passes only when its
# checker stops on one of the named checks, not on another one or a crash.
define MODEL_FAULT
$(MODEL_BUILD)/faults/$(1)_$(2).m: $(MODEL_DIR)/$(1).m $(MODEL_DIR)/model.mk
	@mkdir -p $$(@D)
	sed 's/^  MUTANT: 0; /  MUTANT: $(2); /' $$< > $$@
	@grep -q '^  MUTANT: $(2); ' $$@ || { echo "model: no MUTANT constant in $$<" >&2; rm -f $$@; exit 1; }

$(MODEL_BUILD)/faults/$(1)_$(2).c: $(MODEL_BUILD)/faults/$(1)_$(2).m | model-tool
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection $($(1)_DEADLOCK) --output $$@ $$<

$(MODEL_BUILD)/faults/$(1)_$(2).caught: $(MODEL_BUILD)/faults/$(1)_$(2).checker
	@status=0; timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/faults/$(1)_$(2).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) fault $(2) ran past $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	echo '$($(1)_FAULT_$(2))' | tr ';' '\n' > $(MODEL_BUILD)/faults/$(1)_$(2).checks; \
	check=$$$$(grep -a -A2 'error trace for' $(MODEL_BUILD)/faults/$(1)_$(2).log | grep -F -f $(MODEL_BUILD)/faults/$(1)_$(2).checks | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -ne 1 ] || [ -z "$$$$check" ]; then \
	  echo "model: $(1) fault $(2) not caught by '$($(1)_FAULT_$(2))' (status $$$$status)" >&2; exit 1; fi; \
	echo "model: $(1) fault $(2) caught: $$$$check"
	@touch $$@
endef
$(foreach m,$(MODEL_NAMES),$(foreach n,$($(m)_FAULTS),$(eval $(call MODEL_FAULT,$(m),$(n)))))
