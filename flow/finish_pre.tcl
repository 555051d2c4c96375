# Finishing, before the final database is written
#
# Grid stripes that run over a pad strap of the other supply are cut back
# (flow/grid_trim.tcl). Then the fill of the rows is placed again with
# decoupling cells first (flow/decap.tcl): the ECO passes remove and place
# the plain fill around each repair, and the decap cells go in once, on the
# database that is streamed.
source $::env(PROJECT_DIR)/flow/grid_trim.tcl

# The plain fill is that of FILL_CELLS in flow/config.mk, which the flow
# does not pass to this stage.
source $::env(PROJECT_DIR)/flow/decap.tcl
remove_fillers
place_decaps {sg13g2_decap_8 sg13g2_decap_4} sg13g2_fill_1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
