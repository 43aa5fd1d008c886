# FOUR-STATE POWER-ON SIMULATION
# Icarus keeps X and Z, which the two-state bench cannot show. The run passes only when its last line is POWER-ON PASS.
POWER_ON_WORK := $(BUILD)/power_on
POWER_ON_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_ON_MODELS = $(wildcard tb/models/*.v)
POWER_ON_BENCH := tb/power_on_tb.sv

# Compile and run one copy of the RTL: $(1) work folder, $(2) RTL file list
define power_on_run
	mkdir -p $(1)
	@echo "iverilog -g2012 -s power_on_tb, RTL from $(dir $(firstword $(2))), log in $(1)"
	@iverilog -g2012 -o $(1)/power_on.vvp -s power_on_tb $(2) $(POWER_ON_MODELS) $(POWER_ON_BENCH) \
	  > $(1)/build.log 2>&1 || { grep -v 'sorry:' $(1)/build.log | head -n 5; exit 1; }
	vvp -n $(1)/power_on.vvp > $(1)/run.log 2>&1; tail -n 12 $(1)/run.log
endef

.PHONY: power-on power-on-bad
power-on:
	$(call power_on_run,$(POWER_ON_WORK)/design,$(POWER_ON_RTL))
	test "$$(tail -n 1 $(POWER_ON_WORK)/design/run.log)" = "POWER-ON PASS"

# The same run on a copy whose AXI read-valid flop has lost its reset must end in POWER-ON FAIL. The copy must differ
# from the RTL, so a sed pattern that no longer matches stops the target instead of passing it.
POWER_ON_BAD := $(POWER_ON_WORK)/bad
POWER_ON_BAD_FILE := rtl/axi_lite_slave.sv
power-on-bad:
	mkdir -p $(POWER_ON_BAD)/rtl
	@cp $(POWER_ON_RTL) $(POWER_ON_BAD)/rtl/
	sed -i "/^ *s_axi_rvalid <= 1'b0;$$/d" $(POWER_ON_BAD)/$(POWER_ON_BAD_FILE)
	! cmp -s $(POWER_ON_BAD_FILE) $(POWER_ON_BAD)/$(POWER_ON_BAD_FILE)
	$(call power_on_run,$(POWER_ON_BAD),$(addprefix $(POWER_ON_BAD)/,$(POWER_ON_RTL)))
	tail -n 1 $(POWER_ON_BAD)/run.log | grep -q '^POWER-ON FAIL'
	grep -q '^UNKNOWN s_axi_rvalid' $(POWER_ON_BAD)/run.log
