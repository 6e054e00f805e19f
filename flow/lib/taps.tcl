# The tap step leaves end caps under a macro that stands flush with the core
# edge, in the rows within its halo of that edge; they are removed here.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro [$inst getBBox]
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    if {[[$cell getMaster] getType] ne "BLOCK" && [$cell isFixed] &&
        [$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
        [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      odb::dbInst_destroy $cell
      incr removed
    }
  }
}
puts "taps: removed $removed cells under macros"
