set failures 0

proc miss {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# Messages of a step are kept, and any warning or error of the tools counts as a miss.
proc quiet {label script} {
    with_output_to_variable messages { uplevel 1 $script }
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            miss "$label: $line"
        }
    }
}
