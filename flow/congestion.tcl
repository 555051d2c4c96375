# Global-route congestion of the placed database
# A look at the channels and the macro edges before the tree is built. The
# routes are not kept.
read_db $::env(PLACED_ODB)
source flow/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
