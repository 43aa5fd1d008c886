# CONTINUOUS INTEGRATION
# The README's test command. Each part fails the whole on any miss.
SIGNOFF_CONFIG := signoff/mousehole_fec.toml

.PHONY: test signoff-function
test: signoff-function flow-ci

# The bench runs, their line and branch coverage, and the mutants of the draw
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
