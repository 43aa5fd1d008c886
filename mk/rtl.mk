# RTL lint of the whole block

RTL_PACKAGE := rtl/mousehole_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS := $(sort $(wildcard tb/models/*.v))

# Constants of the package that no module reads yet are not faults
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mousehole_fec $(RTL_FILES) $(RTL_MODELS)
