set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_master [$scan_db findMaster sg13g2_sdfrbpq_1]
set scan_tie_master [$scan_db findMaster sg13g2_tielo]
set scan_inverter_master [$scan_db findMaster sg13g2_inv_1]

# The clock-mux flops run on clk_hr and clk_lr ahead of the scan mux, so they stay unscanned.
set scan_unscanned_pattern {^\\?u_clk_mux[./]}

proc scan_pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return $names
}

proc scan_is_flop {master} {
  set pins [scan_pin_names $master]
  expr {"CLK" in $pins && ("Q" in $pins || "Q_N" in $pins) && "GCLK" ni $pins}
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The master cannot be swapped in place, since odb refuses masters with other pins:
# the flop is rebuilt under its own name and keeps its nets and placement.
proc scan_replace_flop {block inst scan_master inverter_master tie_net} {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set old_pins [scan_pin_names [$inst getMaster]]
  set new_pins [scan_pin_names $scan_master]

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin [dict keys $nets] {
    if {$pin ni $new_pins && $pin ne "Q_N"} {
      error "scan swap: $name ([[$inst getMaster] getName]) uses pin $pin, which [$scan_master getName] has not"
    }
  }

  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$pin ne "Q_N"} {
      [$new findITerm $pin] connect $net
    }
  }
  $new setOrient $orient
  $new setLocation {*}$location
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setPlacementStatus $status
  }

  # Q_N from Q through an inverter
  if {[dict exists $nets Q_N]} {
    if {![dict exists $nets Q]} {
      [$new findITerm Q] connect [scan_net $block "${name}_q"]
    }
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_n"]
    [$inverter findITerm A] connect [[$new findITerm Q] getNet]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
  }

  # functional mode until stitching
  [$new findITerm SCE] connect $tie_net
  [$new findITerm SCD] connect $tie_net
}

# SWAP
set scan_tie_net [scan_net $scan_block scan_tie_low]
set scan_tie [odb::dbInst_create $scan_block $scan_tie_master scan_tie_low]
[$scan_tie findITerm L_LO] connect $scan_tie_net

set scan_swapped 0
set scan_unscanned {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![scan_is_flop $master] || [$master getName] eq [$scan_master getName]} {
    continue
  }
  if {[regexp $scan_unscanned_pattern [$inst getName]]} {
    lappend scan_unscanned [$inst getName]
    continue
  }
  scan_replace_flop $scan_block $inst $scan_master $scan_inverter_master $scan_tie_net
  incr scan_swapped
}

# One tie holds every SCE and SCD low until stitching. It is kept from tie and
# fanout repair, which would otherwise place a tie cell beside every flop.
$scan_tie_net setDoNotTouch 1
$scan_tie setDoNotTouch 1

# CHECK
set scan_count 0
set scan_left {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![scan_is_flop $master]} {
    continue
  }
  if {[$master getName] eq [$scan_master getName]} {
    incr scan_count
  } elseif {![regexp $scan_unscanned_pattern [$inst getName]]} {
    lappend scan_left "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $scan_swapped flops swapped to [$scan_master getName], $scan_count scan flops in all,\
  [llength $scan_unscanned] clock-mux flops left unscanned"
if {[llength $scan_left] > 0} {
  error "scan swap: [llength $scan_left] flops left unswapped: [lrange $scan_left 0 9]"
}
if {$scan_count == 0} {
  error "scan swap: no scan flop in the design"
}
