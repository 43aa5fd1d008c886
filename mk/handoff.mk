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
# One SDC a mode: the mode's constraint files, in the order that the sign-off configuration reads them, read on the
# final database with the SPEF at the slow corner and written back by OpenSTA, one session a mode.
handoff-sdc:
	test -n "$(HANDOFF_MODES)" || { echo "No modes in $(SIGNOFF_CONFIG)"; exit 1; }
	$(call handoff_need,$(HANDOFF_ODB) $(HANDOFF_SPEF))
	mkdir -p $(HANDOFF_VIEWS)
	for mode in $(HANDOFF_MODES); do \
	  files=$$($(HANDOFF_MODE_FILES) $$mode); \
	  test -n "$$files" || exit 1; \
	  $(call handoff_need,$$files); \
	  log=$(HANDOFF_WORK)/sdc_$$mode.log; \
	  $(HANDOFF_ENV) HANDOFF_SPEF=$(HANDOFF_SPEF) MODE=$$mode HANDOFF_MODE_FILES="$$files" \
	    HANDOFF_SDC=$(HANDOFF_VIEWS)/mousehole_fec_$$mode.sdc $(OPENROAD) -exit scripts/handoff_sdc.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^HANDOFF SDC $$mode" $$log || { tail -20 $$log; exit 1; }; \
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

# PIN TABLE OF THE INTEGRATION NOTES
# Generated from the final database into doc/integration_pins.rst, which is committed. HANDOFF_RUN names the build in
# the table's first line.
HANDOFF_RUN ?= the build at commit $(shell git rev-parse --short HEAD)

.PHONY: handoff-pin-table
handoff-pin-table:
	$(call handoff_need,$(HANDOFF_ODB))
	$(OPENROAD) -python -exit scripts/handoff_pin_table.py --odb $(HANDOFF_ODB) --run "$(HANDOFF_RUN)" \
	  --out doc/integration_pins.rst

# CHECKS OF THE VIEWS
# The abstract's pins against the netlist's ports and the plan's pin table, each timing view's ports and arcs against
# the netlist, and each mode's SDC read by OpenSTA on the netlist view with no name that matches nothing.
HANDOFF_PLAN ?= $(FLOW_PLAN)/floorplan.json
HANDOFF_CHECK_WORK := $(HANDOFF_WORK)/check

# $(1) abstract
handoff_check_lef = python3 scripts/handoff_check_lef.py --lef $(1) --netlist $(HANDOFF_VIEWS)/mousehole_fec.v \
  --plan doc/plan.rst --pins flow/pins.tcl --floorplan $(HANDOFF_PLAN)
# $(1) timing view
handoff_check_liberty = python3 scripts/handoff_check_liberty.py --liberty $(1) --netlist $(HANDOFF_VIEWS)/mousehole_fec.v
# $(1) SDC, $(2) log
handoff_check_sdc = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_NETLIST=$(HANDOFF_VIEWS)/mousehole_fec.v \
  HANDOFF_SDC=$(1) HANDOFF_LOG=$(2).sta sta -no_splash -exit scripts/handoff_check_sdc.tcl > $(2) 2>&1

.PHONY: handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-bad
handoff-check: handoff-check-lef handoff-check-liberty handoff-check-sdc

handoff-check-lef:
	$(call handoff_need,$(HANDOFF_VIEWS)/mousehole_fec.lef $(HANDOFF_VIEWS)/mousehole_fec.v $(HANDOFF_PLAN))
	$(call handoff_check_lef,$(HANDOFF_VIEWS)/mousehole_fec.lef)

handoff-check-liberty:
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_need,$(HANDOFF_VIEWS)/mousehole_fec_$$corner.lib $(HANDOFF_VIEWS)/mousehole_fec.v); \
	  $(call handoff_check_liberty,$(HANDOFF_VIEWS)/mousehole_fec_$$corner.lib) || exit 1; \
	done

handoff-check-sdc:
	test -n "$(HANDOFF_MODES)" || { echo "No modes in $(SIGNOFF_CONFIG)"; exit 1; }
	mkdir -p $(HANDOFF_CHECK_WORK)
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_need,$(HANDOFF_VIEWS)/mousehole_fec_$$mode.sdc $(HANDOFF_VIEWS)/mousehole_fec.v); \
	  log=$(HANDOFF_CHECK_WORK)/sdc_$$mode.log; \
	  $(call handoff_check_sdc,$(HANDOFF_VIEWS)/mousehole_fec_$$mode.sdc,$$log); \
	  grep "^Warning\|^Error\|^SDC CHECK" $$log; \
	  grep -q "^SDC CHECK PASSED" $$log || exit 1; \
	done

# Each check on copies of the views with the faults in tests/cases. Every check must fail, and report each fault.
handoff-check-bad:
	mkdir -p $(HANDOFF_CHECK_WORK)
	sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_VIEWS)/mousehole_fec.lef > $(HANDOFF_CHECK_WORK)/bad.lef
	if $(call handoff_check_lef,$(HANDOFF_CHECK_WORK)/bad.lef) > $(HANDOFF_CHECK_WORK)/lef_bad.log; then \
	  echo "The LEF check passed a bad abstract"; exit 1; fi
	cat $(HANDOFF_CHECK_WORK)/lef_bad.log
	for fault in "missing: port phy_rx_valid" "layer: host_rx_data[100] on M2" "edge: scan_en touches ['north']" \
	  "direction: s_axi_rdata[0] is INPUT" "order: phy_tx_data[8]" "range: clk_tx at"; do \
	  grep -qF "FAIL $$fault" $(HANDOFF_CHECK_WORK)/lef_bad.log || { echo "The LEF check missed: $$fault"; exit 1; }; \
	done
	sed -f tests/cases/handoff_liberty_bad.sed $(HANDOFF_VIEWS)/mousehole_fec_slow.lib > $(HANDOFF_CHECK_WORK)/bad.lib
	if $(call handoff_check_liberty,$(HANDOFF_CHECK_WORK)/bad.lib) > $(HANDOFF_CHECK_WORK)/liberty_bad.log; then \
	  echo "The Liberty check passed a bad view"; exit 1; fi
	cat $(HANDOFF_CHECK_WORK)/liberty_bad.log
	for fault in "clocks: the pins marked as clocks are ['clk_cfg', 'clk_tx', 'scan_clk']" "width: bus s_axi_rdata is 31" \
	  "direction: phy_tx_valid is input" "arcs: host_tx_data[5] has no hold_rising arc on clk_tx" \
	  "arcs: host_rx_last has no rising_edge arc on clk_rx" "missing: scan_out[3] has no pin"; do \
	  grep -qF "FAIL $$fault" $(HANDOFF_CHECK_WORK)/liberty_bad.log || { echo "The Liberty check missed: $$fault"; exit 1; }; \
	done
	grep -v '^#' tests/cases/handoff_sdc_bad.sed | while read -r expression; do \
	  sed -e "$$expression" $(HANDOFF_VIEWS)/mousehole_fec_func.sdc > $(HANDOFF_CHECK_WORK)/bad.sdc; \
	  log=$(HANDOFF_CHECK_WORK)/sdc_bad.log; \
	  if $(call handoff_check_sdc,$(HANDOFF_CHECK_WORK)/bad.sdc,$$log); then \
	    echo "The SDC check passed: $$expression"; exit 1; fi; \
	  grep "not found\|^SDC CHECK" $$log; \
	  grep -q "not found" $$log || { echo "The SDC check failed for another reason: $$expression"; exit 1; }; \
	done
	echo "Every hand-off check failed on its bad input"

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

# CLOCK CONTROLLERS ON THE FINAL NETLIST
# One openroad session a corner reads the final database with its SPEF and writes the netlist, that corner's SDF and
# the probes of tb/clock_controller_netlist_tb.sv: each controller's outputs, found as the pins that both its PLL clock
# and scan_clk reach and that no such pin feeds (one, or a gated and a free output), and the output of every cell they
# drive that passes the clock on. Icarus runs the bench on the netlist with the corner's delays. It does no timing
# checks, so a setup or hold miss in a controller shows only through a wrong pulse count or a short phase.
# OCC_NETLIST_VERILOG names a netlist to run in place of the final database, once with zero delay and no SDF, for a
# design that has no final database yet.
OCC_NETLIST_WORK := $(HANDOFF_WORK)/occ_netlist
OCC_NETLIST_VERILOG ?=
OCC_NETLIST_CORNERS = $(if $(OCC_NETLIST_VERILOG),zero,$(HANDOFF_CORNERS))
OCC_NETLIST_INPUTS = $(if $(OCC_NETLIST_VERILOG),$(OCC_NETLIST_VERILOG),$(HANDOFF_ODB) $(HANDOFF_SPEF))
OCC_NETLIST_ENV = $(FLOW_ENV) \
  $(if $(OCC_NETLIST_VERILOG),OCC_VERILOG=$(abspath $(OCC_NETLIST_VERILOG)),OCC_ODB=$(HANDOFF_ODB) OCC_SPEF=$(HANDOFF_SPEF))
OCC_NETLIST_MODELS := $(OCC_NETLIST_WORK)/models
OCC_NETLIST_SOURCES = tb/clock_controller_netlist_tb.sv $(OCC_NETLIST_MODELS)/*.v tb/models/fakeram_256x128.v \
  tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

# Netlist, delays, bench and result of one corner: $(1) corner, $(2) folder, $(3) extra environment
occ_netlist_run = rm -f $(2)/run.log && mkdir -p $(2) && \
  $(OCC_NETLIST_ENV) $(3) CORNER=$(1) OCC_SDF=$(2)/all.sdf OCC_PROBES=$(2)/probes.svh OCC_NETLIST=$(2)/netlist.v \
    $(OPENROAD) -exit scripts/handoff_sdf.tcl > $(2)/sdf.log 2>&1 && grep "^OCC SDF\|FLW-0987" $(2)/sdf.log \
  && { [ $(1) = zero ] || python3 scripts/handoff_occ.py pick --sdf $(2)/all.sdf --cells $(2)/all.sdf.cells \
    --out $(2)/delays.sdf --corner $(1); } \
  && iverilog -g2012 -gspecify -ginterconnect -I $(2) -s clock_controller_netlist_tb -o $(2)/bench.vvp \
    $(OCC_NETLIST_SOURCES) $(2)/netlist.v > $(2)/compile.log 2>&1 \
  && (cd $(2) && vvp -n bench.vvp +sdf=delays.sdf +corner=$(1) > run.log 2>&1); \
  python3 scripts/handoff_occ.py result --log $(2)/run.log --corner $(1)

.PHONY: occ-netlist occ-netlist-models occ-netlist-bad
occ-netlist-models:
	$(call handoff_need,$(OCC_NETLIST_INPUTS))
	python3 scripts/handoff_occ.py models --platform $(FLOW_HOME)/platforms/asap7 --out $(OCC_NETLIST_MODELS)

occ-netlist: occ-netlist-models
	failed=""; \
	for corner in $(OCC_NETLIST_CORNERS); do \
	  start=$$(date +%s); \
	  $(call occ_netlist_run,$$corner,$(OCC_NETLIST_WORK)/$$corner) || failed="$$failed $$corner"; \
	  echo "$$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "Clock controllers failed at:$$failed"; exit 1; fi

# The same run at the slow corner, or with zero delay on OCC_NETLIST_VERILOG, on a netlist in which the transmit
# controller's functional clock bypasses its gate at the gated output, or at the one output of a controller that has
# one (tests/cases/occ_ungated.tcl). It passes only when the bench fails and counts fast pulses in shift at a transmit
# output.
OCC_NETLIST_BAD = $(OCC_NETLIST_WORK)/bad$(if $(OCC_NETLIST_VERILOG),_zero)
occ-netlist-bad: occ-netlist-models
	if $(call occ_netlist_run,$(firstword $(OCC_NETLIST_CORNERS)),$(OCC_NETLIST_BAD),OCC_EDIT=$(CURDIR)/tests/cases/occ_ungated.tcl); then \
	  echo "The clock controller bench passed a bad netlist"; exit 1; fi
	grep "^OCC EDIT" $(OCC_NETLIST_BAD)/sdf.log
	grep "^OCC shift, .* tx [a-z]* [1-9][0-9]* fast" $(OCC_NETLIST_BAD)/run.log \
	  || { echo "The clock controller bench failed for another reason"; exit 1; }
