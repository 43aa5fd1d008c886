# SCAN SHIFT SIMULATION
# A random pattern through every chain of the final netlist, checked at each
# scan_out and in every scan flop against the chain description that the
# stitching wrote beside the database. Verilator runs the netlist with the
# kit's Liberty functions and the macro models in tb/models.
SCAN_WORK := $(abspath $(BUILD))/scan_shift
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
SCAN_THREADS ?= 3
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-bad
scan-shift:
	$(SCAN_SHIFT) --work $(SCAN_WORK)/final

# The same run on a copy of the netlist in which two flops of chain 15 have
# their scan inputs swapped and two neighbours in chain 14 exchange places.
# It passes only when the run fails on exactly these faults.
scan-shift-bad:
	$(SCAN_SHIFT) --work $(SCAN_WORK)/bad --bad
