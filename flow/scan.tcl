# Scan flops
# This runs before the power grid is built, because scan_replace crashes on
# a database that already has one. Chains are stitched after placement.
scan_replace

set block [ord::get_db_block]
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 10 "$plain flops were left without a scan twin"
}
