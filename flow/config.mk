# Muriqui-CRX on ORFS, ihp-sg13g2

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = muriqui_crx
export DESIGN_NICKNAME = muriqui_crx

export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit views
# Every view comes from the kit. Only the bond pad is the platform's, since
# the kit has no abstract of one. Sign-off reads the platform's older copy
# of the standard-cell Liberty and of the 64x64 SRAM's; on the routed chip
# of run 011 the kit's views gave 0.05 ns less setup slack at the slow
# corner and 0.03 ns less hold slack at the fast one, so the flow's repairs
# err on the safe side.
export LOAD_ADDITIONAL_FILES = 0
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF   = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef) \
                         $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds) \
                   $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
                   $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# corners
# The SRAMs' fast view is characterised at -55 C, the nearest to the cells' -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIB_FILES  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never logic, and every flop stays a size-1 reset flop, so that
# scan_replace has exactly one twin, sg13g2_sdfrbpq_1, for each of them.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                        sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss \
                        sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                        sg13g2_sdfbbp_1

export SDC_FILE  = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES = 8

# synthesis
export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
# The flow SDC takes its period from a sourced file, where the platform's
# search for it does not look, so ABC gets the period here.
export ABC_CLOCK_PERIOD_IN_PS = 7142

# floorplan
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pads.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pad_straps.tcl
export REMOVE_ABC_BUFFERS  = 1
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY     = 0.60
export HOLD_SLACK_MARGIN = 0.05
export PRE_RESIZE_TCL                    = $(PROJECT_DIR)/flow/resize_pre.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(PROJECT_DIR)/flow/repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/repair_post.tcl
# clock tree
# The stage starts by stitching the scan chains on the placed database.
# Sink clusters stay within IHP's fanout limit of 8, which binds the tree
# as well. The tree gets no rule of its own from the builder, because
# repair_timing after it is known to stop on such nets (ODB-0445); the
# trunk gets its rule once the repair is done.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/cts_pre.tcl
# The builder's own choice put sg13g2_buf_16 at every node, 1,458 of them,
# and they drew 7.7 mW of the 24.4 mW that a search burst takes (run 011,
# make idle-power). The leaves, each driving one cluster of registers, are
# now sg13g2_buf_4. The levels above stay sg13g2_buf_16: sg13g2_buf_8 there
# saved another 1.5 mW of the demodulator's branch at full activity but
# cost 0.08 ns of insertion delay, which the 3.5 ns cap cannot spare (run
# 012 trials). The builder's dummy loads, 382 cells that only balance
# skew, are left out.
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                      -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                      -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                      -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CRX_FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
# routing
# Layer adjustments for the router live in its own hook, since the placer
# reads the floorplan's values too. The platform's fill list has decap
# cells, which can break M1.b, so only plain fill is used. It goes in after
# detailed routing, because the antenna repair there cannot place its
# diodes among fill cells (DPL-0036).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# finishing
# Grid stripes that run over a pad strap of the other supply are cut back
# before the final database is written.
# The rows' fill is then placed again with decap cells first (flow/decap.tcl):
# checked against the routed Metal1, they did not break M1.b after all, and
# the plain fill of the routing stage above stays only for the ECO passes.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/finish_pre.tcl
# Sign-off computes the static drop, fed at the supply pads. The flow's own
# analysis would feed the grid over its top straps, so it is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
