# Own sign-off scripts, for what signoff run does not measure

.PHONY: xcheck clock-tree em idle-power scan-shift

# control outputs known after reset, synthesized netlist
xcheck: synth
	scripts/reset_xcheck.sh

# insertion delay, skew and trunk on the final database
clock-tree:
	openroad -no_init -threads 2 -exit scripts/clock_tree.tcl

# supply current density from signoff's ir folder
em:
	$(PYTHON) scripts/em_check.py

# search against sustained workload power on the final database
idle-power:
	$(PYTHON) scripts/idle_power.py

# every chain flushed on the final netlist
scan-shift:
	scripts/scan_shift.sh
