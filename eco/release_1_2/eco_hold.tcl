# Release 1.2 adds HOLD (CTRL bits 4:2) to release 1.1's routed block as a
# metal-only change. Every new gate and register is a spare cell of
# flow/lib/spares.tcl, found here by name and master and rewired. No cell is
# added, removed, moved, resized or swapped, and only the nets whose pins
# changed are routed again. The points of the change are found by walking the
# netlist from registers, macros and ports, each step checked against the
# master it must meet, so that the script stops on a database of another form.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb 6_1_fill.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set touched {}
set used {}
set made {}

proc eco_fail {message} {
  error "eco_hold: $message"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

# the cell that drives net, which must be of master pattern
proc eco_expect {net pattern} {
  set inst [eco_driver $net]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    eco_fail "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not $pattern"
  }
  return $inst
}

# up through buffers to the net that a logic cell or a register drives
proc eco_unbuffered {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [eco_driver $net]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [eco_net $inst A]
  }
  eco_fail "buffer chain from [$net getName] is too long"
}

# the net behind an input port's buffer
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    eco_fail "port $name feeds [llength $buffers] buffers"
  }
  return [eco_net [lindex $buffers 0] Y]
}

# the one load of net that is a cell of master pattern whose other inputs
# are the nets given
proc eco_load {net pattern others} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend inputs [[$other getNet] getName]
      }
    }
    if {[lsort $inputs] eq [lsort [lmap other $others {$other getName}]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "net [$net getName] has [llength $found] loads of $pattern with the inputs given"
  }
  return [lindex $found 0]
}

proc eco_touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  eco_touch $old
  if {$old ne "NULL"} {
    # a spare's tie net keeps dont_touch for the spares left on it
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_center {items} {
  set xs 0
  set ys 0
  set count 0
  foreach item $items {
    if {[string match *dbNet* $item]} {
      set inst ""
      foreach iterm [$item getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        continue
      }
    } else {
      set inst $item
    }
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {!$count} {
    eco_fail "no placed cell among $items"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# spares
# A cluster is spare_N_*, with one flop, so a register and the gates in
# front of it can come from one cluster.
set spare_kinds {inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R sdfh SDFHx1_ASAP7_75t_L}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    if {![dict exists $spare_kinds $kind] || [[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
      eco_fail "spare [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {[dict size $clusters] == 0} {
  eco_fail "no spare cells"
}

proc eco_free {cluster kind} {
  global clusters used
  set free {}
  foreach entry [dict get $clusters $cluster] {
    lassign $entry entry_kind inst
    if {$entry_kind eq $kind && [lsearch -exact $used $inst] < 0} {
      lappend free $inst
    }
  }
  return $free
}

# nearest cluster to point with a free spare of every kind in kinds
proc eco_cluster {kinds point} {
  global clusters
  lassign $point x y
  set best ""
  set best_distance 0
  dict for {cluster entries} $clusters {
    set ok 1
    foreach kind [lsort -unique $kinds] {
      if {[llength [eco_free $cluster $kind]] < [llength [lsearch -all -exact $kinds $kind]]} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    lassign [[lindex [lindex $entries 0] 1] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no cluster has free $kinds"
  }
  return $best
}

# takes a free spare, which may then be changed; each input leaves the tie
# net when it is connected, so a flop's SE and SI stay tied low
proc eco_take {cluster kind} {
  global used
  set inst [lindex [eco_free $cluster $kind] 0]
  if {$inst eq ""} {
    eco_fail "cluster $cluster has no free $kind"
  }
  lappend used $inst
  $inst setDoNotTouch 0
  return $inst
}

# one gate: kind in cluster (or the nearest one to the nets' drivers), its
# inputs as pin and net pairs, its output on a new net
proc eco_gate {kind name inputs {cluster ""}} {
  global made
  if {$cluster eq ""} {
    set cluster [eco_cluster [list $kind] [eco_center [dict values $inputs]]]
  }
  set inst [eco_take $cluster $kind]
  dict for {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
  if {$net eq "NULL"} {
    eco_fail "net eco1_$name exists"
  }
  eco_connect $inst [expr {$kind eq "sdfh" ? "QN" : "Y"}] $net
  lappend made [list $name [$inst getName] $cluster]
  return $net
}

# the input pin of load moves from its net to net
proc eco_rewire {inst pin net} {
  eco_connect $inst $pin $net
}

# nets of the frozen design
# register file: write enable of CTRL, data bits, reset and read strobe
set adapt [eco_inst {u_regfile.adapt_enable$_SDFFE_PP1P_}]
set adapt_mux [eco_expect [eco_unbuffered [eco_net $adapt D]] AO21x*]
set adapt_data [eco_expect [eco_net $adapt_mux A1] OR2x*]
set adapt_keep [eco_expect [eco_net $adapt_mux A2] NAND2x*]
set ctrl_write_n ""
foreach pin {A B} {
  foreach other {A B} {
    if {[eco_net $adapt_data $pin] eq [eco_net $adapt_keep $other]} {
      set ctrl_write_n [eco_net $adapt_data $pin]
    }
  }
}
if {$ctrl_write_n eq ""} {
  eco_fail "no CTRL write enable shared by the ADAPT_EN mux"
}
# The register reset's inverted copies: the flop's QN and every buffer
# below it. Each HOLD flop takes the nearest, since the QN's own net is slow
# far from its flop at the west edge.
set axil_reset_copies {}
set pending [list [eco_net [eco_inst {axil_reset$_DFF_P_}] QN]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend axil_reset_copies $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [eco_net [$iterm getInst] Y]
    }
  }
}

# The core reset's copies: inverted ones from its synchronizer's QN through
# buffers, and positive ones behind the first inverters.
set core_reset_n_copies {}
set core_reset_copies {}
set pending [list [list [eco_net [eco_inst {core_reset$_DFF_P_}] QN] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net positive
  set pending [lrange $pending 1 end]
  if {$positive} {
    lappend core_reset_copies $net
  } else {
    lappend core_reset_n_copies $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match BUF* $master]} {
      lappend pending [list [eco_net [$iterm getInst] Y] $positive]
    } elseif {[$iterm isInputSignal] && [string match INV* $master] && !$positive} {
      lappend pending [list [eco_net [$iterm getInst] Y] 1]
    }
  }
}
if {![llength $core_reset_copies]} {
  eco_fail "no positive copy of the core reset"
}

proc eco_nearest {nets inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $nets {
    lassign [eco_center [list $net]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [eco_port_net "s_axil_araddr\[$bit\]"]
}
set read_valid [eco_port_net s_axil_arvalid]
set read_ready_n [eco_net [eco_inst {u_regfile.read_ready$_SDFF_PP0_}] QN]
set read_ready ""
foreach iterm [$read_ready_n getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set read_ready [eco_net [$iterm getInst] Y]
  }
}
if {$read_ready eq ""} {
  eco_fail "read_ready has no inverter"
}
set read_fire_n [eco_net [eco_load $read_valid NAND2x* [list $read_ready]] Y]

set write_data {}
for {set bit 2} {$bit < 5} {incr bit} {
  lappend write_data [eco_port_net "s_axil_wdata\[$bit\]"]
}

# register file's gated clock: leaves of the tree under its clock gate
set regfile_leaves {}
set pending [list [eco_net [eco_inst u_regfile.u_clock_gate.u_icg] GCLK]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend pending [eco_net [$iterm getInst] Y]
      incr buffers
    }
  }
  if {!$buffers} {
    lappend regfile_leaves $net
  }
}

# core: first bin, sweep start and state
set snap [eco_inst {u_core.u_stream.snap_adapt_en$_DFFE_PP_}]
set snap_mux [eco_expect [eco_unbuffered [eco_net $snap D]] OA21x*]
set first_accept [eco_net $snap_mux A2]
set steps [eco_inst {u_core.u_sequencer.part_steps\[0\]$_DFFE_PP_}]
set steps_mux [eco_expect [eco_unbuffered [eco_net $steps D]] OA21x*]
set sweep_start [eco_net $steps_mux A2]
set sweep_active_n [eco_net [eco_inst {u_core.u_sequencer.sweep_active$_SDFF_PP0_}] QN]

# the sweep's sub-band: both inverted copies and their inverters
set subband_n {}
set subband {}
foreach bit {0 1} {
  set qn [eco_net [eco_inst "u_core.u_sequencer.subband\\\[$bit\\\]\$_SDFF_PP0_"] QN]
  set copy ""
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set copy [eco_net [$iterm getInst] Y]
    }
  }
  if {$copy eq ""} {
    eco_fail "sub-band bit $bit has no buffered copy"
  }
  lappend subband_n $copy
}

# The next-group register's clock gate opens for the bypass. Its enable
# leads to the bypass term W & (first_capture_term | same_word), and
# same_word comes from the stream read enable of the sweep's sub-band.
set next_gate [eco_inst u_core.u_weight_regs.u_next_gate.u_icg]
set next_enable [eco_expect [eco_net $next_gate ENA] NAND2x*]
set read_pending_n [eco_net [eco_inst {u_core.u_weight_regs.read_pending$_SDFF_PP0_}] QN]
set bypass_n_reset ""
foreach pin {A B} {
  if {[eco_net $next_enable $pin] ne $read_pending_n} {
    set bypass_n_reset [eco_unbuffered [eco_net $next_enable $pin]]
  }
}
set no_reset_gate [eco_expect $bypass_n_reset AND2x*]
set bypass_gate ""
foreach pin {A B} {
  set driver [eco_driver [eco_net $no_reset_gate $pin]]
  if {[string match NAND2x* [[$driver getMaster] getName]]} {
    set bypass_gate $driver
  }
}
if {$bypass_gate eq ""} {
  eco_fail "no bypass NAND2 behind [$no_reset_gate getName]"
}
set bypass_term ""
set sweep_write ""
foreach pin {A B} {
  set driver [eco_driver [eco_net $bypass_gate $pin]]
  if {[string match OAI21x* [[$driver getMaster] getName]]} {
    set bypass_term $driver
  } else {
    set sweep_write [eco_net $bypass_gate $pin]
  }
}
if {$bypass_term eq "" || $sweep_write eq ""} {
  eco_fail "bypass NAND2 [$bypass_gate getName] is not W and an OAI21"
}
set not_subband_0 [eco_expect [eco_net $bypass_term A1] NAND2x*]
if {[lsort [list [[eco_net $not_subband_0 A] getName] [[eco_net $not_subband_0 B] getName]]] ne [lsort [lmap net $subband_n {$net getName}]]} {
  eco_fail "[$not_subband_0 getName] is not the sub-band 0 decode"
}
set same_word_n [eco_expect [eco_net $bypass_term B] NAND2x*]
set stream_read [eco_expect [eco_net $same_word_n B] AO22x*]
if {[eco_net $stream_read A1] ne [lindex $subband_n 1]} {
  eco_fail "[$stream_read getName] A1 is not the inverted sub-band bit 1"
}
set stream_read_01 [eco_expect [eco_net $stream_read A2] AO21x*]
if {[eco_net $stream_read_01 A1] ne [lindex $subband_n 0]} {
  eco_fail "[$stream_read_01 getName] A1 is not the inverted sub-band bit 0"
}
set stream_read_1 [eco_expect [eco_net $stream_read_01 B] AND2x*]
set subband_0 [eco_net $stream_read_1 A]
if {[string match INV* [[[eco_driver $subband_0] getMaster] getName]] == 0 || [eco_net [eco_driver $subband_0] A] ne [lindex $subband_n 0]} {
  eco_fail "[$stream_read_1 getName] A is not sub-band bit 0"
}
set subband_2 [eco_expect [eco_net $stream_read B1] AND2x*]
set subband_1 [eco_net $subband_2 A]
if {[eco_net $subband_2 B] ne [lindex $subband_n 0] || [eco_net [eco_driver $subband_1] A] ne [lindex $subband_n 1]} {
  eco_fail "[$subband_2 getName] is not the sub-band 2 decode"
}

# first_ready takes first_capture through ~(subband 0 & W)
set first_ready [eco_inst {u_core.u_weight_regs.first_ready$_SDFFE_PP0P_}]
set first_next [eco_expect [eco_net $first_ready D] NOR2x*]
set first_clear ""
foreach pin {A B} {
  set driver [eco_driver [eco_net $first_next $pin]]
  if {[string match OR3x* [[$driver getMaster] getName]]} {
    set first_clear $driver
  }
}
if {$first_clear eq ""} {
  eco_fail "first_ready has no OR3 in front of its NOR2"
}
set first_term [eco_expect [eco_net $first_clear C] OA21x*]
set first_write_n [eco_expect [eco_net $first_term A2] INVx*]
set first_write [eco_expect [eco_net $first_write_n A] AND2x*]
set subband_0_decode ""
foreach pin {A B} {
  set net [eco_net $first_write $pin]
  if {$net eq $sweep_write} {
    continue
  }
  set decode [eco_expect $net AND2x*]
  set sources [lsort [list [[eco_net $decode A] getName] [[eco_net $decode B] getName]]]
  set qns {}
  foreach bit {0 1} {
    lappend qns [[eco_net [eco_inst "u_core.u_sequencer.subband\\\[$bit\\\]\$_SDFF_PP0_"] QN] getName]
  }
  if {$sources eq [lsort $qns]} {
    set subband_0_decode $net
  }
}
if {$subband_0_decode eq ""} {
  eco_fail "[$first_write getName] is not the sub-band 0 decode and W"
}

# weight stores: the write net behind each macro's write pin
set store_write {}
foreach b {0 1 2} {
  set macro [eco_inst "u_core.weight_store\\\[$b\\\].u_port.u_sram.narrow.u_macro"]
  lappend store_write [eco_unbuffered [eco_net $macro we_in]]
}
# The global router runs from before the first change, so that it keeps
# every other net's route; the wires of each touched net go, and only those
# nets are routed again. The router can stop on a pin of a net that was not
# touched (DRT-1231, no access point). Such a net is kept in
# eco1_route_nets.txt, and the next run, from the database again, takes its
# wire off too.
set extra_file $results/eco1_route_nets.txt
set extra {}
if {[file exists $extra_file]} {
  set channel [open $extra_file]
  set extra [split [string trim [read $channel]] \n]
  close $channel
}
if {![info exists ::env(ECO_LOGIC_ONLY)]} {
  global_route -start_incremental
}
set nets_before [llength [$block getNets]]

# Each new register stores its value inverted, so that its QN gives the value
# itself. SDFHx1 has no reset and only QN, and the spare flops keep SE and SI
# on their tie cells, out of the scan chains. The gates on the bypass path
# take the nearest spares first, then the weight stores' write gates, and the
# registers last, since their paths have the most slack.
set hold {}
set snap_hold {}
set sweep_hold {}
# The registers' outputs take the instance names of the resynthesized
# netlist's registers, by which the equivalence check pairs the two.
set channel [open $results/1_synth.v]
set synthesized [read $channel]
close $channel
proc eco_register {text stem} {
  set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $stem]\\$\\S+)\\s"
  if {![regexp $pattern $text -> name]} {
    eco_fail "no register $stem in the resynthesized netlist"
  }
  # the database keeps the brackets of a flattened name escaped
  return [string map {[ \\[ ] \\]} $name]
}
foreach b {0 1 2} {
  lappend hold [odb::dbNet_create $block [eco_register $synthesized "u_regfile.hold\[$b\]"]]
  lappend snap_hold [odb::dbNet_create $block [eco_register $synthesized "u_core.u_stream.snap_hold\[$b\]"]]
  lappend sweep_hold [odb::dbNet_create $block [eco_register $synthesized "u_core.u_sequencer.sweep_hold\[$b\]"]]
}

# bypass: the stream read of a held sub-band never counts as the same word
# The gates take the sub-band decode, which arrives early, and leave the
# late address compare alone.
lassign $subband_n subband_0_n subband_1_n
lassign $sweep_hold held_0 held_1 held_2
eco_rewire $stream_read_01 A1 [eco_gate nor2 stream_read_0 [dict create A $subband_0 B $held_0]]
eco_rewire $stream_read_1 A [eco_gate nor2 stream_read_1 [dict create A $subband_0_n B $held_1]]
set subband_2_n [eco_gate nand2 subband_2_n [dict create A $subband_1 B $subband_0_n]]
eco_rewire $stream_read B1 [eco_gate nor2 stream_read_2 [dict create A $subband_2_n B $held_2]]

# first capture: none while sub-band 0 is held
set held_0_n [eco_gate inv sweep_hold_0_n [dict create A $held_0] [eco_cluster inv [eco_center [list $subband_0_decode]]]]
eco_rewire $bypass_term A1 [eco_gate nand2 first_capture_bypass [dict create A $subband_0_decode B $held_0_n]]
eco_rewire $first_term A2 [eco_gate nand2 first_capture_ready [dict create A [eco_net $first_write Y] B $held_0_n]]

# weight stores: no write to a held sub-band while the sweep runs
# The write net keeps one gate more on its way to the macro, an AO22 with
# each pair on write and ~(sweep_active & held), taken next to the write's
# driver; the kill term comes from registers and arrives early.
set sweep_active [eco_gate inv sweep_active [dict create A $sweep_active_n]]
foreach b {0 1 2} {
  set write [lindex $store_write $b]
  set loads {}
  foreach iterm [$write getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set cluster [eco_cluster {ao22} [eco_center [list $write]]]
  set keep [eco_gate nand2 store_${b}_keep [dict create A $sweep_active B [lindex $sweep_hold $b]] \
    [eco_cluster {nand2} [eco_center [list $write]]]]
  set kept [eco_gate ao22 store_${b}_write [dict create A1 $write A2 $keep B1 $write B2 $keep] $cluster]
  foreach load $loads {
    eco_rewire {*}$load $kept
  }
}

# snapshot at the first bin, on clk
# first_accept arrives late, so it meets two gates of each snapshot in its
# own cluster next to its driver: next = ~reset & (first_accept | snap) &
# (~first_accept | hold), stored as ~next by an OAI21 whose B input, an
# AOI21, takes the core reset. A spare buffer takes
# the six new loads off first_accept, whose slew with them directly on its
# net cost the stream's own first-bin registers 20 ps (run hold_eco_2).
set first_accept_copy [eco_gate buf first_accept_copy [dict create A $first_accept]]
foreach b {0 1 2} {
  set cluster [eco_cluster {sdfh oai21 aoi21 inv} [eco_center [list $first_accept]]]
  set flop [eco_take $cluster sdfh]
  eco_connect $flop QN [lindex $snap_hold $b]
  set hold_n [eco_gate inv hold_${b}_n [dict create A [lindex $hold $b]] $cluster]
  set take [eco_gate aoi21 snap_hold_${b}_take [dict create A1 $first_accept_copy A2 $hold_n B [eco_nearest $core_reset_copies $flop]] $cluster]
  eco_connect $flop D [eco_gate oai21 snap_hold_${b}_next [dict create A1 $first_accept_copy A2 [lindex $snap_hold $b] B $take] $cluster]
  lappend made [list snap_hold_$b [$flop getName] $cluster]
}

# copy at the sweep's start, on clk
# next = ~reset & (start ? snap : held), stored as ~next by a NAND2
set sweep_start_n [eco_gate inv sweep_start_n [dict create A $sweep_start]]
foreach b {0 1 2} {
  set cluster [eco_cluster {sdfh ao22 nand2} [eco_center [list $sweep_start $sweep_active_n]]]
  set flop [eco_take $cluster sdfh]
  eco_connect $flop QN [lindex $sweep_hold $b]
  set mux [eco_gate ao22 sweep_hold_${b}_mux [dict create A1 $sweep_start A2 [lindex $snap_hold $b] B1 $sweep_start_n B2 [lindex $sweep_hold $b]] $cluster]
  eco_connect $flop D [eco_gate nand2 sweep_hold_${b}_next [dict create A $mux B [eco_nearest $core_reset_n_copies $flop]] $cluster]
  lappend made [list sweep_hold_$b [$flop getName] $cluster]
}

# HOLD, on the register file's gated clock
# next = ~reset & (write ? data : hold), stored as ~next
# A spare buffer next to the CTRL write enable carries it to the three
# flops, each of which makes its own positive copy, so that the enable's
# own net and the gates that drive it keep their slew.
set ctrl_write_copy [eco_gate buf ctrl_write_copy [dict create A $ctrl_write_n]]
foreach b {0 1 2} {
  set cluster [eco_cluster {sdfh ao22 nand2 inv} [eco_center [list $ctrl_write_n [lindex $write_data $b]]]]
  set flop [eco_take $cluster sdfh]
  eco_connect $flop QN [lindex $hold $b]
  set ctrl_write [eco_gate inv hold_${b}_write [dict create A $ctrl_write_copy] $cluster]
  set mux [eco_gate ao22 hold_${b}_mux [dict create A1 $ctrl_write A2 [lindex $write_data $b] B1 $ctrl_write_copy B2 [lindex $hold $b]] $cluster]
  set reset_n [eco_nearest $axil_reset_copies $flop]
  eco_connect $flop D [eco_gate nand2 hold_${b}_next [dict create A $reset_n B $mux] $cluster]

  # the leaf of the register file's tree nearest the flop
  set leaf [eco_nearest $regfile_leaves $flop]
  eco_connect $flop CLK $leaf
  lappend made [list hold_$b [$flop getName] $cluster]
}

# read-back: bits 2 to 4 of CTRL, and the metal revision in ID bit 4
# Only 0x00 and 0x04 have address bits 7:3 and 1:0 all zero.
lassign $address a0 a1 a2 a3 a4 a5 a6 a7
set low_01 [eco_gate nor2 read_low_01 [dict create A $a0 B $a1]]
set low_34 [eco_gate nor2 read_low_34 [dict create A $a3 B $a4]]
set low_56 [eco_gate nor2 read_low_56 [dict create A $a5 B $a6]]
set fire_7 [eco_gate nor2 read_fire_7 [dict create A $read_fire_n B $a7]]
set low_0134 [eco_gate nand2 read_low_0134_n [dict create A $low_01 B $low_34]]
set low_567 [eco_gate nand2 read_low_567_n [dict create A $low_56 B $fire_7]]
set id_or_ctrl [eco_gate nor2 read_id_or_ctrl [dict create A $low_0134 B $low_567]]
set ctrl_read_n [eco_gate nand2 read_ctrl_n [dict create A $id_or_ctrl B $a2]]
set ctrl_read [eco_gate inv read_ctrl [dict create A $ctrl_read_n]]
set bit_4 [eco_gate nand2 read_bit_4 [dict create A $a2 B [$block findNet eco1_hold_2_n]]]
foreach bit {2 3 4} {
  set flop [eco_inst "u_regfile.read_data\\\[$bit\\\]\$_DFFE_PP_"]
  set old [eco_net $flop D]
  if {$bit < 4} {
    set inputs [dict create A1 $ctrl_read A2 [lindex $hold [expr {$bit - 2}]] B1 $old B2 $old]
  } else {
    set inputs [dict create A1 $id_or_ctrl A2 $bit_4 B1 $old B2 $old]
  }
  eco_connect $flop D [eco_gate ao22 read_data_$bit $inputs]
}

# hold from HOLD to snap_hold
# The register file's tree reaches its leaves about 100 ps before the core's
# at FF, so the new path from axil_clk to clk misses hold with its own gates
# alone. Spare buffers, XOR2s with B tied low and AO22s with both A pins on
# the signal and both B pins tied low delay it, each taken from the spares
# nearest the snapshot's inverter of HOLD and put in front of it, until
# the placement estimate holds hold_target at the fast corner.
set hold_target 20.0
set delay_kinds {buf xor2 ao22}
estimate_parasitics -placement
foreach b {0 1 2} {
  set flop [eco_driver [lindex $snap_hold $b]]
  set inverter [eco_driver [$block findNet eco1_hold_${b}_n]]
  for {set count 0} {$count < 16} {incr count} {
    set slack [get_property [get_pins [$flop getName]/D] slack_min]
    if {$slack >= $hold_target} {
      break
    }
    set best ""
    foreach kind $delay_kinds {
      set cluster [eco_cluster [list $kind] [eco_center [list $inverter]]]
      set inst [lindex [eco_free $cluster $kind] 0]
      lassign [$inst getLocation] x y
      lassign [$inverter getLocation] mx my
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $kind $cluster]
        set best_distance $distance
      }
    }
    lassign $best kind cluster
    set source [eco_net $inverter A]
    set inputs {}
    foreach pin [dict get {buf {A} xor2 {A} ao22 {A1 A2}} $kind] {
      dict set inputs $pin $source
    }
    eco_rewire $inverter A [eco_gate $kind snap_hold_${b}_delay_$count $inputs $cluster]
    estimate_parasitics -placement
  }
  puts [format "eco_hold: snap_hold_%d hold %.1f ps in the placement estimate after %d delay cells" $b $slack $count]
  if {$slack < $hold_target} {
    eco_fail "snap_hold_$b holds [format %.1f $slack] ps with 16 delay cells"
  }
}

# the placement estimate through every spare that the change uses
set worst_setup ""
foreach inst $used {
  set pin [get_pins [$inst getName]/[expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco_hold: estimate %-22s setup %8s hold %8s" [$inst getName] $setup $hold]
  if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
}
puts "eco_hold: worst setup through the spares in the placement estimate $worst_setup ps"

# summary
foreach entry $made {
  lassign $entry name inst cluster
  puts [format "eco_hold: %-24s %-22s cluster %s" $name $inst $cluster]
}
puts "eco_hold: [llength $used] spares used, [expr {[llength [$block getNets]] - $nets_before}] nets made, [llength $touched] nets touched"
set channel [open $results/eco1_spares.txt w]
foreach inst $used {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $results/eco1_nets.txt w]
foreach net $touched {
  puts $channel [$net getName]
}
close $channel

if {[info exists ::env(ECO_LOGIC_ONLY)]} {
  orfs_write_db $results/eco1_logic.odb
  exit
}


# routing
foreach name $extra {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  eco_touch $net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set channel [open $extra_file a]
    puts $channel [$net getName]
    close $channel
    puts "eco_hold: [$net getName] kept for the next run, for $pin_name"
  }
  eco_fail "detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]
puts "eco_hold: [llength $touched] nets routed again, $violations violations"
if {$violations} {
  eco_fail "$violations routing violations"
}
orfs_write_db $results/6_1_fill.odb
