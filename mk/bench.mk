# TOP-LEVEL TESTBENCH
# Builds the bench with Verilator as signoff does, from the file lists and runs
# in design.json, and runs every entry with the first clock's period appended.
# The kit's LVT cells and the macros take their models from tb/models.
BENCH_WORK := $(BUILD)/bench
BENCH_JOBS ?= 2
BENCH_JSON = python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(design["files"])')
BENCH_FILES = $(shell $(BENCH_JSON) '" ".join(design["bench"]["files"])')
BENCH_INCLUDES = $(shell $(BENCH_JSON) '" ".join("-I" + path for path in design["bench"]["inc"] + design["inc"])')
BENCH_TOP = $(shell $(BENCH_JSON) 'design["bench"]["top"]')
BENCH_PERIOD = $(shell $(BENCH_JSON) 'design["clocks"][0]["period_ns"]')
BENCH_MODELS = $(wildcard tb/models/*.v)
BENCH_PROGRAM = $(BENCH_WORK)/obj/bench

.PHONY: bench bench-build

bench-build:
	mkdir -p $(BENCH_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --top-module $(BENCH_TOP) -o bench \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --Mdir $(BENCH_WORK)/obj \
	  -Irtl $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_WORK)/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(BENCH_WORK)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_WORK)/obj -f V$(BENCH_TOP).mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(BENCH_WORK)/compile.log 2>&1 || { tail -20 $(BENCH_WORK)/compile.log; exit 1; }

# A run passes when its last line before Verilator's own closing lines is BENCH PASS.
bench: bench-build
	@failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_WORK)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*: Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE ' | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    printf "PASS %-24s %6.1f s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL %-24s %6.1f s  %s\n" "$$name" "$$seconds" "$$(grep -m 1 'CHECK FAILED\|%Error\|%Fatal' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/     /'; \
	done < <($(BENCH_JSON) '"\n".join(design["bench"]["plusargs"])'); \
	exit $$failed

# CLOCK CONTROLLER
# One controller alone, with scan_clk pulsing in shift, which the top-level bench avoids so that its runs also hold on
# a netlist with scan chains. OCC_RTL can name another copy of the controller.
OCC_WORK := $(BUILD)/occ
OCC_RTL ?= rtl/clock_controller.sv
OCC_FILES = rtl/synchronizer.sv rtl/clock_gate.sv rtl/clock_or.sv $(OCC_RTL) \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/OR2x2_ASAP7_75t_L.v tb/clock_controller_tb.sv

.PHONY: occ
occ:
	mkdir -p $(OCC_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_controller_tb -o occ \
	  --Mdir $(OCC_WORK)/obj -j $(BENCH_JOBS) $(OCC_FILES) > $(OCC_WORK)/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(OCC_WORK)/build.log; exit 1; }
	$(OCC_WORK)/obj/occ | tee $(OCC_WORK)/run.log | grep -v '^- '
	grep -q '^OCC PASS' $(OCC_WORK)/run.log
