#!/usr/bin/env tclsh

set withdrawn {fakeram_256x128 fakeram7_256x128}
set failures 0

if {[llength $argv] == 0} {
    puts "macros: FAIL no netlist given"
    exit 1
}

foreach path $argv {
    if {![file readable $path]} {
        puts "macros: FAIL $path cannot be read"
        incr failures
        continue
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle

    # COUNT MACRO INSTANCES
    set counts [dict create]
    foreach {match cell} [regexp -all -inline -line {^\s*(fake[a-z0-9_]+)\s+\\?[A-Za-z_][^\s(]*\s*\(} $text] {
        dict incr counts $cell
    }
    if {[string length $text] == 0 || ![regexp -line {^\s*module\s} $text]} {
        puts "macros: FAIL $path holds no module"
        incr failures
        continue
    }

    set summary {}
    dict for {cell count} $counts {
        lappend summary "$cell=$count"
    }
    foreach cell $withdrawn {
        if {[dict exists $counts $cell]} {
            puts "macros: FAIL $path instantiates the withdrawn shape $cell ([dict get $counts $cell])"
            incr failures
        }
        # A reference that is not an instance line still names the shape.
        if {![dict exists $counts $cell] && [string first $cell $text] >= 0} {
            puts "macros: FAIL $path names the withdrawn shape $cell"
            incr failures
        }
    }
    puts "macros: $path [join $summary { }]"
}

if {$failures > 0} {
    puts "macros: FAIL ($failures)"
    exit 1
}
puts "macros: PASS"
