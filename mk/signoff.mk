# SIGN-OFF
# `make signoff` builds the block from its sources to GDS in $(BUILD)/flow,
# runs the sign-off command with every group on it, then the project's own
# checks of what the command does not measure. It takes hours and runs
# outside CI. The command and the own checks each run when the other
# misses, and the target fails when any of them fails.
SIGNOFF_OUT := $(BUILD)/signoff/mousehole_fec
OWN_CHECKS := power-on scan-shift clock-targets clock-layers check-cells idle-power handoff-check occ-netlist

.PHONY: signoff signoff-build signoff-run signoff-own clock-targets clock-layers

signoff: signoff-build
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# BUILD TO GDS
signoff-build:
	$(MAKE) --no-print-directory flow-place
	$(MAKE) --no-print-directory flow-cts
	$(MAKE) --no-print-directory flow-route
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory handoff

# THE COMMAND
# OPEN passes here: what fails is on signoff/pending with its figure. A
# release build passes SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  -D results=$(FLOW_RESULTS) 2>&1 | tee $(BUILD)/signoff_run.log
	tail -1 $(BUILD)/signoff_run.log | grep -E "^SIGNOFF (PASS|OPEN)"

# OWN CHECKS
signoff-own:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check IDLE_POWER_SPEF=$(FLOW_RESULTS)/6_final.spef || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# Insertion delay and skew of the fast clocks, and the cfg/tx pair, at
# both corners on the final database, with the flow's extracted parasitics.
clock-targets:
	missed=""; \
	for corner in slow fast; do \
	  log=$(FLOW_REPORTS)/clock_targets_$$corner.log; \
	  $(FLOW_ENV) CORNER=$$corner CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef $(OPENROAD) -exit flow/clock_report.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E "^(CLOCK|PAIR)" $$log; \
	  grep -q "^CLOCK TARGETS MET at $$corner" $$log || missed="$$missed $$corner"; \
	done; \
	if [ -n "$$missed" ]; then echo "Clock targets missed at:$$missed"; exit 1; fi

# The clock nets that drive no register on the clock layers of the final
# database, then the same check on a copy with two of them moved onto M2,
# which it must reject.
clock-layers:
	log=$(FLOW_REPORTS)/clock_layers.log; \
	$(FLOW_ENV) LAYERS_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD) -exit flow/check_clock_layers.tcl > $$log 2>&1 \
	  || { grep -E "FLW-09|^LAYERS" $$log; exit 1; }; \
	grep -E "^(LAYERS|CLOCK LAYERS)" $$log
	log=$(FLOW_REPORTS)/clock_layers_bad.log; \
	if $(FLOW_ENV) LAYERS_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD) -exit tests/cases/clock_layers_m2.tcl \
	  > $$log 2>&1; then echo "The clock layer check passed a bad input"; exit 1; fi; \
	for net in $$(awk '/^FAULT/ { print $$2 }' $$log); do \
	  grep "FLW-0996\] $$net runs" $$log || { echo "The clock layer check passed $$net"; exit 1; }; \
	done; \
	grep "FLW-0998" $$log || { echo "The clock layer check failed for another reason"; exit 1; }

# DIAGNOSIS
# Not checks, and not part of make signoff. The latest clock path of each
# fast domain split by stage, and the hold buffers by class at the tree,
# global route and final stages.
.PHONY: clock-path hold-buffers
clock-path:
	for corner in slow fast; do \
	  log=$(FLOW_REPORTS)/clock_path_$$corner.log; \
	  $(FLOW_ENV) CORNER=$$corner CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef $(OPENROAD) -exit flow/clock_path.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E "^(PATH|STAGE)" $$log; \
	done

hold-buffers:
	for stage in 4_cts 5_1_grt 6_final; do \
	  log=$(FLOW_REPORTS)/hold_buffers_$$stage.log; \
	  $(FLOW_ENV) HOLD_ODB=$(FLOW_RESULTS)/$$stage.odb $(OPENROAD) -exit flow/hold_buffers.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo $$stage; grep "^HOLD" $$log; \
	done
