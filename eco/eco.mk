# Releases 1.1 and 1.2: functional ECO on release 1.0's routed database
#
# The frozen rtl/ builds release 1.0 as before. eco/rtl.patch is applied to a
# copy in build/eco/rtl, which is synthesized with the same settings; the
# edits that turn the old cones into the new ones (eco/cone_patch.py) are
# made on release 1.0's 6_final.odb (eco/apply.tcl), followed by the flow's
# own ECO passes and GDS steps in build/eco/flow. A stage runs again when an
# input's content changes, as in flow/flow.mk.

ECO_WORK    = build/eco
ECO_FLOW    = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/muriqui_crx/base
ECO_RTL     = $(addprefix $(ECO_WORK)/,$(FLOW_RTL))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_FLOW)) NUM_CORES=8 \
           VERILOG_FILES="$(abspath $(ECO_RTL))"
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
              $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
              $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# The passes time with what sign-off reads: the kit's standard-cell Liberty
# (0.1.4, as the flow and both sign-off configurations), the kit's SRAM and
# pad Liberty, and the extraction rules of the kit's own flow set-up. (The
# platform's copy of the 64x64 SRAM Liberty differs from the kit's only in a
# malformed max_capacitance, which the kit's has right.)
# Run 019's passes, on the flow's files, read setup -0.422 ns where its
# sign-off read -0.138 ns, and left a slew of 0.628 ns on a BIST address pin
# that only sign-off saw.
ECO_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
ECO_CELL_LIB = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell
ECO_VIEW = $(ECO_CELL_LIB)_$(1).lib $(foreach m,$(ECO_SRAMS),$(ECO_KIT)/sg13g2_sram/lib/$(m)_$(2).lib) \
           $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_$(3).lib
ECO_PASS_VIEWS = \
  SLOW_LIB_FILES="$(call ECO_VIEW,slow_1p08V_125C,slow_1p08V_125C,slow_1p08V_3p0V_125C)" \
  FAST_LIB_FILES="$(call ECO_VIEW,fast_1p32V_m40C,fast_1p32V_m55C,fast_1p32V_3p6V_m40C)" \
  TYP_LIB_FILES="$(call ECO_VIEW,typ_1p20V_25C,typ_1p20V_25C,typ_1p2V_3p3V_25C)" \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Release 1.2 reads its own mode files in constraints/eco, which source
# release 1.0's clock, board, scan and tester files. They time the SPI inputs
# from the falling edge of spi_sclk, as a mode-0 host drives them, and in the
# test modes no longer time spi_cs_n into the SPI frame clear, which
# test_mode masks. flow/eco.tcl reads constraints/ECO_MODE.sdc, so each pass
# names its mode eco/MODE, and the pass's routing report lands in the folder
# ECO_MODE_REPORTS.
ECO_SDC = $(wildcard constraints/eco/*.sdc) $(addprefix constraints/,clocks.sdc board.sdc scan.sdc tester.sdc)
ECO_MODE_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/muriqui_crx/base/5_4_eco_eco

ECO_EDITS  = $(ECO_WORK)/edits.tcl
ECO_APPLY  = $(ECO_RESULTS)/5_3_fillcell.odb
ECO_ROUTE  = $(ECO_RESULTS)/5_route.odb
ECO_GDS    = $(ECO_RESULTS)/6_final.gds

.PHONY: eco-rtl eco-synth eco-edits eco-apply eco-route eco-gds
eco-rtl: $(ECO_WORK)/rtl.done
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
eco-edits: $(ECO_EDITS)
eco-apply: $(ECO_APPLY)
eco-route: $(ECO_ROUTE)
eco-gds: $(ECO_GDS)

# input checksums, rewritten only when they change
$(ECO_WORK)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SUM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

$(ECO_WORK)/rtl.sum: ECO_SUM_INPUTS = $(FLOW_RTL) eco/rtl.patch
$(ECO_WORK)/synthesis.sum: ECO_SUM_INPUTS = $(FLOW_RTL) eco/rtl.patch flow/config.mk
$(ECO_WORK)/edits.sum: ECO_SUM_INPUTS = eco/cone_patch.py
$(ECO_WORK)/apply.sum: ECO_SUM_INPUTS = eco/apply.tcl flow/route_pre.tcl $(ECO_SDC)
$(ECO_WORK)/passes.sum: ECO_SUM_INPUTS = eco/eco.mk eco/passes.tcl eco/budget.tcl eco/budget_object.tcl flow/eco.tcl \
                                         flow/port_clock.tcl flow/port_hold.tcl flow/route_pre.tcl $(ECO_SDC)
$(ECO_WORK)/finishing.sum: ECO_SUM_INPUTS = flow/finish_pre.tcl flow/grid_trim.tcl flow/decap.tcl \
                                            flow/activ_fill.py flow/metal_fill.py

# patched copy of the RTL
$(ECO_WORK)/rtl.done: $(ECO_WORK)/rtl.sum
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_WORK)/synthesis.sum $(ECO_WORK)/rtl.done
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# netlist edits: the release's synthesized and final netlists against the
# patched one, with the scan inputs held as sign-off's [[inserted]] holds them
$(ECO_EDITS): $(ECO_WORK)/edits.sum $(ECO_RESULTS)/1_2_yosys.v $(FINAL_GDS)
	$(PYTHON) eco/cone_patch.py --before $(ORFS_RESULTS)/1_2_yosys.v --after $(ECO_RESULTS)/1_2_yosys.v \
	  --final $(ORFS_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) --hold scan_en=0 --hold test_mode=0 \
	  --tcl $@.new --report $(ECO_WORK)/edits.txt
	mv $@.new $@

# edits, sweep, placement and routing of the new cells on release 1.0's final database
$(ECO_APPLY): $(ECO_WORK)/apply.sum $(ECO_EDITS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply \
	  ECO_INPUT=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_OUTPUT=$(abspath $@) \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_SWEPT=$(abspath $(ECO_WORK))/swept.txt \
	  ECO_CHAINS_IN=$(abspath $(FLOW_WORK))/scan_chains.txt ECO_CHAINS_OUT=$(abspath $(ECO_WORK))/scan_chains.txt

# ECO passes, each judged and repaired on the extracted wires
# (eco/passes.tcl). Setup passes size cells on the worst path down to a
# margin of 0.1 ns, and keep a size or a buffer only where the worst slack
# does not fall and the worst path's endpoint gains. Hold passes buffer as
# the flow does and put delay cells at scan inputs that stay below the
# margin; ahead of each hold repair, eco/budget.tcl lists the endpoints and
# input ports with less than ECO_SETUP_ROOM of func setup at the slow
# corner, and the repair leaves those whose hold is met. Design passes mend
# slew and capacitance by sizing, and move the farthest loads of a driver
# over the fanout limit of 8 to a new buffer. The flow's repair_design is
# left out, since it times nets that have no wires yet. The last passes
# check hold at the fast corner in each mode on the routed wires of the
# passes before them: a hold buffer that a pass judged on its estimate can
# miss once routed.
ECO_SETUP_ROOM = 0.5
ECO_PASS_LIST = setup:func:slow skew:func:slow hold:func:slow hold:func:fast hold:shift:fast hold:shift:slow \
                hold:capture:fast hold:capture:slow design:func:slow design:func:typ design:capture:slow \
                clockslew:func:typ setup:func:slow hold:shift:fast hold:func:fast design:func:slow hold:capture:fast

# the ECO passes, with release 1.0's cells kept in place
# ECO_RESUME=N keeps the databases of the passes before pass N where they
# exist, for a change that cannot alter them; by default every pass runs.
$(ECO_ROUTE): $(ECO_WORK)/passes.sum $(ECO_APPLY)
	mkdir -p $(ECO_MODE_REPORTS)
	input=$(ECO_APPLY); index=0; \
	for pass in $(ECO_PASS_LIST); do \
	  index=$$((index + 1)); \
	  name=$${index}_$${pass//:/_}; \
	  IFS=: read check mode corner <<< "$$pass"; \
	  output=$(ECO_RESULTS)/5_4_eco_$$name.odb; \
	  if [ $$index -lt 0$(ECO_RESUME) ] && [ -f $$output ]; then input=$$output; continue; fi; \
	  rm -f $$output $(ECO_RESULTS)/5_4_eco_$$name.budget; \
	  for step in check budget repair; do \
	    [ -f $$output ] && break; \
	    [ $$step = budget ] && [ $$check != hold ] && continue; \
	    script=passes; [ $$step = budget ] && script=budget; \
	    $(ECO_ORFS) $(ECO_PASS_VIEWS) run RUN_SCRIPT=$(CURDIR)/eco/$$script.tcl RUN_LOG_NAME_STEM=5_4_eco_$${name}_$$step \
	      ECO_STEP=$$step ECO_CHECK=$$check ECO_MODE=eco/$$mode ECO_CORNER=$$corner \
	      ECO_INPUT=$(abspath $$input) ECO_OUTPUT=$(abspath $$output) ECO_START=$(abspath $(ORFS_RESULTS))/6_final.odb \
	      ECO_SPEF=$(abspath $(ECO_RESULTS))/5_4_eco_$$name.spef ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) \
	      ECO_BUDGET=$(abspath $(ECO_RESULTS))/5_4_eco_$$name.budget \
	      ECO_BUDGET_SPEF=$(abspath $(ECO_RESULTS))/5_4_eco_$${name}_budget.spef || exit 1; \
	  done; \
	  input=$$output; \
	done; \
	cp $$input $@
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# final report, stream, seal ring and fill, as release 1.0's GDS stage
$(ECO_GDS): $(ECO_WORK)/finishing.sum $(ECO_ROUTE)
	$(ECO_ORFS) do-finish do-gds
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(ECO_RESULTS)/6_final.def); \
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$(ECO_RESULTS)/6_2_sealed.gds
	$(PYTHON_EXE) flow/activ_fill.py $(ECO_RESULTS)/6_2_sealed.gds $(ECO_RESULTS)/6_3_activ.gds
	$(PYTHON_EXE) flow/metal_fill.py --threads 4 $(ECO_RESULTS)/6_3_activ.gds $(ECO_RESULTS)/6_4_metal.gds
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(abspath $@) -rd no_activ -rd no_metal \
	  $(ECO_RESULTS)/6_4_metal.gds

# small picture of the shipped chip's routed layout for runs/ (release 1.2;
# runs/routed-1.1.png was drawn by this rule at release 1.1)
.PHONY: eco-picture
eco-picture: runs/routed-1.2.png

runs/routed-1.2.png: $(ECO_GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(ECO_RESULTS)/6_final.def $@ --size 800

# frozen table of the ECO's sign-off: release 1.0's database, the swept cells excepted
# The table is committed, so that the RTL checks of the shipped chip's
# configuration run without a layout. Sign-off fails while the committed
# table differs from the one that the apply gives.
$(ECO_WORK)/frozen.toml: eco/frozen_except.py $(ECO_APPLY)
	$(PYTHON) eco/frozen_except.py $(ECO_WORK)/swept.txt --start $(ORFS_RESULTS)/6_final.odb --out $@

.PHONY: eco-frozen
eco-frozen: $(ECO_WORK)/frozen.toml
	@cmp -s $< eco/frozen.toml || { echo "eco/frozen.toml differs from $<: copy it and commit"; diff eco/frozen.toml $< | head -20; exit 1; }

# the patched bench beside the patched RTL
$(ECO_WORK)/tb/muriqui_crx_tb.sv: tb/muriqui_crx_tb.sv eco/bench.patch
	rm -rf $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r tb $(ECO_WORK)/tb
	patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch < eco/bench.patch

# cases written by the model under the shipped chip's rule (G: release 1.1's
# re-acquisition and the qualified lock), the weak-signal relock case among them
$(ECO_WORK)/cases.sum: ECO_SUM_INPUTS = $(sort $(wildcard model/*.py)) eco/eco.mk
$(ECO_WORK)/cases.done: $(ECO_WORK)/cases.sum
	rm -rf $(ECO_WORK)/cases
	$(PYTHON) model/cases.py --rule G --out $(ECO_WORK)/cases
	touch $@

# ECO_SIGNOFF_FLAGS=--record renews the ECO's rows of runs/signoff.csv
.PHONY: eco-signoff
eco-signoff: $(ECO_GDS) eco-frozen $(ECO_WORK)/tb/muriqui_crx_tb.sv $(ECO_WORK)/cases.done
	signoff run signoff/muriqui_crx_eco.toml --out build/signoff/eco -j 8 $(ECO_SIGNOFF_FLAGS)

# Own sign-off of the shipped chip (releases 1.1 and 1.2): the scripts of own-signoff on the ECO's files,
# each in its own folder under $(ECO_WORK)/scr, after the ECO's sign-off run.
# The ECO has no floorplan of its own, so its final database is held to
# release 1.0's floorplan, with the chains of the ECO's chain file.
# The target builds nothing. It first compares the synthesized netlist and
# final database with the checksums that the sign-off report recorded, since
# a final database of an earlier edit can still lie in $(ECO_RESULTS).
ECO_SIGNOFF    = build/signoff/eco
ECO_SCRATCH    = $(ECO_WORK)/scr
ECO_OWN_CHECKS = xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan spi-clear \
                 tm2-space

.PHONY: eco-own-signoff
eco-own-signoff:
	@set -o pipefail; \
	failed=; \
	echo "== inputs"; \
	stale=; \
	for file in $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.odb; do \
	  sum=$$(sha256sum < $$file 2> /dev/null | cut -c1-64); \
	  grep -qF "\"$$file\": \"$$sum\"" $(ECO_SIGNOFF)/report.json 2> /dev/null || stale="$$stale $$file"; \
	done; \
	[ $(ECO_RESULTS)/6_final.odb -nt $(ECO_WORK)/scan_chains.txt ] || stale="$$stale $(ECO_WORK)/scan_chains.txt"; \
	[ -f $(ECO_RESULTS)/6_final.v ] && [ ! $(ECO_RESULTS)/6_final.v -ot $(ECO_RESULTS)/6_final.odb ] \
	  || stale="$$stale $(ECO_RESULTS)/6_final.v"; \
	if [ -n "$$stale" ]; then \
	  echo "ECO INPUTS FAIL: not from the run that $(ECO_SIGNOFF)/report.json signed off:$$stale"; \
	  failed=" inputs"; \
	else \
	  echo "ECO INPUTS PASS: netlist and final database as signed off in $(ECO_SIGNOFF)/report.json"; \
	fi; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check"; \
	  work=$(ECO_SCRATCH)/$$check; \
	  mkdir -p $$work; \
	  case $$check in \
	    xcheck) \
	      XCHECK_WORK=$$work XCHECK_TB=$(ECO_WORK)/tb scripts/reset_xcheck.sh $(ECO_RESULTS)/1_2_yosys.v ;; \
	    clock-tree) \
	      spef=$$(find $(ECO_SIGNOFF) -name '*slow*.spef' 2> /dev/null | sort | head -1); \
	      env CLOCK_ODB=$(ECO_RESULTS)/6_final.odb $${spef:+CLOCK_SPEF=$$spef} \
	        openroad -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl 2>&1 | tee $$work/clock_tree.log ;; \
	    em) \
	      $(PYTHON) scripts/em_check.py $(ECO_SIGNOFF)/ir --odb $(ECO_RESULTS)/6_final.odb --work $$work ;; \
	    idle-power) \
	      $(PYTHON) scripts/idle_power.py --odb $(ECO_RESULTS)/6_final.odb --report $(ECO_SIGNOFF)/report.json \
	        --work $$work ;; \
	    scan-shift) \
	      SCAN_WORK=$$work SCAN_TB=$(ECO_WORK)/tb SCAN_CHAINS=$(ECO_WORK)/scan_chains.txt \
	        scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v ;; \
	    bist-netlist) \
	      BIST_WORK=$$work BIST_TB=$(ECO_WORK)/tb BIST_CASES=$(ECO_WORK)/cases \
	        scripts/bist_netlist.sh $(ECO_RESULTS)/6_final.v ;; \
	    gate-probes) \
	      PROBE_WORK=$$work PROBE_RTL=$(ECO_WORK)/rtl PROBE_TB=$(ECO_WORK)/tb PROBE_CASES=$(ECO_WORK)/cases \
	        scripts/gate_probes.sh ;; \
	    spi-clear) \
	      scripts/spi_clear_proof.sh $(ECO_WORK)/rtl | tee $$work/spi_clear.log ;; \
	    check-floorplan) \
	      $(PYTHON) scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.odb \
	        --placed $(ECO_RESULTS)/6_final.odb --chains $(ECO_WORK)/scan_chains.txt --placed-outline \
	        | tee $$work/check_floorplan.log ;; \
	    tm2-space) \
	      $(PYTHON_EXE) scripts/tm2_space.py $(ECO_GDS) --markers $$work/tm2_space.lyrdb \
	        | tee $$work/tm2_space.log ;; \
	    *) \
	      echo "ECO OWN SIGNOFF: no rule for $$check"; false ;; \
	  esac || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO OWN SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "ECO OWN SIGNOFF PASS: $(ECO_OWN_CHECKS)"
