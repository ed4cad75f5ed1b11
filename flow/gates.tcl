# CLOCK GATES
# Global placement pulls a clock gate towards its enable logic as much as towards
# its flops, since the gated net counts as one net however many flops it has. Each
# gate and the buffer that it drives are moved to the median of its flops instead,
# so that the gate's output net stays short and the tree below it starts where its
# flops are. Legalization later moves them by a few microns.
set gate_master sg13g2_slgcp_1
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || ![regexp {u_clk_gate} [$inst getName]]} continue
    set stage ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} { set stage [$iterm getInst] }
    }
    if {$stage eq "" || ![regexp {u_stage$} [$stage getName]]} {
        error "gates: [$inst getName] drives no output stage"
    }
    set gated_net [[$stage findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[$iterm getInst] eq $stage} continue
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
    $stage setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr gates_moved
}
puts "gates: $gates_moved clock gates moved to the median of their flops"
