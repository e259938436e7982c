# Pin strip release

# Remove the partial blockages that kept the macro pin strips light during
# global placement, so that legalization and later repairs may fill them
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "Pin strips released: $released"
