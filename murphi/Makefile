# ---------------------------------------------------------------------------
# Makefile : protocol and completion pipeline model checks
# ---------------------------------------------------------------------------

OUT ?= ../build/protocol/murphi

.PHONY: model faults probes scenarios clean

# ===========================================================================
# Models as designed, each must pass
# ===========================================================================

model:
	./run_set.sh models.list $(OUT) pass

# ===========================================================================
# Planted faults, each must be caught
# ===========================================================================

faults:
	./run_set.sh faults.list $(OUT) fail

# ===========================================================================
# Checks beyond the specified properties
# ===========================================================================

probes:
	./run_set.sh probes.list $(OUT) pass

# ===========================================================================
# Counterexample scenarios
# ===========================================================================

scenarios:
	python3 gen_scenarios.py --check

clean:
	rm -rf $(OUT)
