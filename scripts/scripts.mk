# Own sign-off scripts, for what signoff run does not measure

SIGNOFF_FULL = build/signoff/full
RAIL_TARGET  = rail-report
FINAL_ODB    = $(ORFS_RESULTS)/6_final.odb
FINAL_V      = $(ORFS_RESULTS)/6_final.v

.PHONY: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes tm2-space tm2-space-test own-signoff worst-paths rail-report rail-report-1.1 \
  clock-power port-margins port-margins-eco gds-digest

# control outputs known after reset, synthesized netlist
xcheck: synth
	scripts/reset_xcheck.sh

# insertion delay, skew, trunk and utilization on the final database, with
# signoff's slow-corner parasitics when it has written them
clock-tree:
	spef=$$(find $(SIGNOFF_FULL) -name '*slow*.spef' 2> /dev/null | sort | head -1); \
	env CLOCK_ODB=$(FINAL_ODB) $${spef:+CLOCK_SPEF=$$spef} \
	  openroad -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl

# supply current density from signoff's ir folder
em:
	$(PYTHON) scripts/em_check.py $(SIGNOFF_FULL)/ir --odb $(FINAL_ODB)

# search against signoff's sustained workload power
idle-power:
	$(PYTHON) scripts/idle_power.py --odb $(FINAL_ODB) --report $(SIGNOFF_FULL)/report.json

# every chain flushed on the final netlist
scan-shift:
	scripts/scan_shift.sh $(FINAL_V)

# the testbench's memory BIST run on the final netlist
bist-netlist:
	scripts/bist_netlist.sh $(FINAL_V)

# the bench on the RTL with a probe on every clock gate, which sign-off's
# bench may not have since it reaches inside the design
gate-probes:
	scripts/gate_probes.sh

# TopMetal2 space beside a line wider than 5 um over a run of more than
# 50 um (the kit's recommended TM2.bR) on the final GDS
tm2-space:
	$(PYTHON_EXE) scripts/tm2_space.py $(FINAL_GDS)

# the same script on seven test layouts, four of which break the rule
tm2-space-test:
	$(PYTHON_EXE) scripts/tm2_space_test.py

# All run, one after another, and every verdict is printed before the
# target fails on any of them.
OWN_CHECKS = xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan tm2-space

own-signoff:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "OWN SIGNOFF PASS: $(OWN_CHECKS)"

# worst setup and hold path of each mode and corner, for the run records
worst-paths:
	@$(PYTHON) scripts/worst_paths.py $(SIGNOFF_FULL)/timing

# per-rail figures, drop maps and the resonance estimate of a run, written to
# runs/NNN-power.rst, e.g. make rail-report RUN=015
# The EM list is wanted whatever the verdict: a miss still ends with its worst
# ratio, a check that cannot run does not.
rail-report:
	mkdir -p build/scr
	$(PYTHON) scripts/em_check.py $(SIGNOFF_FULL)/ir --odb $(FINAL_ODB) --worst 10000000 > build/scr/em_all.txt \
	  || grep -q '^EM FAIL: worst ratio' build/scr/em_all.txt
	$(PYTHON) scripts/rail_report.py $(SIGNOFF_FULL) --odb $(FINAL_ODB) --em build/scr/em_all.txt --run $(RUN) --corners \
	  --target $(RAIL_TARGET) --out runs/$(RUN)-power.rst

# the same page for release 1.1's ECO, e.g. make rail-report-1.1 RUN=023
rail-report-1.1:
	$(MAKE) --no-print-directory rail-report SIGNOFF_FULL=build/signoff/eco FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
	  RAIL_TARGET=rail-report-1.1

# workload clock power by gated branch from a sign-off folder (run 023)
CLOCK_POWER_SIGNOFF ?= build/signoff/eco
CLOCK_POWER_TSV     ?= build/scr/clock_power.tsv
clock-power:
	@mkdir -p $(dir $(CLOCK_POWER_TSV))
	env CLOCK_POWER_SIGNOFF=$(CLOCK_POWER_SIGNOFF) CLOCK_POWER_TSV=$(CLOCK_POWER_TSV) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_power.tcl

# setup margin at the slow corner and hold margin at the fast corner of every
# functional port, with signoff's parasitics, one timer session per corner;
# both corners run before the target fails on either (doc/integration.rst)
MARGINS_MODE_SDC ?= constraints/func.sdc
MARGINS_DIR      ?= build/margins
port-margins:
	@status=0; \
	for corner in slow fast; do \
	  env MARGINS_CORNER=$$corner MARGINS_ODB=$(FINAL_ODB) MARGINS_PARASITICS=$(SIGNOFF_FULL)/parasitics \
	    MARGINS_SDC=$(MARGINS_MODE_SDC) MARGINS_TSV=$(MARGINS_DIR)/port_margins_$$corner.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/port_margins.tcl || status=1; \
	done; \
	exit $$status

# the same on the ECO's final database, with its own constraints
port-margins-eco:
	$(MAKE) --no-print-directory port-margins SIGNOFF_FULL=build/signoff/eco FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
	  MARGINS_MODE_SDC=constraints/eco/func.sdc MARGINS_DIR=build/margins-eco

# layout checksum of the final GDS without its write time; with
# AGAINST=other.gds both files are also compared by XOR of every layer
gds-digest:
	$(PYTHON_EXE) scripts/gds_digest.py $(ORFS_RESULTS)/6_final.gds $(AGAINST)
