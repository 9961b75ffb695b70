# ---------------------------------------------------------------------------
# Makefile : build, test and full-size runs of the mapping engine
# ---------------------------------------------------------------------------

PYTHON ?= python3
SEED   ?= 1

.PHONY: test lint synth pack model pnr pnr-seeds ooc faults-draw release

# ===========================================================================
# Continuous integration
# ===========================================================================

test:
	$(PYTHON) scripts/run_checks.py ci

lint:
	bash flow/lint.sh

synth:
	bash flow/synth.sh

pack: synth
	bash flow/pack.sh

# ===========================================================================
# Outside CI
# ===========================================================================

# Murphi models of the host protocol and the completion pipeline
model:
	$(MAKE) -C murphi model

# full place and route on one seed
pnr: synth
	bash flow/pnr.sh $(SEED)

# committed seed and three others, side by side
pnr-seeds: synth
	bash flow/pnr_seeds.sh 1 2 3 4

ooc:
	bash flow/ooc.sh

# draws new planted-fault rows (appends only)
faults-draw:
	$(PYTHON) scripts/plant_faults.py draw

# every full-size result from committed files
release: model pnr-seeds
	bash flow/release.sh
