# Hand-off views of the final chip, and the pinout
#
#   make views           GDS, LEF, Liberty, netlists, SPEF and SDC of the final
#                        database in build/views, each read back once by the
#                        tool that consumes it (build/views/readback.txt)
#   make pinout          doc/pinout.rst, the pad table, from the final database
#   make views-selftest  the read-back must fail on a truncated LEF
#   make views-1.1       the same views of release 1.1 in build/views-1.1
#   make pinout-1.1      release 1.1's pad table, compared with doc/pinout.rst
#   make views-1.2, pinout-1.2  the same for release 1.2 in build/views-1.2
#
# The flow's results are inputs only. No rule here builds them, so these
# targets never start a flow stage; they fail when an input is missing.
# A checksum of the inputs (build/views/inputs.sum) is rewritten only when
# one of them changes, and the views are rebuilt from it.
#
# Corners and modes are those of the sign-off configuration: each corner's
# Liberty files are the kit's cells and SRAMs at its name and its extra_lib
# (the pads), and each mode's SDC files are read from the project's root.

VIEWS_DIR     ?= build/views
VIEWS_CONFIG  ?= signoff/muriqui_crx.toml
FINAL_ODB     ?= build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb
FINAL_GDS     ?= build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.gds
VIEWS_THREADS ?= 4
VIEWS_PYTHON  ?= python3
VIEWS_SDC_INPUTS ?= constraints/*.sdc

VIEWS_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_TECH_LEF  = $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_LYP       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
VIEWS_CORNERS_PY = $(VIEWS_PYTHON) scripts/views/corners.py $(VIEWS_CONFIG)

# Cell LEFs for the read-back of the netlist with supply pins: as the flow
# reads them (flow/config.mk), the bond pad from the platform.
VIEWS_CELL_LEFS = $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEWS_KIT)/sg13g2_io/lef/sg13g2_io.lef \
                  $(foreach m,$(shell $(VIEWS_CORNERS_PY) macros),$(VIEWS_KIT)/sg13g2_sram/lef/$(m).lef) \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Corner RC, as sign-off extracts it: the kit's OpenRCX rules at the typical
# corner, with all capacitance scaled by 1.12 at the slow and by 0.88 at the
# fast corner; wire and via resistance unscaled.
VIEWS_RC_SCALES = slow=1.12 typical=1.0 fast=0.88

VIEWS_CORNERS = $(shell $(VIEWS_CORNERS_PY) corners)
VIEWS_MODES   = $(shell $(VIEWS_CORNERS_PY) modes)

VIEWS_OPENROAD = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit
# runs a Tcl script, keeps its log and fails unless the script got to its end
views_run = $(VIEWS_OPENROAD) $(1) > $(2) 2>&1; \
  if ! grep -q 'SCRIPT FINISHED' $(2); then tail -5 $(2); echo "views: $(1) failed, see $(2)"; exit 1; fi

VIEWS_GDS      = $(VIEWS_DIR)/muriqui_crx.gds
VIEWS_LEF      = $(VIEWS_DIR)/muriqui_crx.lef
VIEWS_NETLIST  = $(VIEWS_DIR)/muriqui_crx.v
VIEWS_PG       = $(VIEWS_DIR)/muriqui_crx.pg.v
VIEWS_SPEF     = $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/muriqui_crx.$(c).spef)
VIEWS_LIBERTY  = $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/muriqui_crx.$(c).lib)
VIEWS_SDC      = $(foreach m,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/muriqui_crx.$(m).sdc)
VIEWS_MODEL_SDC = $(VIEWS_DIR)/sdc/muriqui_crx.func.model.sdc
VIEWS_SUM      = $(VIEWS_DIR)/inputs.sum
VIEWS_LOGS     = $(VIEWS_DIR)/logs

.PHONY: views views-selftest pinout VIEWS_FORCE

views: $(VIEWS_DIR)/readback.txt

$(VIEWS_SUM): VIEWS_FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_ODB) $(FINAL_GDS); do \
	  [ -f $$file ] || { echo "views: missing $$file; the flow has not finished"; exit 1; }; \
	done
	@sha256sum $(FINAL_ODB) $(FINAL_GDS) $(VIEWS_CONFIG) $(VIEWS_SDC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# the GDS with seal ring and fill, a copy of the file that sign-off reads
$(VIEWS_GDS): $(VIEWS_SUM) scripts/views/corners.py
	@read_by_signoff=$$($(VIEWS_CORNERS_PY) gds) || exit 1; \
	if [ "$$(realpath $$read_by_signoff)" != "$$(realpath $(FINAL_GDS))" ]; then \
	  echo "views: FINAL_GDS $(FINAL_GDS) is not the GDS of $(VIEWS_CONFIG), $$read_by_signoff"; exit 1; \
	fi
	cp $(FINAL_GDS) $@.tmp
	mv $@.tmp $@

# bond pad openings of the GDS, for the LEF's pins
$(VIEWS_LOGS)/openings.txt: $(VIEWS_GDS) scripts/views/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views/gds.py $< $(VIEWS_LYP) muriqui_crx $@ > $(VIEWS_LOGS)/gds.log 2>&1 || { cat $(VIEWS_LOGS)/gds.log; exit 1; }

# LEF abstract, bond pads as pins, pins cut out of the obstructions
$(VIEWS_LEF): $(VIEWS_LOGS)/openings.txt scripts/views/lef.tcl scripts/views/lef_obs.py
	VIEWS_ODB=$(FINAL_ODB) VIEWS_OPENINGS=$< VIEWS_OUT=$(VIEWS_LOGS)/abstract.lef \
	  $(call views_run,scripts/views/lef.tcl,$(VIEWS_LOGS)/lef.log)
	$(VIEWS_PYTHON) scripts/views/lef_obs.py $(VIEWS_LOGS)/abstract.lef $@

# final netlist, without and with supply pins
$(VIEWS_NETLIST): $(VIEWS_SUM) scripts/views/netlist.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS_DIR) $(call views_run,scripts/views/netlist.tcl,$(VIEWS_LOGS)/netlist.log)

$(VIEWS_PG): $(VIEWS_NETLIST)

# SPEF of every corner from one extraction
$(VIEWS_LOGS)/spef.log: $(VIEWS_SUM) scripts/views/spef.tcl scripts/views/corners.py
	@mkdir -p $(VIEWS_DIR)/spef $(@D)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_RULES=$(VIEWS_RCX_RULES) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  VIEWS_SPEF_CORNERS="$$($(VIEWS_CORNERS_PY) scales $(VIEWS_RC_SCALES) | tr '\n' ' ')" VIEWS_OUT=$(VIEWS_DIR)/spef \
	  $(call views_run,scripts/views/spef.tcl,$@.tmp)
	mv $@.tmp $@

$(VIEWS_SPEF): $(VIEWS_LOGS)/spef.log

# flat SDC of each mode, timed as the views are; the typical corner's cells
$(VIEWS_DIR)/sdc/muriqui_crx.%.sdc: $(VIEWS_SUM) scripts/views/sdc.tcl scripts/views/corners.py
	@mkdir -p $(@D) $(VIEWS_LOGS)
	typical=$$($(VIEWS_CORNERS_PY) scales $(VIEWS_RC_SCALES) | head -1 | cut -d' ' -f1); \
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS="$$($(VIEWS_CORNERS_PY) libs $$typical | tr '\n' ' ')" VIEWS_MODE=$* \
	  VIEWS_SDC_FILES="$$($(VIEWS_CORNERS_PY) sdc $* | tr '\n' ' ')" VIEWS_ROOT=$(CURDIR) VIEWS_OUT=$@ \
	  $(call views_run,scripts/views/sdc.tcl,$(VIEWS_LOGS)/sdc.$*.log)

# func without set_driving_cell, for the timing models
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/sdc/muriqui_crx.func.sdc scripts/views/filter_sdc.py
	$(VIEWS_PYTHON) scripts/views/filter_sdc.py $< $@ set_driving_cell

# Liberty timing model of each corner, a session each with only its Liberty
$(VIEWS_DIR)/lib/muriqui_crx.%.lib: $(VIEWS_LOGS)/spef.log $(VIEWS_MODEL_SDC) scripts/views/liberty.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS="$$($(VIEWS_CORNERS_PY) libs $* | tr '\n' ' ')" \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/muriqui_crx.$*.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_CORNER=$* VIEWS_OUT=$@ \
	  $(call views_run,scripts/views/liberty.tcl,$(VIEWS_LOGS)/liberty.$*.log)

VIEWS_READBACK = $(VIEWS_PYTHON) scripts/views/readback.py --config $(VIEWS_CONFIG) --lyp $(VIEWS_LYP) \
  --tech-lef $(VIEWS_TECH_LEF) --cell-lefs $(VIEWS_CELL_LEFS) \
  $(foreach s,$(shell $(VIEWS_CORNERS_PY) scales $(VIEWS_RC_SCALES) | tr ' ' ':'),--scale $(subst :, ,$(s))) \
  --python $(PYTHON_EXE)

# Every view read back once; a failed read-back keeps its summary as
# readback.failed.txt and fails the target.
$(VIEWS_DIR)/readback.txt: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG) $(VIEWS_SPEF) $(VIEWS_LIBERTY) \
                           $(VIEWS_SDC) $(VIEWS_MODEL_SDC) scripts/views/readback.py scripts/views/lef_check.tcl \
                           scripts/views/lef_stubs.py
	rm -f $(VIEWS_DIR)/readback.failed.txt
	$(VIEWS_READBACK) --dir $(VIEWS_DIR) || { mv $@ $(VIEWS_DIR)/readback.failed.txt; exit 1; }

# The read-back must fail on a broken view: a copy of the views with the
# LEF cut in half.
views-selftest: $(VIEWS_DIR)/readback.txt
	rm -rf $(VIEWS_DIR)/selftest
	mkdir -p $(VIEWS_DIR)/selftest
	for view in muriqui_crx.v muriqui_crx.pg.v; do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_DIR)/selftest/$$view; done
	head -c $$(($$(stat -c %s $(VIEWS_LEF)) / 2)) $(VIEWS_LEF) > $(VIEWS_DIR)/selftest/muriqui_crx.lef
	if $(VIEWS_READBACK) --dir $(VIEWS_DIR)/selftest --only lef; then \
	  echo "views-selftest: FAIL, the read-back passed a truncated LEF"; exit 1; \
	else \
	  echo "views-selftest: PASS, the read-back failed on a truncated LEF"; \
	fi

# the pad table of the final database
pinout: scripts/pinout.py scripts/views/pinout.tcl
	@[ -f $(FINAL_ODB) ] || { echo "pinout: missing $(FINAL_ODB); the flow has not finished"; exit 1; }
	$(VIEWS_PYTHON) scripts/pinout.py --odb $(FINAL_ODB) --config $(VIEWS_CONFIG) --out doc/pinout.rst

# Release 1.1: the same views of the ECO's final database, timed with the
# ECO's sign-off configuration, and its pad table held to doc/pinout.rst
VIEWS_ECO_RESULTS = build/eco/flow/results/ihp-sg13g2/muriqui_crx/base
VIEWS_RELEASE    ?= 1.1
VIEWS_ECO_DIR     = build/views-$(VIEWS_RELEASE)
PINOUT_DOC       ?= doc/pinout.rst

.PHONY: views-1.1 pinout-1.1
views-1.1:
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_ECO_DIR) VIEWS_CONFIG=signoff/muriqui_crx_eco.toml \
	  FINAL_ODB=$(VIEWS_ECO_RESULTS)/6_final.odb FINAL_GDS=$(VIEWS_ECO_RESULTS)/6_final.gds \
	  VIEWS_SDC_INPUTS="constraints/*.sdc constraints/eco/*.sdc"

# The generated-by lines and the chain lengths differ by design (the ECO's
# flops joined the chains); every other line must be the same.
pinout-1.1: scripts/pinout.py scripts/views/pinout.tcl
	@[ -f $(VIEWS_ECO_RESULTS)/6_final.odb ] || { echo "pinout-$(VIEWS_RELEASE): missing $(VIEWS_ECO_RESULTS)/6_final.odb"; exit 1; }
	@[ -f $(PINOUT_DOC) ] || { echo "pinout-$(VIEWS_RELEASE): missing $(PINOUT_DOC)"; exit 1; }
	@mkdir -p $(VIEWS_ECO_DIR)
	$(VIEWS_PYTHON) scripts/pinout.py --odb $(VIEWS_ECO_RESULTS)/6_final.odb --config signoff/muriqui_crx_eco.toml \
	  --out $(VIEWS_ECO_DIR)/pinout.rst
	@sed -e '1,/^$$/d' -e '/^- chain [0-9]*: /d' $(PINOUT_DOC) > $(VIEWS_ECO_DIR)/pinout.doc.cmp
	@sed -e '1,/^$$/d' -e '/^- chain [0-9]*: /d' $(VIEWS_ECO_DIR)/pinout.rst > $(VIEWS_ECO_DIR)/pinout.eco.cmp
	@grep '^- chain [0-9]*: ' $(VIEWS_ECO_DIR)/pinout.rst
	@if [ ! -s $(VIEWS_ECO_DIR)/pinout.eco.cmp ]; then \
	  echo "pinout-$(VIEWS_RELEASE): FAIL, no pad table in $(VIEWS_ECO_DIR)/pinout.rst"; exit 1; \
	elif diff -u $(VIEWS_ECO_DIR)/pinout.doc.cmp $(VIEWS_ECO_DIR)/pinout.eco.cmp > $(VIEWS_ECO_DIR)/pinout.diff; then \
	  echo "pinout-$(VIEWS_RELEASE): PASS, the ECO's pads, ports and tables equal $(PINOUT_DOC) ($$(wc -l < $(VIEWS_ECO_DIR)/pinout.eco.cmp) lines)"; \
	else \
	  cat $(VIEWS_ECO_DIR)/pinout.diff; echo "pinout-$(VIEWS_RELEASE): FAIL, the ECO's pad table differs from $(PINOUT_DOC)"; exit 1; \
	fi

# Release 1.2 is built by the same ECO targets, on release 1.0's database.
.PHONY: views-1.2 pinout-1.2
views-1.2:
	$(MAKE) --no-print-directory views-1.1 VIEWS_RELEASE=1.2

pinout-1.2:
	$(MAKE) --no-print-directory pinout-1.1 VIEWS_RELEASE=1.2
