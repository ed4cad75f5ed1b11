# CLOCK GATES
# Global placement pulls a clock gate towards its enable logic as much as towards
# its flops, since the gated net counts as one net however many flops it has. Each
# gate is moved to the median of its flops instead, so that the tree below it
# starts where its flops are, and the delay cell and root buffer of its output
# stage go beside it, so that their short nets keep the loads that the wrapper was
# sized for. Legalization later moves them by a few microns.
set gate_master sg13g2_slgcp_1

proc single_load {output} {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne [$output getInst]} { lappend loads [$iterm getInst] }
    }
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || ![regexp {u_clk_gate} [$inst getName]]} continue
    set stage [single_load [$inst findITerm GCLK]]
    set root ""
    if {$stage ne ""} {
        set root [single_load [$stage findITerm X]]
    }
    if {$stage eq "" || $root eq "" || ![regexp {g_stage\.u_stage$} [$stage getName]]
        || ![regexp {g_stage\.u_root$} [$root getName]]} {
        error "gates: [$inst getName] drives no output stage"
    }
    set gated_net [[$root findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[$iterm getInst] eq $root} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "gates: [$inst getName] drives no flop"
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    $inst setLocation $x $y
    set stage_x [expr {$x + [[$inst getMaster] getWidth]}]
    $stage setLocation $stage_x $y
    $root setLocation [expr {$stage_x + [[$stage getMaster] getWidth]}] $y
    incr gates_moved
}
puts "gates: $gates_moved clock gates moved to the median of their flops"
