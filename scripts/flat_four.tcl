set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_four: FAIL no $name given"
    exit 1
  }
  return $::env($name)
}

proc finish {} {
  if {[llength $::failures]} {
    puts "flat_four: $::corner $::step FAIL [llength $::failures] problems"
    exit 1
  }
  puts "flat_four: $::corner $::step PASS"
  exit 0
}

# copy of a pin or port of the stack, or "" when it belongs to none
proc copy_of {name} {
  if {[regexp {^leg(\d+)[/_]} $name -> copy]} {
    return leg$copy
  }
  if {[string match "$::sample_in\\\[*" $name]} {
    return leg0
  }
  if {[string match "$::sample_out\\\[*" $name]} {
    return leg[expr {$::copies - 1}]
  }
  return ""
}

# where a path starts or ends: a copy, "port" added for a top port
proc place {name} {
  set copy [copy_of $name]
  if {$::step eq "alone"} {
    set copy block
  }
  if {[llength [get_ports -quiet $name]]} {
    return "$copy port"
  }
  return $copy
}

# worst path of each check in one group, where a scope of * sorts the paths
# by their endpoints
proc collect {group category scope {count 1}} {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
      set stop [get_full_name [get_property $end endpoint]]
      lassign [place $start] from from_port
      lassign [place $stop] to to_port
      set kind $category
      set where $scope
      if {$where eq "*"} {
        set kind [expr {$from_port ne "" || $to_port ne "" ? "ports" : "inside"}]
        set where [expr {$to eq "" ? $from : $to}]
      }
      if {$::step eq "flat"} {
        set expected [switch $kind {
          inside {expr {$from eq $where && $to eq $where && $from_port eq "" && $to_port eq ""}}
          ports {expr {($from eq $where && $from_port ne "") || ($to eq $where && $to_port ne "")}}
          sample_in {expr {$from_port ne "" && $to eq $where}}
          sample_out {expr {$to_port ne "" && $from eq $where}}
          hop {expr {"$from>$to" eq $where && $from_port eq "" && $to_port eq ""}}
        }]
        if {!$expected} {
          fail "$group: the path from $start to $stop is no $kind path of $where"
        }
      }
      set key [list $kind $where $check]
      dict incr ::counts $key
      if {$kind eq "sample_in" || $kind eq "hop"} {
        dict set ::ends $key $stop 1
      }
      if {![dict exists $::figures $key] || $slack < [lindex [dict get $::figures $key] 0]} {
        dict set ::figures $key [list $slack $start $stop]
      }
    }
  }
}

set step [require STEP]
set corner [require CORNER]
set work [require WORK]
set netlist [require NETLIST]
set spef [require SPEF]
set lib_dir [require LIB_DIR]
foreach file [list $netlist $spef] {
  if {![file isfile $file]} {
    puts "flat_four: FAIL no file $file"
    exit 1
  }
}
set copies 4
set sample_in dac_in
set sample_out dac_out
set figures {}
set counts {}
set ends {}

# libraries of the corner
# The SIMPLE libraries hold timing groups on output pins, which the timer
# skips with a warning each.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

if {$step eq "alone"} {
  set block_sdc [require BLOCK_SDC]

  # the block alone, functional mode after the tree
  read_verilog $netlist
  link_design rutland_jdc
  read_spef $spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $block_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The SDC's loads reach the nets only once the SPEF is read again, because
  # the mean clock arrival has already reduced them.
  read_spef $spef

  # The budgets as the timer holds them, with the reference register that
  # at_mean_arrival chose at this corner, for the copies to take over.
  write_sdc -digits 6 -no_timestamp $work/block.sdc

  # path groups
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match "$sample_in\\\[*" [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match "$sample_out\\\[*" [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  group_path -name inputs -from $inputs
  group_path -name outputs -to $outputs
  group_path -name sample_in -from [get_ports "$sample_in\[*\]"]
  group_path -name sample_out -to [get_ports "$sample_out\[*\]"]
  set groups {inputs {ports block} outputs {ports block} sample_in {sample_in block} sample_out {sample_out block}}
} else {
  set hop_ohms [require HOP_OHMS]
  set hop_ff [require HOP_FF]
  set skew [require COPY_SKEW]
  if {![file isfile $work/block.sdc] || ![file isfile $work/alone.tsv]} {
    puts "flat_four: FAIL no constraints or figures of the block alone in $work"
    exit 1
  }

  # ports of the block, from its netlist
  set ports {}
  set in [open $netlist]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
      if {$name ne "rutland_jdc"} break
      set found 1
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $in
  if {!$found || ![llength $ports]} {
    puts "flat_four: FAIL no port declarations of rutland_jdc at the head of $netlist"
    exit 1
  }
  set widths {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$direction eq "inout"} {
      fail "port $name is an inout"
    }
    if {$msb ne "" && $lsb ne "0"} {
      fail "port $name\[$msb:$lsb\] does not end at bit 0"
    }
    dict set widths $name [expr {$msb eq "" ? 0 : $msb + 1}]
  }
  if {![dict exists $widths $sample_in] || ![dict exists $widths $sample_out] ||
      [dict get $widths $sample_in] != [dict get $widths $sample_out] || [dict get $widths $sample_in] == 0} {
    puts "flat_four: FAIL the block has no sample buses $sample_in and $sample_out of one width"
    exit 1
  }
  set bus_width [dict get $widths $sample_in]

  # top netlist
  # Copy k's dac_out drives copy k+1's dac_in. Every other port of a copy
  # comes out as a top port of its own, named after the copy.
  proc top_name {name copy} {
    if {$name eq $::sample_in} {
      return [expr {$copy == 0 ? $name : "sample_$copy"}]
    }
    if {$name eq $::sample_out} {
      return [expr {$copy == $::copies - 1 ? $name : "sample_[expr {$copy + 1}]"}]
    }
    return leg${copy}_$name
  }
  set top_ports {}
  set declarations {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach port $ports {
      lassign $port direction name msb lsb
      set top [top_name $name $copy]
      if {[string match sample_* $top] || $top in $top_ports} continue
      lappend top_ports $top
      lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$top;"
    }
  }
  set verilog $work/rutland_jdc_flat_four.v
  set out [open $verilog w]
  puts $out "// generated by scripts/flat_four.tcl"
  puts $out "module rutland_jdc_flat_four ([join $top_ports {, }]);"
  puts $out [join $declarations \n]
  for {set hop 1} {$hop < $copies} {incr hop} {
    puts $out "  wire \[[expr {$bus_width - 1}]:0\] sample_$hop;"
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    set pins [lmap port $ports {string cat ".[lindex $port 1]([top_name [lindex $port 1] $copy])"}]
    puts $out "  rutland_jdc leg$copy ([join $pins {, }]);"
  }
  puts $out "endmodule"
  close $out

  # parasitics of the top nets
  # Each top port joins its copy's pin through a resistor of 1 mohm, so that
  # the copy's SPEF finds the port as the driver or load of the port net. The
  # sample bus crosses each channel as one wire.
  set links $work/rutland_jdc_flat_four.spef
  set out [open $links w]
  puts $out "*SPEF \"IEEE 1481-1998\""
  puts $out "*DESIGN \"rutland_jdc_flat_four\""
  puts $out "*DATE \"\""
  puts $out "*VENDOR \"\""
  puts $out "*PROGRAM \"scripts/flat_four.tcl\""
  puts $out "*VERSION \"1\""
  puts $out "*DESIGN_FLOW \"PIN_CAP NONE\""
  puts $out "*DIVIDER /"
  puts $out "*DELIMITER :"
  puts $out "*BUS_DELIMITER \[ \]"
  puts $out "*T_UNIT 1 PS"
  puts $out "*C_UNIT 1 FF"
  puts $out "*R_UNIT 1 OHM"
  puts $out "*L_UNIT 1 HENRY"
  puts $out ""
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach port $ports {
      lassign $port direction name msb lsb
      set top [top_name $name $copy]
      set bits [expr {$msb eq "" ? [list ""] : {}}]
      if {$msb ne ""} {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          lappend bits "\[$bit\]"
        }
      }
      set kind [expr {$direction eq "input" ? "I" : "O"}]
      foreach bit $bits {
        if {[string match sample_* $top]} {
          if {$name ne $sample_out} continue
          set driver "leg$copy:$name$bit"
          set load "leg[expr {$copy + 1}]:$sample_in$bit"
          puts $out "*D_NET $top$bit $hop_ff"
          puts $out "*CONN"
          puts $out "*I $driver O"
          puts $out "*I $load I"
          puts $out "*CAP"
          puts $out "1 $driver [expr {$hop_ff / 2.0}]"
          puts $out "2 $load [expr {$hop_ff / 2.0}]"
          puts $out "*RES"
          puts $out "1 $driver $load $hop_ohms"
        } else {
          puts $out "*D_NET $top$bit 0"
          puts $out "*CONN"
          puts $out "*P $top$bit $kind"
          puts $out "*I leg$copy:$name$bit $kind"
          puts $out "*RES"
          puts $out "1 $top$bit leg$copy:$name$bit 0.001"
        }
        puts $out "*END"
        puts $out ""
      }
    }
  }
  close $out

  # constraints, the block's own for each copy
  # Every port, pin and clock of the block's constraints is renamed into its
  # copy. The sample bus keeps its budgets only at the ends of the stack.
  proc rename_object {kind name copy} {
    switch $kind {
      ports {
        set bus [regsub {\[\d+\]$} $name {}]
        if {$bus in [list $::sample_in $::sample_out]} {
          set top [top_name $bus $copy]
          return [expr {[string match sample_* $top] ? "" : $name}]
        }
        return leg${copy}_$name
      }
      clocks {
        return leg${copy}_$name
      }
      pins {
        return leg$copy/$name
      }
    }
  }
  proc rename_line {line copy} {
    set result ""
    while {[regexp -indices {\[get_(ports|pins|clocks) \{([^\}]*)\}\]} $line whole kind names]} {
      set kind [string range $line {*}$kind]
      set mapped {}
      foreach name [string range $line {*}$names] {
        set new [rename_object $kind $name $copy]
        if {$new ne ""} {
          lappend mapped $new
        }
      }
      if {![llength $mapped]} {
        return ""
      }
      append result [string range $line 0 [expr {[lindex $whole 0] - 1}]] "\[get_$kind {[join $mapped]}\]"
      set line [string range $line [expr {[lindex $whole 1] + 1}] end]
    }
    append result $line
    regsub {^(create_clock -name )(\S+)} $result "\\1leg${copy}_\\2" result
    regsub {^(set_clock_uncertainty -(?:setup|hold) \S+ )(\S+)$} $result "\\1leg${copy}_\\2" result
    return $result
  }
  set known {create_clock set_propagated_clock set_clock_uncertainty set_input_delay set_output_delay
             set_case_analysis set_timing_derate set_driving_cell set_load}
  set in [open $work/block.sdc]
  set lines [split [read $in] \n]
  close $in
  set top_sdc $work/rutland_jdc_flat_four.sdc
  set out [open $top_sdc w]
  puts $out "# generated by scripts/flat_four.tcl from the block's constraints at $corner"
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line] || [string match "current_design *" $line]} continue
    if {[lindex [split $line] 0] ni $known || [regexp {\[get_(?!ports |pins |clocks |lib_cells )} $line]} {
      fail "unread constraint: $line"
      continue
    }
    if {![regexp {\[get_(ports|pins|clocks) |^create_clock |^set_clock_uncertainty -(setup|hold) \S+ \S+$} $line]} {
      puts $out $line
      continue
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set renamed [rename_line $line $copy]
      if {$renamed ne ""} {
        puts $out $renamed
      }
    }
  }

  # The copies' clock ports are skewed by the chip. Odd copies take their
  # clocks COPY_SKEW later than even ones, so a hop from an even copy sees
  # the skew against hold and a hop from an odd copy against setup. A latency
  # range on each copy would not do, although it gives every hop both: OpenSTA
  # then charges the range in full to the copy's own port paths and in part to
  # its hold between registers, where one clock port has one arrival.
  puts $out ""
  puts $out "# clock skew between neighbouring copies"
  for {set copy 1} {$copy < $copies} {incr copy 2} {
    puts $out "set_clock_latency -source $skew \[get_clocks {leg${copy}_*}\]"
  }
  close $out

  # the stack, functional mode after the tree
  read_verilog $netlist
  read_verilog $verilog
  link_design rutland_jdc_flat_four
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The top nets come first, since reading a net at the top replaces its
  # parasitics, while each copy's SPEF adds its half of a port net.
  read_spef $links
  for {set copy 0} {$copy < $copies} {incr copy} {
    read_spef -path leg$copy $spef
  }

  # path groups
  set inputs {}
  set outputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match "$sample_in\\\[*" $name]} {
      dict lappend inputs [copy_of $name] $port
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match "$sample_out\\\[*" $name]} {
      dict lappend outputs [copy_of $name] $port
    }
  }
  set groups {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    if {![dict exists $inputs leg$copy] || ![dict exists $outputs leg$copy]} {
      fail "leg$copy has no input or no output ports"
      continue
    }
    group_path -name inputs_leg$copy -from [dict get $inputs leg$copy]
    group_path -name outputs_leg$copy -to [dict get $outputs leg$copy]
    dict set groups inputs_leg$copy [list ports leg$copy]
    dict set groups outputs_leg$copy [list ports leg$copy]
  }
  if {[dict exists $inputs ""] || [dict exists $outputs ""]} {
    fail "top ports outside every copy: [concat [dict keys $inputs] [dict keys $outputs]]"
  }
  group_path -name sample_in -from [get_ports "$sample_in\[*\]"]
  group_path -name sample_out -to [get_ports "$sample_out\[*\]"]
  dict set groups sample_in [list sample_in leg0]
  dict set groups sample_out [list sample_out leg[expr {$copies - 1}]]
  # A hop's group runs through the leaf loads of its nets, since OpenSTA
  # matches no path through a net that lies only at the top.
  for {set hop 0} {$hop < $copies - 1} {incr hop} {
    set north leg$hop
    set south leg[expr {$hop + 1}]
    set nets [get_nets "sample_[expr {$hop + 1}]\[*\]"]
    if {[llength $nets] != $bus_width} {
      fail "hop $hop has [llength $nets] nets, not $bus_width"
    }
    set loads {}
    set astray {}
    foreach net $nets {
      set drivers 0
      set count 0
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_hierarchical]} continue
        set copy [copy_of [get_full_name $pin]]
        if {[$pin is_driver] && $copy eq $north} {
          incr drivers
        } elseif {[$pin is_load] && $copy eq $south} {
          lappend loads $pin
          incr count
        } else {
          lappend astray [get_full_name $pin]
        }
      }
      $iterator finish
      if {$drivers != 1 || $count == 0} {
        lappend astray "[get_full_name $net] ($drivers drivers, $count loads)"
      }
    }
    if {[llength $astray]} {
      fail "hop $hop joins more or less than one driver in $north to loads in $south, as [lrange $astray 0 4]"
    }
    group_path -name hop_$hop -through $loads
    dict set groups hop_$hop [list hop $north>$south]
  }
}

# parasitics
# Only drivers without a load may be left without parasitics: the clock
# tree's dummy loads and the unused bin input bits.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set bare {}
set loaded {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    continue
  }
  if {[string trim $line] eq ""} continue
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend bare $name
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
    fail "report_parasitic_annotation: unread line '$line'"
  }
}
if {$section ne "partially unannotated"} {
  fail "report_parasitic_annotation: no summary read"
}
foreach name $bare {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin [get_ports -quiet $name]]
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      lappend loaded $name
      break
    }
  }
  $iterator finish
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, as [lrange $loaded 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers have parasitics to only some of their loads, as [lrange $partial 0 4]"
}
puts "parasitics: [llength $bare] drivers without parasitics, [llength $loaded] of them with a load, [llength $partial] in part"

# figures
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach group [sta::path_group_names] {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] category scope
    set count [expr {$category in {hop sample_in} ? 1000000 : 1}]
    collect $group $category $scope $count
  } elseif {[llength [get_clocks -quiet $group]]} {
    collect $group inside [expr {$step eq "alone" ? "block" : [copy_of $group]}]
  } else {
    collect $group * * 1000000
  }
}
set lowest {setup {} hold {}}
dict for {key figure} $figures {
  lassign $key kind where check
  dict lappend lowest $check [lindex $figure 0]
}
foreach {check worst} [list setup $worst_setup hold $worst_hold] {
  set least [tcl::mathfunc::min {*}[dict get $lowest $check] inf]
  if {abs($least - $worst) > 0.01} {
    fail [format "worst %s slack %.2f ps, but the groups read give %.2f ps" $check $worst $least]
  }
}

if {$step eq "alone"} {
  set out [open $work/alone.tsv w]
  dict for {key figure} $figures {
    puts $out [join [concat figure $key [lindex $figure 0] [dict get $counts $key] [lrange $figure 1 2]] \t]
  }
  dict for {key stops} $ends {
    foreach stop [dict keys $stops] {
      puts $out [join [concat end $key $stop] \t]
    }
  }
  close $out
  puts [format "alone: worst setup %.2f ps, worst hold %.2f ps, %d figures" $worst_setup $worst_hold [dict size $figures]]
  finish
}

# the block alone
set alone {}
set alone_ends {}
set in [open $work/alone.tsv]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    figure {
      dict set alone [lrange $fields 1 3] [lindex $fields 4]
    }
    end {
      dict set alone_ends [lrange $fields 1 3] [lindex $fields 4] 1
    }
    default {
      fail "alone.tsv: unread line '$line'"
    }
  }
}
close $in

# rows of the table: flat figure and the block alone's figure it stands against
set rows {}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend rows [list inside leg$copy inside "inside leg$copy"]
}
for {set copy 0} {$copy < $copies} {incr copy} {
  lappend rows [list ports leg$copy ports "ports of leg$copy"]
}
lappend rows [list sample_in leg0 sample_in "$sample_in ports of leg0"]
lappend rows [list sample_out leg[expr {$copies - 1}] sample_out "$sample_out ports of leg[expr {$copies - 1}]"]
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  set later [expr {($hop + 1) % 2 ? "later" : "earlier"}]
  lappend rows [list hop leg$hop>leg[expr {$hop + 1}] {sample_in sample_out} "hop leg$hop>leg[expr {$hop + 1}] (leg[expr {$hop + 1}] $skew ps $later)"]
}

proc figure {table key} {
  if {![dict exists $table $key]} {
    return ""
  }
  lindex [dict get $table $key] 0
}

set lines {}
set worst {}
foreach row $rows {
  lassign $row kind where compare label
  set cells [list $label]
  foreach check {setup hold} {
    set flat [figure $figures [list $kind $where $check]]
    set block ""
    foreach against $compare {
      set value [figure $alone [list $against block $check]]
      if {$value eq ""} {
        set block ""
        break
      }
      set block [expr {$block eq "" ? $value : min($block, $value)}]
    }
    if {$flat eq ""} {
      fail "no $check figure for $label"
    } elseif {$flat < 0} {
      fail [format "%s: %s slack %.2f ps" $label $check $flat]
    }
    if {$block eq ""} {
      fail "no $check figure of the block alone for $label"
    } elseif {$block < 0} {
      fail [format "%s alone: %s slack %.2f ps" $label $check $block]
    }
    foreach value [list $block $flat] {
      if {$value eq ""} {
        lappend cells -
      } else {
        lappend cells [format %.2f $value]
      }
    }
    if {$flat eq "" || $block eq ""} {
      lappend cells -
    } else {
      lappend cells [format %+.2f [expr {round(($flat - $block) * 100) / 100.0}]]
    }
    set summary [expr {$kind in {sample_in sample_out} ? "ports" : $kind}]
    if {$flat ne "" && $block ne ""} {
      if {![dict exists $worst $summary,$check] || $flat < [lindex [dict get $worst $summary,$check] 0]} {
        dict set worst $summary,$check [list $flat $block]
      }
    }
  }
  lappend lines $cells
}

# hops reach every register that the sample bus reaches alone
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  foreach check {setup hold} {
    set expected [lmap stop [dict keys [dict get $alone_ends [list sample_in block $check]]] {
      string cat leg[expr {$hop + 1}]/ $stop
    }]
    set key [list hop leg$hop>leg[expr {$hop + 1}] $check]
    set reached [expr {[dict exists $ends $key] ? [dict get $ends $key] : {}}]
    set missing 0
    foreach stop $expected {
      if {![dict exists $reached $stop]} {
        incr missing
      }
    }
    if {$missing || [dict size $reached] != [llength $expected]} {
      fail "hop $hop $check: [dict size $reached] endpoints, $missing of the [llength $expected] registers that dac_in reaches alone missed"
    }
  }
}

# report
set out [open $work/figures.rpt w]
puts $out "$corner: four copies timed flat against the block alone, slack in ps"
puts $out "clock source latency $skew ps at the odd copies and 0 at the even ones, hop wires of $hop_ohms ohm and $hop_ff fF"
puts $out "a hop stands against the worse of the block's own $sample_in and $sample_out port paths"
puts $out ""
set format "%-34s %9s %9s %11s %9s %9s %11s"
puts $out [format $format "" "setup" "" "" "hold" "" ""]
puts $out [format $format paths alone flat flat-alone alone flat flat-alone]
foreach cells $lines {
  puts $out [format $format {*}$cells]
}
puts $out ""
foreach {summary label} {inside "worst inside a copy" ports "worst port path" hop "worst hop"} {
  set cells [list $label]
  foreach check {setup hold} {
    if {![dict exists $worst $summary,$check]} {
      fail "no worst $check figure for $label"
      lappend cells - - -
      continue
    }
    lassign [dict get $worst $summary,$check] flat block
    lappend cells [format %.2f $block] [format %.2f $flat] [format %+.2f [expr {round(($flat - $block) * 100) / 100.0}]]
  }
  puts $out [format $format {*}$cells]
}
puts $out ""
puts $out [format "worst of all paths flat: setup %.2f ps, hold %.2f ps" $worst_setup $worst_hold]
for {set hop 0} {$hop < $copies - 1} {incr hop} {
  set key [list hop leg$hop>leg[expr {$hop + 1}] setup]
  puts $out "hop leg$hop>leg[expr {$hop + 1}]: [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] endpoints"
}
puts $out ""
puts $out "worst paths flat"
foreach key [lsort [dict keys $figures]] {
  lassign [dict get $figures $key] slack start stop
  puts $out [format "%-10s %-10s %-5s %9.2f  %s -> %s" {*}$key $slack $start $stop]
}
foreach message $failures {
  puts $out "FAIL $message"
}
close $out

# worst paths in full
sta::redirect_file_begin $work/paths.rpt
foreach group [concat hop_0 hop_1 [lmap clock [get_clocks leg0_*] {get_full_name $clock}] inputs_leg0 outputs_leg0] {
  foreach side {max min} {
    report_checks -path_delay $side -path_group $group -format full_clock_expanded -digits 2
  }
}
sta::redirect_file_end

puts [format "flat: worst setup %.2f ps, worst hold %.2f ps, %d figures" $worst_setup $worst_hold [dict size $figures]]
finish
