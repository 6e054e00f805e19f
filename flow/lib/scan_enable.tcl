# Split the scan-enable tree's wide nets by location. repair_design sizes the
# tree on estimated wires, and left up to 136 enable pins on one BUFx24 whose
# routed net then reached 388 ps of slew at SS against 320 ps. Nets of the
# tree that routed with at most 36 enable pins stayed under 200 ps, so each
# net here keeps at most 32 of them, behind a buffer beside its group.
set scan_enable_max_loads 32
set scan_enable_buffer BUFx4_ASAP7_75t_L

proc scan_enable_groups {iterms max_loads} {
  if {[llength $iterms] <= $max_loads} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [scan_enable_groups [lrange $sorted $half end] $max_loads]]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $scan_enable_buffer]
if {$master eq "NULL"} {
  error "scan_enable: no master $scan_enable_buffer"
}

# walk the tree from the port through its buffers
set nets [list [[$block findBTerm scan_en] getNet]]
set wide {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set enables {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enables $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $enables] > $scan_enable_max_loads} {
    lappend wide [list $net $enables]
  }
}

# one buffer for each group, at the group's centre
set added 0
foreach entry $wide {
  lassign $entry net enables
  foreach group [scan_enable_groups $enables $scan_enable_max_loads] {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set name scan_enable_$added
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan_enable: [$net getName] split, [llength $enables] enable pins"
}
global_connect
puts "scan_enable: [llength $nets] nets in the tree, [llength $wide] split, $added buffers added"
