# HAND-OFF VIEWS
# GDS, abstract, netlists, parasitics, constraints and timing views for chip integration, from the final database.
# Each input must exist, so a missing one stops the rule. The views are not committed.
HANDOFF_WORK := $(abspath $(BUILD))/handoff
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_CORNERS := slow fast
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_VIEWS)

# Stop on the first input that is missing or empty: $(1) files
handoff_need = for file in $(1); do test -s $$file || { echo "Missing hand-off input $$file"; exit 1; }; done

# Modes and their constraint files, in the order of the sign-off configuration
HANDOFF_MODES = $(shell python3 -c 'import sys, tomllib; print(*[mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]])' $(SIGNOFF_CONFIG))
HANDOFF_MODE_FILES = python3 -c 'import sys, tomllib; print(*[" ".join(mode["sdc"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]])' $(SIGNOFF_CONFIG)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty
	ls -l $(HANDOFF_VIEWS)

handoff-gds:
	$(call handoff_need,$(HANDOFF_GDS))
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_GDS) $(HANDOFF_VIEWS)/mousehole_fec.gds

# ABSTRACT AND NETLISTS
.PHONY: FORCE
handoff-lef handoff-netlist: $(HANDOFF_VIEWS)/mousehole_fec.lef

$(HANDOFF_VIEWS)/mousehole_fec.lef: FORCE
	$(call handoff_need,$(HANDOFF_ODB))
	mkdir -p $(HANDOFF_VIEWS)
	$(HANDOFF_ENV) $(OPENROAD) -exit scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	grep "^HANDOFF LAYOUT" $(HANDOFF_WORK)/layout.log

FORCE:

# PARASITICS
# The flow extracts the routed layout once with the platform's rules, which hold a single process corner, so both
# corners take the same SPEF.
handoff-spef:
	$(call handoff_need,$(HANDOFF_SPEF))
	mkdir -p $(HANDOFF_VIEWS)
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(HANDOFF_VIEWS)/mousehole_fec_$$corner.spef || exit 1; done

# CONSTRAINTS
# One SDC a mode, the constraint files joined in the order that the sign-off configuration reads them.
handoff-sdc:
	test -n "$(HANDOFF_MODES)" || { echo "No modes in $(SIGNOFF_CONFIG)"; exit 1; }
	mkdir -p $(HANDOFF_VIEWS)
	for mode in $(HANDOFF_MODES); do \
	  files=$$($(HANDOFF_MODE_FILES) $$mode); \
	  test -n "$$files" || exit 1; \
	  $(call handoff_need,$$files); \
	  for file in $$files; do echo "# $$file"; cat $$file; echo; done > $(HANDOFF_VIEWS)/mousehole_fec_$$mode.sdc; \
	  echo "$$mode: $$files"; \
	done

# TIMING VIEWS
# One openroad session a corner, each with that corner's SPEF. The views take the flow's constraints, in which every
# clock starts at its port and the test controls are free. Under the mode files' case analysis OpenSTA passes no clock
# through the controllers' gates, and a clock generated at a controller's output gives the view no arc. The drivers
# come out, since the view would count the clock port's driver into every arc.
HANDOFF_TIMING_SDC := $(HANDOFF_WORK)/timing_model.sdc
handoff-liberty: handoff-spef
	$(call handoff_need,$(HANDOFF_ODB) constraints/flow.sdc)
	mkdir -p $(HANDOFF_WORK)
	awk '/^source \$$constraints\//{ sub(/^source \$$constraints\//, ""); file = "constraints/" $$0; \
	  while ((status = (getline line < file)) > 0) if (line !~ /^[[:space:]]*set_driving_cell/) print line; \
	  if (status < 0) exit 1; close(file); next } \
	  { print }' constraints/flow.sdc > $(HANDOFF_TIMING_SDC)
	! grep -E 'set_driving_cell|^source \$$constraints' $(HANDOFF_TIMING_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/liberty_$$corner.log; \
	  $(HANDOFF_ENV) CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_VIEWS)/mousehole_fec_$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_TIMING_SDC) $(OPENROAD) -exit scripts/handoff_liberty.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^HANDOFF LIBERTY $$corner" $$log || { tail -20 $$log; exit 1; }; \
	done

# CELL CHECKS
# The specification's SLVT share on the final database, and its starting utilization: the synthesized cells and the
# macros over the floorplan's core, as the floorplan sizes the die.
CELLS_ODB ?= $(FLOW_RESULTS)/6_final.odb
CELLS_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
CELLS_SYNTH_ODB ?= $(FLOW_RESULTS)/1_synth.odb

.PHONY: check-cells check-cells-bad
check-cells:
	status=0; \
	$(OPENROAD) -python -exit scripts/check_cells.py share --odb $(CELLS_ODB) || status=1; \
	$(OPENROAD) -python -exit scripts/check_cells.py utilization --odb $(CELLS_FLOORPLAN_ODB) \
	  --cells-odb $(CELLS_SYNTH_ODB) || status=1; \
	exit $$status

# Each check must reject its case: 40% SLVT once the taps and fill are left out, and a core whose cells and macros
# fill only 31% of it.
check-cells-bad:
	mkdir -p $(HANDOFF_WORK)
	for check in share utilization; do \
	  case $$check in share) input=tests/cases/cells_slvt_heavy.txt; reason="FAIL share: SLVT is 40.00%";; \
	    utilization) input=tests/cases/cells_utilization_low.txt; reason="FAIL utilization: 31.18%";; esac; \
	  log=$(HANDOFF_WORK)/check_cells_bad_$$check.log; \
	  if python3 scripts/check_cells.py $$check --counts $$input > $$log 2>&1; then \
	    echo "The $$check check passed a bad input"; exit 1; fi; \
	  grep -F "$$reason" $$log || { echo "The $$check check failed for another reason"; cat $$log; exit 1; }; \
	done
