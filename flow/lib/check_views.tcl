# the two timing views as a chip reads them, against the pin table
set views $::env(VIEW_DIR)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# Ports without arcs by design: the supply pins, the response fields that the
# interface specification ties to OKAY (section Registers) and the reserved
# bits 159 to 149 of the input word (section Input word).
set no_arcs {VDD VSS s_axil_bresp[0] s_axil_bresp[1] s_axil_rresp[0] s_axil_rresp[1]}
for {set bit 149} {$bit <= 159} {incr bit} {
  lappend no_arcs "s_bin_tdata\[$bit\]"
}
set clocks {clk axil_clk}

# pin table
set table [open $views/pin_order.csv]
set pins {}
foreach line [lrange [split [string trim [read $table]] \n] 2 end] {
  lassign [split $line ,] name direction
  dict set pins $name $direction
}
close $table

define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $views/rutland_jdc_$corner.lib
}

# ports and arcs of each view
foreach corner {SS FF} {
  set cell [get_lib_cells rutland_jdc_$corner/rutland_jdc]
  if {$cell eq ""} {
    fail "$corner: no cell rutland_jdc in library rutland_jdc_$corner"
    continue
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend roles [[$arc_set to] name] [list $from_name [$arc_set role]]
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set ports [$bit name] [sta::liberty_port_direction $bit]
      }
      $members finish
    } else {
      dict set ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish

  set expected [dict merge $pins {VDD input VSS input}]
  foreach name [dict keys $expected] {
    if {![dict exists $ports $name]} {
      fail "$corner: pin $name of the table is not in the view"
    } elseif {[dict get $ports $name] ne [dict get $expected $name]} {
      fail "$corner: $name is [dict get $ports $name] in the view and [dict get $expected $name] in the table"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $expected $name]} {
      fail "$corner: port $name of the view is not in the table"
    }
  }

  set counts {clock_to_output 0 setup 0 hold 0}
  dict for {name direction} $ports {
    set arcs [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$name in $no_arcs} {
      continue
    }
    if {$name in $clocks} {
      foreach role {"min clock tree path" "max clock tree path"} {
        if {[lsearch -index 1 -exact $arcs $role] < 0} {
          fail "$corner: clock $name has no $role"
        }
      }
    } elseif {$direction eq "output"} {
      set launched 0
      foreach arc $arcs {
        if {[lindex $arc 1] eq "Reg Clk to Q" && [lindex $arc 0] in $clocks} {
          set launched 1
        }
      }
      if {$launched} {
        dict incr counts clock_to_output
      } else {
        fail "$corner: output $name has no clock-to-output arc"
      }
    } else {
      foreach role {setup hold} {
        if {[lsearch -index 1 -exact $arcs $role] < 0} {
          fail "$corner: input $name has no $role arc"
        } else {
          dict incr counts $role
        }
      }
    }
  }
  puts "$corner: [dict size $ports] ports, [dict get $counts clock_to_output] clock-to-output, [dict get $counts setup] setup and [dict get $counts hold] hold arcs"
}

# The fast view must carry fast clock-to-output delays. At the cells' FF and
# SS tables the delays differ by a factor of about 0.6, so a view that reads
# above 0.8 of the slow one has picked up the slow corner.
set probe [file tempfile probe_file view_probe.v]
puts $probe "module view_probe (clk, dac_out);
  input clk;
  output \[255:0\] dac_out;
  rutland_jdc block (.clk(clk), .dac_out(dac_out));
endmodule"
close $probe
read_verilog $probe_file
file delete $probe_file
link_design view_probe
create_clock -name clk -period 1000 [get_ports clk]

# With an ideal clock, STA takes the view's clock tree latency off every arc.
set_propagated_clock [all_clocks]
set_load 10 [get_ports dac_out*]
set_output_delay 0 -clock clk [get_ports dac_out*]

set worst_ratio 0
foreach port [get_ports dac_out*] {
  set name [get_full_name $port]
  foreach corner {SS FF} {
    set path [lindex [find_timing_paths -corner $corner -to $port -path_delay max] 0]
    set delay($corner) [expr {$path eq "" ? 0 : [$path data_arrival_time] * 1e12}]
  }
  if {$delay(SS) <= 0 || $delay(FF) <= 0} {
    fail "no clock-to-output delay at $name"
    continue
  }
  set ratio [expr {$delay(FF) / $delay(SS)}]
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst "$name: SS [format %.1f $delay(SS)] ps, FF [format %.1f $delay(FF)] ps"
  }
  if {$name eq "dac_out\[0\]"} {
    puts "clk to $name at 10 fF: SS [format %.1f $delay(SS)] ps, FF [format %.1f $delay(FF)] ps"
  }
}
if {$worst_ratio > 0} {
  puts "highest FF to SS ratio [format %.3f $worst_ratio], $worst"
}
if {$worst_ratio > 0.8} {
  fail "the FF view's clock-to-output is [format %.3f $worst_ratio] of the SS view's"
}

if {$failures} {
  puts "check_views: FAIL ($failures)"
  exit 1
}
puts "check_views: PASS"
