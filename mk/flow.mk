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
.PHONY: flow-check flow-early flow-ci flow-picture flow-clean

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

# TRIAL CLOCK TREE
flow-cts: flow-place
	$(ORFS) cts
	$(FLOW_ENV) $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(FLOW_REPORTS)/clock_report.log

# CHECKS OF THE PLACED DESIGN
# The constraints of every mode on the placed design: no unconstrained
# endpoint and no constraint that matches nothing. Then the floorplan and
# scan targets.
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
flow-check:
	$(FLOW_ENV) CHECK_ODB=$(FLOW_CHECK_ODB) $(OPENROAD) -exit flow/check_constraints.tcl \
	  > $(FLOW_REPORTS)/check_constraints.log 2>&1 || (tail -30 $(FLOW_REPORTS)/check_constraints.log; false)
	tail -12 $(FLOW_REPORTS)/check_constraints.log
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(FLOW_CHECK_ODB) \
	  --plan $(FLOW_PLAN)/floorplan.json --config flow/config.mk

flow-early:
	signoff run signoff/mousehole_fec.toml -j $(NUM_CORES) --early $(FLOW_CHECK_ODB) --out $(BUILD)/signoff/early

# The CI job: the flow through global placement and the checks above.
flow-ci: flow-global-place
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory flow-early

# PICTURE
flow-picture:
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
