# Kalij-DIR build. `make ci` is the test command; `make model` and `make signoff` run outside CI.
SHELL := /bin/bash
SIGNOFF_THREADS ?= 8
CONFIG = signoff/kalij_dir.toml

include flow/Makefile.inc

.PHONY: ci bench function model

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/function

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/function

# PROTOCOL MODELS
model:
	model/murphi/run.sh

# CONTINUOUS INTEGRATION
ci: function place floorplan-cases
