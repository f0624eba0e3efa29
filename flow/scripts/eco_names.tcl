# =============================================================================
# eco_names.tcl : bracket-free names for the tree's own cells
# =============================================================================

# The tree stage named its gate delay buffers after the gates with the
# brackets left bare, and a SPEF written with such names does not read back.
# Those brackets become underscores. Port nets keep their bus index.
set block   [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[[0-9]+\].} $name]} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "Names without bare brackets $renamed"

