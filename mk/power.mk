# IDLE POWER
# Standard-cell power at the typical corner in three windows of the bench on one database's netlist: the sustained
# workload, the idle run with both fast domains enabled and nothing to do, which is the requirements' idle and gives
# the target's ratio, and the idle run with both fast domains disabled, whose ratio is printed beside it. All take
# their activity from the same zero-delay simulation of the netlist, so the ratios compare like with like. Macros are
# left out.
IDLE_POWER_WORK := $(BUILD)/idle_power
IDLE_POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
IDLE_POWER_SPEF ?=
IDLE_POWER_JOBS ?= 3
IDLE_POWER_NETLIST := $(IDLE_POWER_WORK)/netlist.v
IDLE_POWER_PROGRAM := $(IDLE_POWER_WORK)/obj/power_bench
IDLE_POWER_MACROS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
IDLE_POWER_ENV = MOUSEHOLE_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  IDLE_POWER_ODB=$(abspath $(IDLE_POWER_ODB)) IDLE_POWER_SPEF=$(IDLE_POWER_SPEF) \
  IDLE_POWER_SCOPE=idle_power_window/bench/dut
IDLE_POWER_OPENROAD = openroad -no_splash -no_init -threads $(IDLE_POWER_JOBS)

.PHONY: idle-power idle-power-netlist idle-power-bad

# NETLIST, CELL MODELS AND SIMULATION
# The kit's cell models use sequential primitives, which Verilator does not take, so the models are written from the
# typical Liberty files. The program runs the bench with a top that dumps one window of it and then stops.
idle-power-netlist:
	test -f $(IDLE_POWER_ODB) || { echo "idle power: no database $(IDLE_POWER_ODB)"; exit 1; }
	mkdir -p $(IDLE_POWER_WORK)
	$(IDLE_POWER_ENV) IDLE_POWER_NETLIST=$(abspath $(IDLE_POWER_NETLIST)) $(IDLE_POWER_OPENROAD) -exit \
	  scripts/idle_power_netlist.tcl > $(IDLE_POWER_WORK)/netlist.log 2>&1 || { tail -5 $(IDLE_POWER_WORK)/netlist.log; exit 1; }
	python3 scripts/idle_power.py models --platform $(FLOW_HOME)/platforms/asap7 --netlist $(IDLE_POWER_NETLIST) \
	  --out $(IDLE_POWER_WORK)/cells.v
	python3 scripts/idle_power.py window --out $(IDLE_POWER_WORK)/window.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module idle_power_window -o power_bench \
	  --trace-vcd --trace-depth 3 --trace-underscore --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --Mdir $(IDLE_POWER_WORK)/obj -j $(IDLE_POWER_JOBS) -Itb rtl/mousehole_pkg.sv $(IDLE_POWER_NETLIST) \
	  $(IDLE_POWER_WORK)/cells.v $(IDLE_POWER_MACROS) tb/flit_pkg.sv tb/mousehole_fec_tb.sv $(IDLE_POWER_WORK)/window.sv \
	  > $(IDLE_POWER_WORK)/build.log 2>&1 || { grep -m 5 "%Error" $(IDLE_POWER_WORK)/build.log; exit 1; }
	$(MAKE) -s -C $(IDLE_POWER_WORK)/obj -f Vidle_power_window.mk -j $(IDLE_POWER_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(IDLE_POWER_WORK)/compile.log 2>&1 || { tail -20 $(IDLE_POWER_WORK)/compile.log; exit 1; }

# One window: $(1) name, $(2) the bench's run. The run stops when the window closes.
define idle_power_window
	$(IDLE_POWER_PROGRAM) +verilator+seed+1 +test=$(2) +power_window=$(1) +power_vcd=$(IDLE_POWER_WORK)/$(1).vcd \
	  +period_ns=$(BENCH_PERIOD) > $(IDLE_POWER_WORK)/$(1).run.log 2>&1 || { tail -5 $(IDLE_POWER_WORK)/$(1).run.log; exit 1; }
	grep '^WINDOW' $(IDLE_POWER_WORK)/$(1).run.log
	$(IDLE_POWER_ENV) IDLE_POWER_VCD=$(IDLE_POWER_WORK)/$(1).vcd IDLE_POWER_WINDOW=$(1) $(IDLE_POWER_OPENROAD) -exit \
	  scripts/idle_power.tcl > $(IDLE_POWER_WORK)/$(1).power.log 2>&1 || { tail -5 $(IDLE_POWER_WORK)/$(1).power.log; exit 1; }
	grep -E '^(ACTIVITY|CLOCK|POWER)' $(IDLE_POWER_WORK)/$(1).power.log
endef

# RATIO
# Both idle windows come from the bench's idle run, each in a simulation of its own.
idle-power: idle-power-netlist
	$(call idle_power_window,workload,workload)
	$(call idle_power_window,idle_enabled,idle)
	$(call idle_power_window,idle_disabled,idle)
	$(IDLE_POWER_RATIO) \
	  --idle-run $(IDLE_POWER_WORK)/idle_enabled.run.log --idle-power $(IDLE_POWER_WORK)/idle_enabled.power.log

# CHECKS ON BAD INPUTS
# Both use the logs of idle-power. The workload window given as the enabled idle one gives a ratio of 1.0, which must
# fail the limit. A VCD that names only the clock ports, as the enabled idle window, must fail for the pins that it
# leaves without activity.
IDLE_POWER_RATIO = python3 scripts/idle_power.py ratio --period-ns $(BENCH_PERIOD) \
  --workload-run $(IDLE_POWER_WORK)/workload.run.log --workload-power $(IDLE_POWER_WORK)/workload.power.log \
  --disabled-run $(IDLE_POWER_WORK)/idle_disabled.run.log --disabled-power $(IDLE_POWER_WORK)/idle_disabled.power.log

idle-power-bad:
	log=$(IDLE_POWER_WORK)/bad_swapped.log; \
	if $(IDLE_POWER_RATIO) --idle-run $(IDLE_POWER_WORK)/workload.run.log \
	  --idle-power $(IDLE_POWER_WORK)/workload.power.log > $$log 2>&1; then \
	  echo "The idle power check passed the workload window as the idle one"; exit 1; fi; \
	grep "ratio 1.0000 above 0.15" $$log || { cat $$log; echo "The idle power check failed for another reason"; exit 1; }
	$(IDLE_POWER_ENV) IDLE_POWER_VCD=$(CURDIR)/tests/cases/idle_power_clock_only.vcd IDLE_POWER_WINDOW=idle_enabled \
	  $(IDLE_POWER_OPENROAD) -exit scripts/idle_power.tcl > $(IDLE_POWER_WORK)/bad_clock_only.power.log 2>&1 \
	  || { tail -5 $(IDLE_POWER_WORK)/bad_clock_only.power.log; exit 1; }
	log=$(IDLE_POWER_WORK)/bad_clock_only.log; \
	if $(IDLE_POWER_RATIO) --idle-run $(IDLE_POWER_WORK)/idle_enabled.run.log \
	  --idle-power $(IDLE_POWER_WORK)/bad_clock_only.power.log > $$log 2>&1; then \
	  echo "The idle power check passed a VCD of the clock ports alone"; exit 1; fi; \
	grep "of the pins have no activity from the idle_enabled window" $$log \
	  || { cat $$log; echo "The idle power check failed for another reason"; exit 1; }
