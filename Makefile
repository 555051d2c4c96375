# Muriqui-CRX build

SHELL := /bin/bash
CONFIG := signoff/muriqui_crx.toml
PYTHON ?= python3

.PHONY: all ci test test-eco cases early check-floorplan signoff signoff-1.0 clean

all: place

# stimulus from the reference model
cases:
	$(PYTHON) model/cases.py

# lock, design rules, the bench, its coverage and mutants on the RTL
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j 8

include flow/flow.mk
include scripts/scripts.mk
include flow/views.mk
include eco/eco.mk

# the same checks on the shipped chip: the patched RTL, bench and cases
test-eco: eco-rtl $(ECO_WORK)/tb/muriqui_crx_tb.sv $(ECO_WORK)/cases.done
	signoff run signoff/muriqui_crx_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/test-eco -j 8

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py

ci: test test-eco gate-probes place early check-floorplan

# Sign-off of the shipped chip (releases 1.1 and 1.2): release 1.0's
# database, the ECO on it, the ECO's sign-off and our own scripts on the ECO
# Our own scripts run even when the command fails, and either failure
# fails the target.
signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-own-signoff || status=1; \
	exit $$status

# Sign-off of release 1.0, as it was released
signoff-1.0: gds
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j 8 || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/signoff
