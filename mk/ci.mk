# CONTINUOUS INTEGRATION
# The README's test command. The sign-off command's function checks run
# beside the flow through global placement, which is followed by the
# constraint, floorplan and scan checks and the early sign-off run. Each part
# writes its log and its result to $(CI_LOGS), and the log is printed with
# the part's time when it ends. The whole fails when a part fails or did not
# run.
SIGNOFF_CONFIG := signoff/mousehole_fec.toml
CI_LOGS := $(BUILD)/ci
CI_PARTS := function flow check early

# THREADS
# NUM_CORES is shared between the two sides. The function checks spend
# most of their time in two single-thread Yosys runs of the mutant proofs,
# and the flow in global placement, whose resizer runs on one thread.
CI_FUNCTION_CORES ?= $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
CI_FLOW_CORES ?= $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - $(CI_FUNCTION_CORES) : 1 )))

.PHONY: test signoff-function ci-function ci-flow

test:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function & \
	$(MAKE) --no-print-directory ci-flow; \
	wait; \
	failed=""; \
	for part in $(CI_PARTS); do \
	  [ "$$(cat $(CI_LOGS)/$$part.result 2>/dev/null)" = PASS ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL in $$(( $$(date +%s) - start )) s:$$failed"; exit 1; fi; \
	echo "CI PASS in $$(( $$(date +%s) - start )) s"

# The bench runs, their line and branch coverage, and the mutants of the draw
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# One part: make arguments $(1) at $(2) threads, logged as $(3). The flow's
# own Makefile is not safe for parallel make, so a part runs one job at a
# time unless $(1) asks for more.
define ci_part
	@start=$$(date +%s); result=PASS; \
	$(MAKE) --no-print-directory -j 1 $(1) NUM_CORES=$(2) > $(CI_LOGS)/$(3).log 2>&1 || result=FAIL; \
	cat $(CI_LOGS)/$(3).log; \
	echo "CI PART $$result $(3) in $$(( $$(date +%s) - start )) s at NUM_CORES=$(2)"; \
	echo $$result > $(CI_LOGS)/$(3).result
endef

ci-function:
	$(call ci_part,signoff-function,$(CI_FUNCTION_CORES),function)

# On the placed database the four modes' constraint checks run side by side,
# each on one thread, then the early sign-off run. Neither runs without it.
ci-flow:
	$(call ci_part,flow-global-place,$(CI_FLOW_CORES),flow)
	@[ "$$(cat $(CI_LOGS)/flow.result)" = PASS ] || { echo "CI PART check and early not run: no placed database"; exit 0; }; \
	$(MAKE) --no-print-directory ci-placed

.PHONY: ci-placed
ci-placed:
	$(call ci_part,-k -j $(CI_FLOW_CORES) flow-check,1,check)
	$(call ci_part,flow-early,$(CI_FLOW_CORES),early)
