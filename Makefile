SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/demosaic.toml
THREADS ?= 8

.PHONY: all ci place-checks cases cases-check function check mutants early signoff signoff-full signoff-record own-checks clean

all: place

# reference vectors
cases:
	$(PYTHON) model/make_cases.py

# What CI runs: vectors up to date, then the bench, mutants and coverage beside the flow to placement,
# early sign-off and the floorplan check.
ci: cases-check frame-control-tags
	$(MAKE) --no-print-directory -j2 function place-checks

place-checks: early floorplan-check

cases-check:
	$(PYTHON) model/make_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

check:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/check

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

early: place
	signoff run $(CONFIG) --early build/flow/place.odb --out build/signoff/early

include flow/flow.mk
include check/physical.mk
include check/simulation.mk

# the whole sign-off: every check of the command beside the project's own scripts, each run even if one fails
own_checks := check-physical check-clock check-read-ports scan-shift reset-x frame-control-tags

signoff: views
	$(MAKE) --no-print-directory -k -j2 signoff-full own-checks

signoff-full:
	signoff run $(CONFIG) --out build/signoff/full -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

own-checks:
	status=0; \
	for check in $(own_checks); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/views build/check
