# CONSTRAINTS
# A command of the SDC that matches nothing, or fails, only warns in the timer: stop on it.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) STA-} $messages]} {
        error "constraints $file: a command matched nothing or failed"
    }
}

proc check_constraints {report_file} {
    with_output_to_variable findings {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set channel [open $report_file w]
    puts -nonewline $channel $findings
    close $channel

    # The spare flops' clock pins are tied, so they are the only unclocked pins allowed.
    set findings [regsub -all -line {^  spare_\d+_\d+/CLK\n?} $findings ""]
    set findings [regsub -all -line {^Warning: There are \d+ unclocked register/latch pins\.\n?(?=Warning|\Z)} $findings ""]
    if {[string trim $findings] ne ""} {
        puts $findings
        error "constraints: check_setup found gaps, see $report_file"
    }
}

# SUPPLIES
proc check_supplies {} {
    global_connect
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} { puts "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open_pins} {
        error "supplies: $open_pins supply pins are not connected"
    }
}

# MACROS
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
        puts [format "macros: %-44s %-2s at %.3f %.3f" $name [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
