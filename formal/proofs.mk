# RELEASE 2.0 PROOFS
# Each task of formal/r20/mutants.sby proves properties of the unmodified
# 2.0 RTL with sby, as a full proof (k-induction or PDR). A task passes only
# when sby ends in PASS within PROOF_SECONDS, so a failed, undecided or
# timed-out proof fails the target. The tasks run one at a time, one solver
# thread each.

PROOF_DIR     := formal/r20
PROOF_BUILD   := build/formal_r20
PROOF_SECONDS := 300
PROOF_TASKS   := group_lanes queue_return queue_credits elem_read

.PHONY: proofs-r20 proofs-r20-faults

proofs-r20: $(PROOF_TASKS:%=$(PROOF_BUILD)/%.proved)

.NOTPARALLEL: proofs-r20 proofs-r20-faults

PROOF_SOURCES := $(wildcard $(PROOF_DIR)/*.sv $(PROOF_DIR)/*.v $(PROOF_DIR)/*.sby) \
  r20/rtl/vmu_pkg.sv rtl/vmu_clock_gate.sv r20/rtl/vmu_addr_gen.sv r20/rtl/vmu_bank_queue.sv \
  r20/rtl/vmu_return.sv r20/rtl/vmu_elem_buffer.sv

# sby reads its files relative to the folder it starts in, and the build
# folder is a link, so the work folder is given as an absolute path.
$(PROOF_BUILD)/%.proved: $(PROOF_SOURCES) formal/proofs.mk
	@mkdir -p $(@D)
	@rm -f $@
	@log=$(abspath $(PROOF_BUILD))/$*.log; status=0; start=$$(date +%s); \
	(cd $(PROOF_DIR) && timeout $(PROOF_SECONDS) sby -f -d $(abspath $(PROOF_BUILD))/$* mutants.sby $*) > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "proofs: $* ran past $(PROOF_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$log; then \
	  grep -E 'Assert failed|failed assertion|ERROR' $$log | head -n 5 >&2; \
	  echo "proofs: $* not proved (status $$status), see $$log" >&2; exit 1; fi; \
	echo "proofs: $* proved in $$seconds s"
	@touch $@

# FAULTS
# Each fault edits a copy of the RTL in the build folder, and the named task
# must then fail on one of the listed assertions. The copies keep the
# repository's folder layout, so that the sby file reads them unchanged. In
# the copy every task runs on smtbmc to 24 steps (or the fault's DEPTH), because a failed induction
# step is no counterexample and PDR's traces can not be read back on the
# models with a formal clock. Only a base case failure counts.
PROOF_FAULTS := lane_twice decode_before_take short_credit_loop lost_queue_credit \
  inflight_without_issue output_without_beat slot_busy_at_reset

lane_twice_TASK := group_lanes
lane_twice_FILE := r20/rtl/vmu_addr_gen.sv
lane_twice_EDIT := s/{source_index\[5:2\], 2'(lane)}/{source_index[5:2], 2'(lane \/ 2)}/
lane_twice_CATCH := group_lanes_differ

decode_before_take_TASK := group_lanes
decode_before_take_FILE := r20/rtl/vmu_addr_gen.sv
decode_before_take_EDIT := 0,/decode_valid_q <= 1'b0;/s//decode_valid_q <= 1'b1;/
decode_before_take_CATCH := decode_slot_after_take

short_credit_loop_TASK := queue_return
short_credit_loop_FILE := r20/rtl/vmu_bank_queue.sv
short_credit_loop_EDIT := s/receive_credits <= CREDIT_WIDTH'(RECV_DEPTH);/receive_credits <= CREDIT_WIDTH'(RECV_DEPTH - 4);/
short_credit_loop_CATCH := queue_issues|queue_receive_credits

lost_queue_credit_TASK := queue_credits
lost_queue_credit_FILE := r20/rtl/vmu_bank_queue.sv
lost_queue_credit_EDIT := s/queue_credit <= issue;/queue_credit <= 1'b0;/
lost_queue_credit_CATCH := queue_credit_left|credits_conserved

inflight_without_issue_TASK := elem_read
inflight_without_issue_FILE := r20/rtl/vmu_elem_buffer.sv
inflight_without_issue_EDIT := s/inflight_valid <= issue;/inflight_valid <= 1'b1;/
inflight_without_issue_CATCH := lanes_after_read|data_taken_after_issue
inflight_without_issue_DEPTH := 10

output_without_beat_TASK := elem_read
output_without_beat_FILE := r20/rtl/vmu_elem_buffer.sv
output_without_beat_EDIT := s/assign output_load = output_free \& (~skid_empty | inflight_valid);/assign output_load = output_free;/
output_without_beat_CATCH := data_taken_after_issue
output_without_beat_DEPTH := 10

slot_busy_at_reset_TASK := elem_read
slot_busy_at_reset_FILE := r20/rtl/vmu_elem_buffer.sv
slot_busy_at_reset_EDIT := s/      occupied <= '0;/      occupied <= 8'h02;/
slot_busy_at_reset_CATCH := occupied_after_fill|current_after_fill
slot_busy_at_reset_DEPTH := 10

proofs-r20-faults: $(PROOF_FAULTS:%=$(PROOF_BUILD)/faults/%.caught)

# An edit that changes nothing fails, so that a changed RTL line can not
# quietly leave a fault run proving the plain design.
define PROOF_FAULT
$(PROOF_BUILD)/faults/$(1).caught: $(PROOF_SOURCES) formal/proofs.mk
	@rm -rf $(PROOF_BUILD)/faults/$(1) && mkdir -p $(PROOF_BUILD)/faults/$(1)
	@cp --parents $(PROOF_SOURCES) $(PROOF_BUILD)/faults/$(1)/
	@sed -i "$($(1)_EDIT)" $(PROOF_BUILD)/faults/$(1)/$($(1)_FILE)
	@sed -i -e 's/abc pdr/smtbmc yices/' -e 's/depth [0-9]*/depth $(or $($(1)_DEPTH),24)/' $(PROOF_BUILD)/faults/$(1)/$(PROOF_DIR)/mutants.sby
	@grep -q '^$($(1)_TASK): depth' $(PROOF_BUILD)/faults/$(1)/$(PROOF_DIR)/mutants.sby || sed -i 's/^mode prove$$$$/mode prove\n$($(1)_TASK): depth $(or $($(1)_DEPTH),24)/' $(PROOF_BUILD)/faults/$(1)/$(PROOF_DIR)/mutants.sby
	@! cmp -s $($(1)_FILE) $(PROOF_BUILD)/faults/$(1)/$($(1)_FILE) || { echo "proofs: fault $(1) edits nothing in $($(1)_FILE)" >&2; exit 1; }
	@log=$(abspath $(PROOF_BUILD))/faults/$(1).log; status=0; \
	(cd $(PROOF_BUILD)/faults/$(1)/$(PROOF_DIR) && timeout $(PROOF_SECONDS) sby -f -d $(abspath $(PROOF_BUILD))/faults/$(1)/work mutants.sby $($(1)_TASK)) > $$$$log 2>&1 || status=$$$$?; \
	check="$$$$(grep -E 'basecase: .*Assert failed in' $$$$log | grep -E '$($(1)_CATCH)' | head -n 1 | sed 's/^.*Assert failed in //')"; \
	if [ $$$$status -ne 2 ] || [ -z "$$$$check" ]; then \
	  echo "proofs: fault $(1) not caught by '$($(1)_CATCH)' (status $$$$status), see $$$$log" >&2; exit 1; fi; \
	echo "proofs: fault $(1) caught: $$$$check"
	@touch $$@
endef
$(foreach f,$(PROOF_FAULTS),$(eval $(call PROOF_FAULT,$(f))))

# RELEASE 2.1 PROOFS
# The same tasks and faults on the 2.1 RTL, from formal/r21/mutants.sby,
# which reads the 2.0 property modules. The address generator's payload
# has a gated clock in 2.1, so group_lanes runs on the formal clock as the
# other tasks do; without it every flop would load at each step and the
# gate would go unchecked. The tasks after release 2.0's four cover the
# mutant survivors of release 2.1, with property modules of their own in
# formal/r21.
R21_PROOF_DIR   := formal/r21
R21_PROOF_BUILD := build/formal_r21
R21_PROOF_TASKS := $(PROOF_TASKS) drain_written slot_count

.PHONY: proofs-r21 proofs-r21-faults proofs-r21-survivors

proofs-r21: $(R21_PROOF_TASKS:%=$(R21_PROOF_BUILD)/%.proved)

# The row order of the drain's completions (current_hit) is not proved:
# row_order's induction step did not finish, so these tasks stay out of
# proofs-r21 and run on their own, with more time for row_order.
R21_SURVIVOR_TASKS := return_payload row_order

proofs-r21-survivors: $(R21_SURVIVOR_TASKS:%=$(R21_PROOF_BUILD)/%.proved)

$(R21_PROOF_BUILD)/row_order.proved: PROOF_SECONDS := 900

.NOTPARALLEL: proofs-r21 proofs-r21-faults proofs-r21-survivors

R21_PROOF_SOURCES := $(wildcard $(R21_PROOF_DIR)/*.sby $(R21_PROOF_DIR)/*.sv $(R21_PROOF_DIR)/*.v) \
  $(wildcard $(PROOF_DIR)/*.sv $(PROOF_DIR)/*.v) \
  r20/rtl/vmu_pkg.sv rtl/vmu_clock_gate.sv r21/rtl/vmu_addr_gen.sv r21/rtl/vmu_bank_queue.sv \
  r21/rtl/vmu_return.sv r21/rtl/vmu_elem_buffer.sv

$(R21_PROOF_BUILD)/%.proved: $(R21_PROOF_SOURCES) formal/proofs.mk
	@mkdir -p $(@D)
	@rm -f $@
	@log=$(abspath $(R21_PROOF_BUILD))/$*.log; status=0; start=$$(date +%s); \
	(cd $(R21_PROOF_DIR) && timeout $(PROOF_SECONDS) sby -f -d $(abspath $(R21_PROOF_BUILD))/$* mutants.sby $*) > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "proofs: $* ran past $(PROOF_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$log; then \
	  grep -E 'Assert failed|failed assertion|ERROR' $$log | head -n 5 >&2; \
	  echo "proofs: $* not proved (status $$status), see $$log" >&2; exit 1; fi; \
	echo "proofs: $* proved in $$seconds s"
	@touch $@

# The 2.0 faults, each edit applied to the 2.1 copy of its file, and the
# faults of the 2.1 tasks
R21_PROOF_FAULTS := $(PROOF_FAULTS) beat_done_at_fill slots_from_nine

beat_done_at_fill_TASK := drain_written
beat_done_at_fill_FILE := r21/rtl/vmu_elem_buffer.sv
beat_done_at_fill_EDIT := s/assign filled_position.done = done_fill\[3:0\];/assign filled_position.done = 4'b1111;/
beat_done_at_fill_CATCH := read_after_write|current_written
beat_done_at_fill_DEPTH := 12

slots_from_nine_TASK := slot_count
slots_from_nine_FILE := r21/rtl/vmu_addr_gen.sv
slots_from_nine_EDIT := s/SLOT_RESET = SLOT_WIDTH'(SLOTS);/SLOT_RESET = SLOT_WIDTH'(SLOTS + 1);/
slots_from_nine_CATCH := slots_conserved|fill_slot_free
slots_from_nine_DEPTH := 12

proofs-r21-faults: $(R21_PROOF_FAULTS:%=$(R21_PROOF_BUILD)/faults/%.caught)

define R21_PROOF_FAULT
$(R21_PROOF_BUILD)/faults/$(1).caught: $(R21_PROOF_SOURCES) formal/proofs.mk
	@rm -rf $(R21_PROOF_BUILD)/faults/$(1) && mkdir -p $(R21_PROOF_BUILD)/faults/$(1)
	@cp --parents $(R21_PROOF_SOURCES) $(R21_PROOF_BUILD)/faults/$(1)/
	@sed -i "$($(1)_EDIT)" $(R21_PROOF_BUILD)/faults/$(1)/$(subst r20/rtl/,r21/rtl/,$($(1)_FILE))
	@sed -i -e 's/abc pdr/smtbmc yices/' -e 's/depth [0-9]*/depth $(or $($(1)_DEPTH),24)/' $(R21_PROOF_BUILD)/faults/$(1)/$(R21_PROOF_DIR)/mutants.sby
	@grep -q '^$($(1)_TASK): depth' $(R21_PROOF_BUILD)/faults/$(1)/$(R21_PROOF_DIR)/mutants.sby || sed -i 's/^mode prove$$$$/mode prove\n$($(1)_TASK): depth $(or $($(1)_DEPTH),24)/' $(R21_PROOF_BUILD)/faults/$(1)/$(R21_PROOF_DIR)/mutants.sby
	@! cmp -s $(subst r20/rtl/,r21/rtl/,$($(1)_FILE)) $(R21_PROOF_BUILD)/faults/$(1)/$(subst r20/rtl/,r21/rtl/,$($(1)_FILE)) || { echo "proofs: fault $(1) edits nothing in $(subst r20/rtl/,r21/rtl/,$($(1)_FILE))" >&2; exit 1; }
	@log=$(abspath $(R21_PROOF_BUILD))/faults/$(1).log; status=0; \
	(cd $(R21_PROOF_BUILD)/faults/$(1)/$(R21_PROOF_DIR) && timeout $(PROOF_SECONDS) sby -f -d $(abspath $(R21_PROOF_BUILD))/faults/$(1)/work mutants.sby $($(1)_TASK)) > $$$$log 2>&1 || status=$$$$?; \
	check="$$$$(grep -E 'basecase: .*Assert failed in' $$$$log | grep -E '$($(1)_CATCH)' | head -n 1 | sed 's/^.*Assert failed in //')"; \
	if [ $$$$status -ne 2 ] || [ -z "$$$$check" ]; then \
	  echo "proofs: fault $(1) not caught by '$($(1)_CATCH)' (status $$$$status), see $$$$log" >&2; exit 1; fi; \
	echo "proofs: fault $(1) caught: $$$$check"
	@touch $$@
endef
$(foreach f,$(R21_PROOF_FAULTS),$(eval $(call R21_PROOF_FAULT,$(f))))
