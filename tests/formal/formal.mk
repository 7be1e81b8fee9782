FORMAL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_DIR)../..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_EXE ?= sby

# each proof, as file/task where a unit has a task for each queue depth
GATING_PROOFS = queue_gating/q64 queue_gating/q256 timing_equivalence collar_gating/collar_q64 \
  collar_gating/collar_q256 collar_gating/control_q64 collar_gating/control_q256

# reference of the timers' equivalence: bank_timing of release 1.2, taken
# from the history and renamed
TIMING_RELEASE = 8947283
FORMAL_RELEASE = $(FORMAL_BUILD)/release

.PHONY: check-gating-proofs test-gating-proofs timing-release

timing-release:
	@mkdir -p $(FORMAL_RELEASE)
	@command -v git > /dev/null || { echo "timing-release: git is needed to read release 1.2"; exit 1; }
	@git -C $(FORMAL_ROOT) rev-parse --git-dir > /dev/null 2>&1 \
	  || { echo "timing-release: $(FORMAL_ROOT) is not a git checkout"; exit 1; }
	@git -C $(FORMAL_ROOT) cat-file -e $(TIMING_RELEASE):rtl/bank_timing.sv 2> /dev/null \
	  || { echo "timing-release: commit $(TIMING_RELEASE) (release 1.2) is missing, a full clone is needed"; exit 1; }
	git -C $(FORMAL_ROOT) show $(TIMING_RELEASE):rtl/bank_timing.sv \
	  | sed 's/^module bank_timing$$/module bank_timing_release/' > $(FORMAL_RELEASE)/bank_timing_release.sv
	@grep -q '^module bank_timing_release$$' $(FORMAL_RELEASE)/bank_timing_release.sv \
	  || { echo "timing-release: the module of release 1.2 was not renamed"; exit 1; }

# The prover exits 0 only when the task passes, so a failed or undecided
# proof, or one that did not run or names no task of its file, fails the
# target. It reads the files of a proof from the folder it is started in.
check-gating-proofs: timing-release
	@mkdir -p $(FORMAL_BUILD)
	status=0; \
	for proof in $(GATING_PROOFS); do \
	  file=$${proof%%/*}; task=$${proof#$$file}; log=$(FORMAL_BUILD)/$$(echo $$proof | tr / _).log; \
	  (cd $(FORMAL_DIR) && FORMAL_RELEASE=$(FORMAL_RELEASE) $(FORMAL_EXE) -f --prefix $(FORMAL_BUILD)/$$file $$file.sby \
	    $${task#/}) > $$log 2>&1 || { status=1; echo "$$proof FAIL, see $$log"; }; \
	  grep ' DONE ' $$log || echo "$$proof: no verdict"; \
	done; \
	exit $$status

# bad inputs
# Each proof runs on an edited copy of one unit and must fail.
FORMAL_BROKEN = $(FORMAL_BUILD)/broken

# copy_broken: unit, sed expression, text that must appear afterwards
define copy_broken
@mkdir -p $(FORMAL_BROKEN)
sed '$(2)' $(FORMAL_ROOT)/rtl/$(1).sv > $(FORMAL_BROKEN)/$(1).sv
@grep -q -F '$(3)' $(FORMAL_BROKEN)/$(1).sv || { echo "test-gating-proofs: the edit of $(1) did not apply"; exit 1; }
endef

# run_broken: proof, unit, task or empty, and the line that the failure must print
# (the prover exits 2 on a counterexample)
define run_broken
sed -e 's|^\.\./\.\./rtl/$(2)\.sv|$(FORMAL_BROKEN)/$(2).sv|' -e 's|^\.\./\.\./|$(FORMAL_ROOT)/|' \
  -e 's|^\([a-z_]*\.sv\)$$|$(FORMAL_DIR)\1|' $(FORMAL_DIR)$(1).sby > $(FORMAL_BROKEN)/$(1)_$(2).sby
FORMAL_RELEASE=$(FORMAL_RELEASE) $(FORMAL_EXE) -f --prefix $(FORMAL_BROKEN)/$(1)_$(2) $(FORMAL_BROKEN)/$(1)_$(2).sby $(3) \
  > $(FORMAL_BROKEN)/$(1)_$(2)$(if $(3),_$(3)).log 2>&1; test $$? -eq 2
grep -F '$(4)' $(FORMAL_BROKEN)/$(1)_$(2)$(if $(3),_$(3)).log
endef

# the queue without refill_arrive, each timer's gate open while it stands at
# zero, the collar on the select instead of hold_requests, and the
# controller's select dropped in the last cycle of LEAVE
QUEUE_EDIT = s/ | refill_arrive | !rst_n)/ | !rst_n)/
QUEUE_EDITED = .enable(accept | pick | port_write | port_read | !rst_n)
TIMING_EDIT = s/(count_enable \& !zero_flag_q)/count_enable/
TIMING_EDITED = .enable(load[k] | count_enable | !rst_n)
COLLAR_EDIT = s/.enable(hold_requests | !rst_n)/.enable(bist_enable | !rst_n)/
COLLAR_EDITED = .enable(bist_enable | !rst_n)
CONTROL_EDIT = s/state_q == SETTLE_OUT \&\& wait_over) begin/state_q == LEAVE \&\& wait_over) begin/
CONTROL_EDITED = if (state_q == LEAVE && wait_over) begin

test-gating-proofs: timing-release
	$(call copy_broken,bank_queue,$(QUEUE_EDIT),$(QUEUE_EDITED))
	$(call run_broken,queue_gating,bank_queue,q64,failed assertion bank_queue.queue_held0)
	$(call run_broken,queue_gating,bank_queue,q256,failed assertion bank_queue.queue_held0)
	$(call copy_broken,bank_timing,$(TIMING_EDIT),$(TIMING_EDITED))
	$(call run_broken,timing_equivalence,bank_timing,,failed assertion timing_equivalence.outputs_equal0)
	$(call copy_broken,mbist_collar,$(COLLAR_EDIT),$(COLLAR_EDITED))
	$(call run_broken,collar_gating,mbist_collar,collar_q64,failed assertion mbist_collar.collar_held0)
	$(call run_broken,collar_gating,mbist_collar,collar_q256,failed assertion mbist_collar.collar_held0)
	$(call copy_broken,mbist_ctrl,$(CONTROL_EDIT),$(CONTROL_EDITED))
	$(call run_broken,collar_gating,mbist_ctrl,control_q64,failed assertion mbist_ctrl.quiet_held0)
	$(call run_broken,collar_gating,mbist_ctrl,control_q256,failed assertion mbist_ctrl.quiet_held0)
