set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Chains by clock tree, named by the scan mux at the root of each tree
set scan_trees {
  bx   {pattern {^\\?u_scan_mux_bx[./]}   chains {0 1}}
  core {pattern {^\\?u_scan_mux_core[./]} chains {2 3 4 5 6 7}}
}

# A synchronizer's first stage must feed its second stage alone, so it never ends a chain.
set scan_not_last_pattern {sync[^./]*[./]+stage1_q}

set scan_en_fanout 8
set scan_en_leaf_master [$scan_db findMaster sg13g2_buf_2]
set scan_en_trunk_master [$scan_db findMaster sg13g2_buf_4]

if {![info exists scan_chain_file]} {
  set scan_chain_file [file join [file dirname [file normalize [info script]]] .. build ssu scan_chains.txt]
}

proc scan_pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return $names
}

proc scan_new_net {block prefix} {
  set index 0
  while {[$block findNet "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "${prefix}_$index"]
}

proc scan_new_inst {block master prefix} {
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbInst_create $block $master "${prefix}_$index"]
}

# The last flop drives scan_out, so it must drive no other port either.
proc scan_may_end {inst pattern} {
  set net [[$inst findITerm Q] getNet]
  expr {![regexp $pattern [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Removes a net that nothing reads, and the buffers and ties that drove only it
proc scan_remove_dangling {net} {
  while {$net ne "NULL" && [llength [scan_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {[llength $inputs] > 1 || $outputs > 1} {
      break
    }
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
  }
}

# Tree of a clock net, traced back through buffers, inverters and clock gates
proc scan_clock_tree {net trees cache_name} {
  upvar 1 $cache_name cache
  set visited {}
  set tree "undriven"
  for {set step 0} {$step < 64} {incr step} {
    set name [$net getName]
    if {[info exists cache($name)]} {
      set tree $cache($name)
      break
    }
    lappend visited $name
    set driver [scan_driver $net]
    if {$driver eq ""} {
      set tree "port [$net getName]"
      break
    }
    set inst [$driver getInst]
    set tree ""
    dict for {tree_name tree_spec} $trees {
      if {[regexp [dict get $tree_spec pattern] [$inst getName]]} {
        set tree $tree_name
      }
    }
    if {$tree ne ""} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName]
      }
    }
    if {"GCLK" in [scan_pin_names [$inst getMaster]]} {
      set inputs CLK
    }
    set tree "behind [$inst getName]"
    if {[llength $inputs] != 1} {
      break
    }
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  foreach name $visited {
    set cache($name) $tree
  }
  return $tree
}

# Index along a Hilbert curve of 2^order cells a side
proc scan_hilbert {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [scan_permutations $rest] {
      lappend result [linsert $tail 0 $item]
    }
  }
  return $result
}

# Groups of at most fanout members by recursive bisection; members are {object x y}
proc scan_bisect {members fanout} {
  set count [llength $members]
  if {$count <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {$count * ($groups / 2) / $groups}]
  concat [scan_bisect [lrange $sorted 0 $split-1] $fanout] \
    [scan_bisect [lrange $sorted $split end] $fanout]
}

# COLLECT SCAN FLOPS BY TREE
set scan_tie [$scan_block findInst scan_tie_low]
if {$scan_tie ne "NULL"} {
  $scan_tie setDoNotTouch 0
  set tie_net [[$scan_tie findITerm L_LO] getNet]
  if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
  }
}
set scan_flops {}
array set scan_clock_cache {}
set scan_core [$scan_block getCoreArea]
set scan_origin [list [$scan_core xMin] [$scan_core yMin]]
set scan_span [expr {max([$scan_core dx], [$scan_core dy]) + 1}]
set scan_order 16
set scan_unassigned {}
foreach inst [$scan_block getInsts] {
  set pins [scan_pin_names [$inst getMaster]]
  if {"SCE" ni $pins || "SCD" ni $pins || "GCLK" in $pins} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend scan_unassigned "[$inst getName] (no clock)"
    continue
  }
  set tree [scan_clock_tree $clock_net $scan_trees scan_clock_cache]
  if {![dict exists $scan_trees $tree]} {
    lappend scan_unassigned "[$inst getName] ($tree)"
    continue
  }
  lassign [scan_center $inst] x y
  # curve from the north-west corner to the north-east one, where the scan ports are
  set curve_x [expr {($x - [lindex $scan_origin 0]) * ((1 << $scan_order) - 1) / $scan_span}]
  set curve_y [expr {((1 << $scan_order) - 1) - ($y - [lindex $scan_origin 1]) * ((1 << $scan_order) - 1) / $scan_span}]
  dict lappend scan_flops $tree [list $inst $x $y [scan_hilbert $scan_order $curve_x $curve_y] [$inst getName]]
}
if {[llength $scan_unassigned] > 0} {
  error "scan stitch: [llength $scan_unassigned] scan flops on no known tree: [lrange $scan_unassigned 0 9]"
}

# CUT AND ORDER THE CHAINS
set scan_chains [dict create]
dict for {tree tree_spec} $scan_trees {
  if {![dict exists $scan_flops $tree]} {
    error "scan stitch: no scan flop on the $tree tree"
  }
  set chain_ids [dict get $tree_spec chains]
  set members [lsort -integer -index 3 [lsort -index 4 [dict get $scan_flops $tree]]]
  set count [llength $members]
  set chain_count [llength $chain_ids]
  set segments {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$count * $k / $chain_count}]
    set last [expr {$count * ($k + 1) / $chain_count - 1}]
    lappend segments [lrange $members $first $last]
  }

  # Segments go to the chains whose ports they reach with the least wire, either way round.
  set port_places {}
  foreach chain $chain_ids {
    set places {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$scan_block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "scan stitch: no port $port"
      }
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend port_places $places
  }
  set best_cost -1
  set port_indices {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend port_indices $k
  }
  foreach permutation [scan_permutations $port_indices] {
    set cost 0
    set reversals {}
    foreach segment $segments port_index $permutation {
      lassign [lindex $port_places $port_index] in_place out_place
      set head [lrange [lindex $segment 0] 1 2]
      set tail [lrange [lindex $segment end] 1 2]
      set forward [expr {[scan_distance $in_place $head] + [scan_distance $tail $out_place]}]
      set backward [expr {[scan_distance $in_place $tail] + [scan_distance $head $out_place]}]
      incr cost [expr {min($forward, $backward)}]
      lappend reversals [expr {$backward < $forward}]
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best_permutation $permutation
      set best_reversals $reversals
    }
  }
  foreach segment $segments port_index $best_permutation reverse $best_reversals {
    if {$reverse} {
      set segment [lreverse $segment]
    }
    set insts [lmap member $segment {lindex $member 0}]
    set last [expr {[llength $insts] - 1}]
    while {$last >= 0 && ![scan_may_end [lindex $insts $last] $scan_not_last_pattern]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan stitch: no flop of chain [lindex $chain_ids $port_index] may end it"
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
    dict set scan_chains [lindex $chain_ids $port_index] $insts
  }
}

# STITCH
set scan_wire 0
set scan_lengths {}
foreach chain [lsort -integer [dict keys $scan_chains]] {
  set insts [dict get $scan_chains $chain]
  set in_port [$scan_block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  set previous_place ""
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set place [scan_center $inst]
    if {$previous_place ne ""} {
      incr scan_wire [scan_distance $previous_place $place]
    }
    set previous_place $place
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [scan_new_net $scan_block scan_q]
    }
    set previous_net [$q getNet]
  }

  # scan_out from the last flop, in place of the tie of the RTL
  set out_port [$scan_block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port connect $previous_net
  scan_remove_dangling $old_net
  lappend scan_lengths $chain [llength $insts]
}

# SCAN ENABLE TREE
set scan_en_port [$scan_block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}
set members {}
foreach chain [dict keys $scan_chains] {
  foreach inst [dict get $scan_chains $chain] {
    set enable [$inst findITerm SCE]
    $enable disconnect
    lappend members [list $enable {*}[scan_center $inst]]
  }
}
set scan_buffers 0
set level 0
while {[llength $members] > $scan_en_fanout} {
  set master [expr {$level == 0 ? $scan_en_leaf_master : $scan_en_trunk_master}]
  set next_members {}
  foreach group [scan_bisect $members $scan_en_fanout] {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # Each buffer sits on the member nearest its group's centre, so it never lands on a macro.
    set nearest [lindex [lsort -integer -index 0 [lmap member $group {
      list [scan_distance $center [lrange $member 1 2]] {*}[lrange $member 1 2]
    }]] 0]
    set buffer [scan_new_inst $scan_block $master scan_en_buffer]
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    set net [scan_new_net $scan_block scan_en_tree]
    [$buffer findITerm X] connect $net
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend next_members [list [$buffer findITerm A] {*}[lrange $nearest 1 2]]
    incr scan_buffers
  }
  set members $next_members
  incr level
}
foreach member $members {
  [lindex $member 0] connect $scan_en_net
}

# TIE OF THE SWAP
if {$scan_tie ne "NULL"} {
  set tie_net [[$scan_tie findITerm L_LO] getNet]
  if {$tie_net ne "NULL"} {
    if {[llength [scan_loads $tie_net]] > 0} {
      error "scan stitch: [llength [scan_loads $tie_net]] pins still on the scan tie"
    }
    odb::dbNet_destroy $tie_net
  }
  odb::dbInst_destroy $scan_tie
}

# CHAIN FILE
file mkdir [file dirname $scan_chain_file]
set chain_stream [open $scan_chain_file w]
foreach chain [lsort -integer [dict keys $scan_chains]] {
  set insts [dict get $scan_chains $chain]
  puts $chain_stream "chain $chain [llength $insts]"
  foreach inst $insts {
    puts $chain_stream [string map {\\ {}} [$inst getName]]
  }
}
close $chain_stream

set scan_dbu [$scan_block getDbUnitsPerMicron]
puts "scan stitch: chains (index length) $scan_lengths"
puts "scan stitch: [format %.0f [expr {double($scan_wire) / $scan_dbu}]] um from flop to flop,\
  $scan_buffers buffers on scan_en in $level levels, order in $scan_chain_file"
