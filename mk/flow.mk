# FLOW
# OpenROAD-flow-scripts on ASAP7, with the project's hooks in flow/. Stages
# write their databases under $(BUILD)/flow, and make restarts from the
# first stage whose inputs changed.
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mousehole_fec/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/mousehole_fec/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/mousehole_fec/base
FLOW_PLAN := $(FLOW_WORK)/floorplan

# The platform sets its own list of cells not to use, so the list is given
# on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES)
FLOW_ENV = MOUSEHOLE_ROOT=$(CURDIR) MOUSEHOLE_FLOORPLAN=$(FLOW_PLAN)/floorplan.tcl \
  FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: flow-synth flow-plan flow-floorplan flow-global-place flow-place flow-cts
.PHONY: flow-clock-report flow-check flow-check-bad flow-early flow-ci flow-picture flow-clean
.PHONY: flow-cts-repair flow-route flow-eco flow-final flow-gds

# SYNTHESIS
flow-synth:
	$(ORFS) synth

# FLOORPLAN
# The die and the macro and pin sites follow the synthesized area.
flow-plan: flow-synth
	python3 flow/floorplan.py --reports $(FLOW_REPORTS) --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(FLOW_PLAN)

flow-floorplan: flow-plan
	$(ORFS) floorplan

# PLACEMENT
flow-global-place: flow-floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS) place

# CLOCK TREE
# Trunks, roots, leaf gate copies and the tree below the root gates are
# built by flow/clock_trunk.tcl, and balanced by flow/clock_balance.tcl.
# Timing is then repaired at both corners in a step of its own, whose
# database becomes the stage's result.
flow-cts: flow-place
	$(ORFS) do-4_1_cts
	$(MAKE) --no-print-directory flow-cts-repair

flow-cts-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	grep "^REPAIR" $(FLOW_LOGS)/4_2_cts_repair.log
	cp $(FLOW_RESULTS)/4_2_cts_repair.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/4_2_cts_repair.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(MAKE) --no-print-directory flow-clock-report

# ROUTING
# Each step starts from the database that the step before it saved, so a
# changed step is run again with its followers only.
flow-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell
	$(MAKE) --no-print-directory flow-eco

# ECO
# flow/eco_repair.tcl repairs what routing left on the routed database, with
# the parasitics that flow/eco_extract.tcl extracts in a session of its own:
# port buffers, clock pin slew, signal slew, setup and hold, then a global
# route. flow/eco_route.tcl routes the whole block again in detail on it and
# fills. The result becomes the stage's 5_route.odb, from which the final
# database and the GDS are made. flow/eco_route_held_wires.tcl, which holds the
# clock wires that drive no register while the rest is routed, is not part of
# the build.
flow-eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	grep -E "^ECO|FLW-098" $(FLOW_LOGS)/5_4_eco_repair.log
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco_repaired.sdc $(FLOW_RESULTS)/5_route.sdc

# FINAL DATABASE AND GDS
# The fake macros have no layout, so the merge allows their cells to stay
# empty (GDS_ALLOW_EMPTY in flow/config.mk).
flow-final:
	$(ORFS) do-finish
	$(ORFS) do-gds

flow-clock-report:
	for corner in slow fast; do \
	  $(FLOW_ENV) CORNER=$$corner CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb $(OPENROAD) -exit flow/clock_report.tcl \
	    > $(FLOW_REPORTS)/clock_report_$$corner.log 2>&1 || { tail -20 $(FLOW_REPORTS)/clock_report_$$corner.log; exit 1; }; \
	  grep -E "^(CLOCK|MACRO|PAIR)" $(FLOW_REPORTS)/clock_report_$$corner.log; \
	done

# CHECKS OF THE PLACED DESIGN
# The constraints of every mode on the placed design: no unconstrained
# endpoint and no constraint that matches nothing. Then the floorplan and
# scan targets. Each mode is a target of its own, so that make -j runs them
# side by side.
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_CHECK_MODES := flow func shift capture
.PHONY: $(FLOW_CHECK_MODES:%=flow-check-%) flow-check-floorplan
flow-check: $(FLOW_CHECK_MODES:%=flow-check-%) flow-check-floorplan

$(FLOW_CHECK_MODES:%=flow-check-%): flow-check-%:
	log=$(FLOW_REPORTS)/check_constraints_$*.log; \
	$(FLOW_ENV) MODE=$* CHECK_ODB=$(FLOW_CHECK_ODB) $(OPENROAD) -exit flow/check_constraints.tcl > $$log 2>&1 \
	  || { tail -20 $$log; exit 1; }; \
	grep -q "^CHECK PASSED $*" $$log || { tail -20 $$log; exit 1; }; \
	if sed -n "/^CONSTRAINTS BEGIN/,/^CONSTRAINTS END/p" $$log | grep -i "warning\|error"; then \
	  echo "$*: the constraints name objects that the design lacks"; exit 1; fi; \
	echo "$*: constraints read cleanly"

flow-check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(FLOW_CHECK_ODB) \
	  --plan $(FLOW_PLAN)/floorplan.json --config flow/config.mk

# CHECKS ON BAD INPUTS
# The checks must reject the inputs in tests/cases: constraints that leave
# clk_rx and clk_cfg undefined and name a cell that the design lacks, a
# floorplan with a macro off its supply, a plan and settings that differ
# from the placed design, and a plan whose tx and rx bands break the
# free-area rule.
flow-check-bad:
	log=$(FLOW_REPORTS)/check_supply_bad.log; \
	if $(FLOW_ENV) SUPPLY_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(OPENROAD) -exit tests/cases/supply_unconnected.tcl \
	  > $$log 2>&1; then echo "The supply check passed a bad input"; exit 1; fi; \
	grep "FLW-0942" $$log || { echo "The supply check failed for another reason"; exit 1; }
	log=$(FLOW_REPORTS)/check_constraints_bad.log; \
	if $(FLOW_ENV) MODE=flow CHECK_SDC=tests/cases/constraints_bad.sdc CHECK_ODB=$(FLOW_CHECK_ODB) \
	  $(OPENROAD) -exit flow/check_constraints.tcl > $$log 2>&1; then \
	  echo "The constraint check passed a bad input"; exit 1; fi; \
	grep -E "STA-0349|FLW-0951" $$log || { echo "The constraint check failed for another reason"; exit 1; }
	if $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(FLOW_CHECK_ODB) \
	  --plan tests/cases/floorplan_bad_plan.json --config tests/cases/floorplan_bad_config.mk; then \
	  echo "The floorplan check passed a bad input"; exit 1; fi
	log=$(FLOW_REPORTS)/check_floorplan_bands_bad.log; \
	if $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(FLOW_CHECK_ODB) \
	  --plan tests/cases/floorplan_bands_bad_plan.json --config flow/config.mk > $$log 2>&1; then \
	  echo "The floorplan check passed a bad band split"; exit 1; fi; \
	grep "^FAIL bands:" $$log || { echo "The floorplan check failed for another reason"; exit 1; }

flow-early:
	signoff run signoff/mousehole_fec.toml -j $(NUM_CORES) --early $(FLOW_CHECK_ODB) --out $(BUILD)/signoff/early

# The flow side of CI in one call: the flow through global placement and the
# checks above. make test runs the same steps, each as a part with its own log.
flow-ci: flow-global-place
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory flow-early

# PICTURE
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE ?= runs/layout.png
flow-picture:
	$(FLOW_ENV) PICTURE_ODB=$(PICTURE_ODB) PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
