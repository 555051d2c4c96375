# Release 1.1: functional ECO on release 1.0's routed database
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
$(ECO_WORK)/apply.sum: ECO_SUM_INPUTS = eco/apply.tcl flow/route_pre.tcl
$(ECO_WORK)/passes.sum: ECO_SUM_INPUTS = flow/eco.tcl flow/port_clock.tcl flow/port_hold.tcl flow/route_pre.tcl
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

# the flow's ECO passes, as release 1.0 ran them
$(ECO_ROUTE): $(ECO_WORK)/passes.sum $(ECO_APPLY)
	input=$(ECO_APPLY); index=0; \
	for pass in $(ECO_PASSES); do \
	  index=$$((index + 1)); \
	  name=$${index}_$${pass//:/_}; \
	  IFS=: read check mode corner <<< "$$pass"; \
	  output=$(ECO_RESULTS)/5_4_eco_$$name.odb; \
	  rm -f $$output; \
	  for step in check repair; do \
	    [ -f $$output ] && break; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${name}_$$step \
	      ECO_STEP=$$step ECO_CHECK=$$check ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_INPUT=$(abspath $$input) ECO_OUTPUT=$(abspath $$output) \
	      ECO_SPEF=$(abspath $(ECO_RESULTS))/5_4_eco_$$name.spef || exit 1; \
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

# frozen table of the ECO's sign-off: release 1.0's database, the swept cells excepted
$(ECO_WORK)/frozen.toml: eco/frozen_except.py $(ECO_APPLY)
	$(PYTHON) eco/frozen_except.py $(ECO_WORK)/swept.txt --start $(ORFS_RESULTS)/6_final.odb --out $@

# the patched bench beside the patched RTL
$(ECO_WORK)/tb/muriqui_crx_tb.sv: tb/muriqui_crx_tb.sv eco/bench.patch
	rm -rf $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r tb $(ECO_WORK)/tb
	patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch < eco/bench.patch

.PHONY: eco-signoff
eco-signoff: $(ECO_GDS) $(ECO_WORK)/frozen.toml $(ECO_WORK)/tb/muriqui_crx_tb.sv
	signoff run signoff/muriqui_crx_eco.toml --out build/signoff/eco -j 8
