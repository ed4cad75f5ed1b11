# The settings of the level that SSU_LEVEL names (ssu where it is unset), as the
# flow reads them.
#   source tests/level_settings.tcl          the level's own file, in a timer session
#   tclsh tests/level_settings.tcl NAME...   one value a line, from flow/settings.tcl
#   tclsh tests/level_settings.tcl --json    every setting, as a JSON object
set level_root [file normalize [file join [file dirname [info script]] ..]]
set level ssu
if {[info exists ::env(SSU_LEVEL)]} {
    set level $::env(SSU_LEVEL)
}
if {![file exists $level_root/flow/levels/$level.tcl]} {
    error "level settings: no flow/levels/$level.tcl"
}

if {![info exists argv0] || [file normalize $argv0] ne [file normalize [info script]]} {
    source $level_root/flow/levels/$level.tcl
    return
}

# FLOW SETTINGS
# settings.tcl sources the level's file by a path from the repository's root.
if {![info exists ::env(SSU_BUILD)]} {
    set ::env(SSU_BUILD) build/$level
}
cd $level_root
if {[catch {source flow/settings.tcl} message]} {
    puts stderr "level settings: flow/settings.tcl of level $level: $message"
    exit 1
}
set names [lsort [info vars]]
set skipped {argc argv argv0 env errorCode errorInfo level_root message names tcl_interactive \
    tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_rcFileName tcl_version auto_path auto_index}

if {$argv eq "--json"} {
    package require json::write
    json::write indented false
    set pairs {}
    foreach name $names {
        if {$name in $skipped || [array exists $name]} continue
        lappend pairs $name [json::write string [set $name]]
    }
    puts [json::write object {*}$pairs]
    exit 0
}
foreach name $argv {
    if {![info exists $name] || [array exists $name]} {
        puts stderr "level settings: $name is not set for level $level"
        exit 1
    }
    puts [set $name]
}
