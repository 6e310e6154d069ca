# CLOCK GATE PADDING
# A clock gate drives a whole register bank and draws more current than any
# other cell. Side by side on one rail segment, three of them set the placed
# top's worst drop (run top-10). Each gets four sites of space a side
# whenever cells are legalized.
set gates {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICG* [$master getName]]} {
      lappend gates [$master getName]
    }
  }
}
set_placement_padding -masters $gates -left 4 -right 4
