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
	@awk '/^# (synthesis|floorplan|placement)$$/ { section = $$2 } !section || section == "$(SECTION)"' \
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
