# CONTINUOUS INTEGRATION
# The README's test command. Each part fails the whole on any miss.
SIGNOFF_CONFIG := signoff/mousehole_fec.toml

.PHONY: test signoff-function
test: signoff-function flow-ci

# The bench runs and the mutants of its draw; coverage joins at RTL freeze
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/function
