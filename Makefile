# kayes-topn build and checks
SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/kayes_topn.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants preload depth apply early cases credit-model signoff

all: place

include flow/flow.mk
include flow/backend.mk
include flow/own_checks.mk
include flow/handoff.mk

# VERIFICATION
cases:
	python3 scripts/gen_cases.py

credit-model:
	python3 model/credit_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

# The bench with ROWS and INSERTS set inside the design, which the sign-off
# bench may not do, so it runs outside signoff.
preload:
	$(MAKE) -f tb/unit/preload.mk

# The bench at FIFO_DEPTH 2, the low end of the accepted range.
depth:
	$(MAKE) -f tb/unit/depth.mk

# A register reset in the apply cycle of a CONTROL write, probed inside the design.
apply:
	$(MAKE) -f tb/unit/apply.mk

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# SIGN-OFF
# Rebuilds every result that it lacks, from synthesis to GDS, then runs the
# whole sign-off and the project's own checks. Fails if either fails.
signoff: $(BACKEND_RESULTS)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# CI
# Bench, coverage and mutants, the benches outside signoff, the flow through
# placement with its checks, and the early constraint run on the placed
# database. The benches and the flow share nothing, so they run side by side.
ci:
	$(MAKE) -j5 mutants preload depth apply flow-ci
	$(MAKE) early
