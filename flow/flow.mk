# Implementation stages: synth, floorplan, place
#
# Each stage keeps a checksum of its inputs in build/flow/NAME.sum, which is
# rewritten only when the checksum changes. Make then compares the stage's
# database with that file, so a stage runs again when an input's content
# changes and never for a mere touch. Of flow/config.mk a stage reads the
# common settings at the top and its own section.

FLOW_WORK   ?= build/flow
FLOW_RTL    ?= $(sort $(wildcard rtl/*.sv))
ORFS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/muriqui_crx/base
PLACED_ODB   = $(ORFS_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
       VERILOG_FILES="$(abspath $(FLOW_RTL))"

SYNTH_INPUTS     = $(FLOW_RTL)
FLOW_SDC         = $(addprefix constraints/,flow.sdc clocks.sdc board.sdc ports.sdc)
FLOORPLAN_INPUTS = $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_SDC) \
                   $(addprefix flow/,floorplan.tcl pads.tcl scan.tcl tracks.tcl fastroute.tcl \
                     macros.tcl rows.tcl pdn.tcl pad_straps.tcl)
PLACE_INPUTS     = $(ORFS_RESULTS)/2_floorplan.odb flow/resize_pre.tcl
REPAIR_INPUTS    = $(ORFS_RESULTS)/3_5_place_dp.odb flow/repair_pre.tcl flow/repair_post.tcl

.PHONY: synth floorplan place place-timing place-congestion place-picture power-sources FORCE
synth: $(ORFS_RESULTS)/1_2_yosys.v
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)

$(FLOW_WORK)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SUM_INPUTS) > $@.new
	@awk '/^# (synthesis|floorplan|placement|clock tree|routing|finishing)$$/ { section = $$2 } !section || section == "$(SECTION)"' \
	  flow/config.mk | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_WORK)/%.sum: SECTION = $*
$(FLOW_WORK)/repair.sum: SECTION = placement
$(FLOW_WORK)/synthesis.sum: SUM_INPUTS = $(SYNTH_INPUTS)
$(FLOW_WORK)/floorplan.sum: SUM_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_WORK)/floorplan.sum: $(ORFS_RESULTS)/1_2_yosys.v
$(FLOW_WORK)/placement.sum: SUM_INPUTS = $(PLACE_INPUTS)
$(FLOW_WORK)/placement.sum: $(ORFS_RESULTS)/2_floorplan.odb
$(FLOW_WORK)/repair.sum: SUM_INPUTS = $(REPAIR_INPUTS)
$(FLOW_WORK)/repair.sum: $(ORFS_RESULTS)/3_5_place_dp.odb

$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_WORK)/synthesis.sum
	$(ORFS) do-yosys-canonicalize do-yosys

# The SDC is read afresh here, so a constraint change restarts at the floorplan.
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sum
	cp constraints/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(ORFS_RESULTS)/3_5_place_dp.odb: $(FLOW_WORK)/placement.sum
	$(ORFS) do-place

# Timing repair right after placement, so that the placed database is judged
# as the tree builder will receive it. Its result becomes 3_place.odb.
$(PLACED_ODB): $(FLOW_WORK)/repair.sum
	$(ORFS) do-3_6_place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)

# placed timing at the slow corner, one report a mode
TIMING_MODES = func bist shift capture
place-timing: $(foreach mode,$(TIMING_MODES),$(FLOW_WORK)/timing/$(mode).txt)

$(FLOW_WORK)/timing/%.txt: $(PLACED_ODB) flow/timing.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	MODE=$* PLACED_ODB=$(PLACED_ODB) openroad -no_init -threads 8 -exit flow/timing.tcl > $@.log 2>&1
	@mv $@.log $@

# global-route congestion of the placed database, routes not kept
place-congestion: $(FLOW_WORK)/congestion.txt

$(FLOW_WORK)/congestion.txt: $(PLACED_ODB) flow/congestion.tcl flow/fastroute.tcl
	PLACED_ODB=$(PLACED_ODB) REPORT=$(FLOW_WORK)/congestion.rpt \
	  openroad -no_init -threads 8 -exit flow/congestion.tcl > $@.log 2>&1
	@mv $@.log $@

# sign-off's feed points at the supply pads, for signoff/muriqui_crx.toml
power-sources: $(PLACED_ODB)
	@PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit flow/power_sources.tcl | grep '^sources'

# small picture of the placed chip for runs/
place-picture: runs/placed.png

runs/placed.png: $(PLACED_ODB) flow/picture.py
	echo 'read_db $(PLACED_ODB); write_def $(FLOW_WORK)/3_place.def' | openroad -no_init -no_splash -exit > /dev/null
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/3_place.def $@ --size 800

# Stages after placement: clock tree, routing, ECO, GDS
#
# The clock tree stage stitches the scan chains first, so a change of the
# stitch script restarts at the tree.
CTS_ODB   = $(ORFS_RESULTS)/4_cts.odb
GRT_ODB   = $(ORFS_RESULTS)/5_1_grt.odb
ROUTE_ODB = $(ORFS_RESULTS)/5_3_fillcell.odb
ECO_ODB   = $(ORFS_RESULTS)/5_route.odb
FINAL_GDS = $(ORFS_RESULTS)/6_final.gds

CTS_INPUTS = $(PLACED_ODB) flow/cts_pre.tcl scripts/scan_stitch.tcl flow/cts_post.tcl flow/port_clock.tcl $(FLOW_SDC)
GRT_INPUTS = $(CTS_ODB) flow/route_pre.tcl flow/hold.tcl flow/port_hold.tcl

.PHONY: cts grt route eco gds route-picture
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
gds: $(FINAL_GDS)

$(FLOW_WORK)/clock.sum: SUM_INPUTS = $(CTS_INPUTS)
$(FLOW_WORK)/clock.sum: $(PLACED_ODB)
$(FLOW_WORK)/routing.sum: SUM_INPUTS = $(GRT_INPUTS)
$(FLOW_WORK)/routing.sum: $(CTS_ODB)

$(CTS_ODB): $(FLOW_WORK)/clock.sum
	$(ORFS) do-cts

# Global route with the flow's repair, then the port hold passes of
# flow/hold.tcl, one mode and corner each. The last pass writes the 5_1_grt
# that the detailed router reads.
HOLD_PASSES = func:fast shift:fast shift:slow func:slow

$(GRT_ODB): $(FLOW_WORK)/routing.sum
	$(ORFS) do-5_1_grt
	mv $(ORFS_RESULTS)/5_1_grt.odb $(ORFS_RESULTS)/5_1_1_grt_repair.odb
	input=$(ORFS_RESULTS)/5_1_1_grt_repair.odb; \
	for pass in $(HOLD_PASSES); do \
	  output=$(ORFS_RESULTS)/5_1_2_hold_$${pass/:/_}.odb; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_1_2_hold_$${pass/:/_} \
	    HOLD_MODE=$${pass%:*} HOLD_CORNER=$${pass#*:} HOLD_INPUT=$(abspath $$input) HOLD_OUTPUT=$(abspath $$output) || exit 1; \
	  input=$$output; \
	done; \
	cp $$input $@

# Detailed route and fill cells from the global route
$(ROUTE_ODB): $(GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO on the routed database, one check, mode and corner a pass, each in
# two sessions (flow/eco.tcl). A pass at one corner cannot see the other's
# slack, so setup at the slow corner is checked again after the hold passes.
# The skew pass delays the clock of port registers that are clocked early,
# to the mean arrival of clk (flow/port_clock.tcl). Hold is repaired in
# every mode that times a path of its own: capture is the only one that
# times scan_en. A hold pass also puts a delay cell at the pad of a port
# that still misses (flow/port_hold.tcl). The design passes come last, at
# the slow corner and at the typical one, where the SRAMs' input limit is
# tightest, so that no later pass leaves a slew or capacitance miss behind.
# Functional mode holds scan_en by case analysis, so its design passes
# never see the nets behind scan_en, where run 013 left a hold cell at
# 304 fF; one design pass in capture sees them. The last three take up
# what the design passes left in run 012: clock pins over 140 ps at the
# typical corner (sign-off allows 150 ps), then setup and hold once more at
# the corners that bind them. Their result is the flow's 5_route, which the GDS
# stage reads.
ECO_PASSES = setup:func:slow skew:func:slow hold:func:slow hold:func:fast hold:shift:fast hold:shift:slow \
             hold:capture:fast hold:capture:slow setup:func:slow design:func:slow design:func:typ \
             design:capture:slow clockslew:func:typ setup:func:slow hold:func:fast

$(FLOW_WORK)/eco.sum: SUM_INPUTS = $(ROUTE_ODB) flow/eco.tcl flow/port_clock.tcl flow/port_hold.tcl flow/route_pre.tcl
$(FLOW_WORK)/eco.sum: $(ROUTE_ODB)

$(ECO_ODB): $(FLOW_WORK)/eco.sum
	input=$(ROUTE_ODB); index=0; \
	for pass in $(ECO_PASSES); do \
	  index=$$((index + 1)); \
	  name=$${index}_$${pass//:/_}; \
	  IFS=: read check mode corner <<< "$$pass"; \
	  output=$(ORFS_RESULTS)/5_4_eco_$$name.odb; \
	  rm -f $$output; \
	  for step in check repair; do \
	    [ -f $$output ] && break; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${name}_$$step \
	      ECO_STEP=$$step ECO_CHECK=$$check ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_INPUT=$(abspath $$input) ECO_OUTPUT=$(abspath $$output) \
	      ECO_SPEF=$(abspath $(ORFS_RESULTS))/5_4_eco_$$name.spef || exit 1; \
	  done; \
	  input=$$output; \
	done; \
	cp $$input $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_route.sdc

# GDS: final report and stream, then the kit's seal ring, our Activ fill
# outside the cells (flow/activ_fill.py), our metal fill of Metal1 to Metal5
# (flow/metal_fill.py) and the kit's fill of TopMetal1 and TopMetal2. Fill
# is drawn in the GDS only, so the database and its extraction never see
# it. The kit's Activ and GatPoly fill is left out (-rd no_activ), since it
# is known to run for more than 27 minutes and 14 GB on a 3 mm die, and its
# metal fill (-rd no_metal), which keeps 1.5 to 2 um from every wire and
# left Metal2 to Metal5 under 25% in some 800 um windows (run 011).
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz

$(FLOW_WORK)/finishing.sum: SUM_INPUTS = $(ECO_ODB) flow/finish_pre.tcl flow/grid_trim.tcl flow/decap.tcl \
                                        flow/activ_fill.py flow/metal_fill.py
$(FLOW_WORK)/finishing.sum: $(ECO_ODB)

$(FINAL_GDS): $(FLOW_WORK)/finishing.sum
	$(ORFS) do-finish do-gds
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(ORFS_RESULTS)/6_final.def); \
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(ORFS_RESULTS)/6_1_merged.gds -rd output=$(ORFS_RESULTS)/6_2_sealed.gds
	$(PYTHON_EXE) flow/activ_fill.py $(ORFS_RESULTS)/6_2_sealed.gds $(ORFS_RESULTS)/6_3_activ.gds
	$(PYTHON_EXE) flow/metal_fill.py --threads 4 $(ORFS_RESULTS)/6_3_activ.gds $(ORFS_RESULTS)/6_4_metal.gds
	$(KLAYOUT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(abspath $@) -rd no_activ -rd no_metal \
	  $(ORFS_RESULTS)/6_4_metal.gds

# small picture of the routed chip for runs/
route-picture: runs/routed.png

runs/routed.png: $(FINAL_GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(ORFS_RESULTS)/6_final.def $@ --size 800
