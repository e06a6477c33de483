#!/usr/bin/env tclsh
if {[llength $argv] ni {2 3} || [lindex $argv 0] ni {func shift}} {
    puts stderr "usage: tclsh scripts/standalone_sdc.tcl func|shift OUTPUT ?ARRIVALS?"
    exit 2
}
lassign $argv mode output arrivals_file
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_name constraints/replay_compressor.sdc
set sdc_path [file join $root $sdc_name]

# CLOCK ARRIVAL
# Clock arrival at the register that the sign-off helper picks near the mean, in run r8 with its
# sign-off parasitics, in ps, as the timer reads it there: late at the slow corner for -max budgets
# and early at the fast corner for -min budgets, where setup and hold bind. scripts/reference_arrival.tcl
# measures them and the timing constraints note derives them. They hold for that layout only, so the
# hand-off gives the arrivals of its own layout as a third argument.
set reference_arrival {
    clk_core {-max 323.49 -min 166.27}
    clk_pix  {-max 120.55 -min 60.28}
    clk_tl   {-max 69.37 -min 34.49}
    clk_cfg  {-max 171.42 -min 93.33}
}

# A file of lines 'CLOCK -max LATE -min EARLY', measured on the layout handed off, replaces the
# table. Every clock of the table must have both.
if {$arrivals_file ne ""} {
    set channel [open $arrivals_file]
    set measured {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} { continue }
        if {[llength $line] != 5 || [lindex $line 1] ne "-max" || [lindex $line 3] ne "-min"
            || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 4]]} {
            error "$arrivals_file: unparsed line '$line'"
        }
        dict set measured [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach clock [dict keys $reference_arrival] {
        if {![dict exists $measured $clock]} {
            error "$arrivals_file has no arrival of $clock"
        }
    }
    set reference_arrival $measured
}

# Library pins for the register pins that the sign-off SDC asks for. Every register that a reset
# bound ends on is set by its reset, on SETN.
set register_pin {-clock_pins CLK -data_pins D -async_pins SETN}

# SOURCE TEXT
set channel [open $sdc_path]
set source_lines [split [read $channel] \n]
close $channel

proc line_text {number} {
    lindex $::source_lines [expr {$number - 1}]
}

proc is_heading {text} {
    regexp {^# [A-Z][A-Z ]*$} $text
}

# The comment block right above a line, without a heading
proc comment_above {number} {
    set block {}
    for {set line [expr {$number - 1}]} {$line >= 1} {incr line -1} {
        set text [line_text $line]
        if {![regexp {^\s*#} $text] || [is_heading $text]} {
            break
        }
        set block [linsert $block 0 [string trim $text]]
    }
    return $block
}

proc heading_above {number} {
    for {set line $number} {$line >= 1} {incr line -1} {
        if {[is_heading [line_text $line]]} {
            return $line
        }
    }
    error "line $number of $::sdc_name has no heading above it"
}

# The comment block right below a heading
proc comment_below {number} {
    set block {}
    for {set line [expr {$number + 1}]} {$line <= [llength $::source_lines]} {incr line} {
        set text [line_text $line]
        if {![regexp {^\s*#} $text]} {
            break
        }
        lappend block [string trim $text]
    }
    return $block
}

# OUTPUT
set written {}
set heading 0
set comment {}
set arrival_noted 0

proc emit_line {text} {
    lappend ::written $text
}

# The SDC lines of the command being recorded, outermost first
proc sdc_lines {} {
    set lines {}
    set depth [sdc eval {info frame}]
    for {set level 1} {$level <= $depth} {incr level} {
        set frame [sdc eval [list info frame $level]]
        if {[dict exists $frame file] && [dict get $frame file] eq $::sdc_path} {
            lappend lines [dict get $frame line]
        }
    }
    return $lines
}

# Heading and reason of the sign-off SDC, each written once where it changes
proc place {} {
    set lines [sdc_lines]
    if {![llength $lines]} {
        error "a constraint was set outside $::sdc_name"
    }
    set heading [heading_above [lindex $lines 0]]
    if {$heading ne $::heading} {
        set ::heading $heading
        set ::comment [comment_below $heading]
        emit_line ""
        emit_line [line_text $heading]
        foreach text $::comment {
            emit_line $text
        }
    }
    foreach line [lreverse $lines] {
        set block [comment_above $line]
        if {[llength $block]} {
            break
        }
    }
    if {[llength $block] && $block ne $::comment} {
        set ::comment $block
        if {[lindex $::written end] ne [line_text $heading] && [lindex $::written end] ne ""} {
            emit_line ""
        }
        foreach text $block {
            emit_line $text
        }
    }
}

# OBJECTS
# A query stands for its own text in the output.
set objects {}

proc object {text} {
    set handle @object[dict size $::objects]
    dict set ::objects $handle $text
    return $handle
}

proc word {value} {
    if {[dict exists $::objects $value]} {
        return [dict get $::objects $value]
    }
    foreach element $value {
        if {[string match @* $element]} {
            error "a list of objects ($value) has no form in the output"
        }
    }
    if {[regexp {^[-\w.*/]+$} $value]} {
        return $value
    }
    set elements [lmap element $value {
        if {![regexp {^[^{}\s\\]+$} $element]} {
            error "the word ($value) has no form in the output"
        }
        set element
    }]
    return "{[join $elements]}"
}

proc query {command args} {
    object "\[[join [lmap value [concat [list $command] $args] { word $value }]]\]"
}

proc register_pins {clock kind patterns} {
    if {![dict exists $::register_pin $kind]} {
        error "register_pins $kind has no form in the output"
    }
    set pin [dict get $::register_pin $kind]
    query get_pins [lmap pattern $patterns { string cat $pattern / $pin }]
}

# CONSTRAINTS
proc constraint {command args} {
    place
    emit_line [join [lmap value [concat [list $command] $args] { word $value }]]
}

proc reference_words {clock} {
    list -clock $clock -reference_pin @reference:$clock
}

# A delay against the reference register becomes a delay against the clock's source, later for an
# input and earlier for an output by that register's clock arrival.
proc port_delay {command args} {
    set kept {}
    set side ""
    set reference_clock ""
    set delay ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set value [lindex $args $index]
        switch -- $value {
            -reference_pin {
                incr index
                set reference [lindex $args $index]
                if {![regexp {^@reference:(.+)$} $reference -> reference_clock]} {
                    error "$command names a reference pin of its own ($reference)"
                }
                continue
            }
            -clock {
                incr index
                lappend kept -clock [lindex $args $index]
                continue
            }
            -max - -min {
                set side $value
            }
        }
        if {$delay eq "" && [string is double -strict $value]} {
            set delay $value
            lappend kept @delay
        } else {
            lappend kept $value
        }
    }
    if {$reference_clock ne ""} {
        if {$side eq ""} {
            error "$command against the mean arrival of $reference_clock needs -max or -min"
        }
        set arrival [dict get $::reference_arrival $reference_clock $side]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [format %.2f [expr {$delay + $sign * $arrival}]]
        place
        if {!$::arrival_noted} {
            set ::arrival_noted 1
            emit_line "# Each delay holds the budget and the clock arrival near the mean of the layout handed off,"
            emit_line "# late at the slow corner for -max and early at the fast corner for -min."
        }
    } else {
        place
    }
    set kept [lmap value $kept { expr {$value eq "@delay" ? $delay : $value} }]
    emit_line [join [lmap value [concat [list $command] $kept] { word $value }]]
}

proc sourced {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
        error "$::sdc_name sources $path, which the stand-alone SDC cannot"
    }
}

# The SDC's own register_pins queries the netlist, so the recorder's stands in for it.
proc defined {name arguments body} {
    if {$name ne "register_pins"} {
        sdc eval [list ::tcl_proc $name $arguments $body]
    }
}

# READ
interp create sdc
sdc eval {rename proc ::tcl_proc}
sdc eval {rename source ::tcl_source}
sdc alias proc defined
sdc alias source sourced
sdc alias at_mean_arrival reference_words
sdc alias register_pins register_pins
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_clocks all_inputs all_outputs} {
    sdc alias $command query $command
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_clock_latency
                 set_case_analysis set_driving_cell set_load set_timing_derate
                 set_max_delay set_false_path} {
    sdc alias $command constraint $command
}
foreach command {set_input_delay set_output_delay} {
    sdc alias $command port_delay $command
}
foreach command {all_registers get_full_name} {
    sdc alias $command apply {{command args} { error "$command has no form in the output" }} $command
}

# The grade comes from the environment, as in the flow
if {![info exists ::env(CLK_CORE_PERIOD_PS)]} {
    error "CLK_CORE_PERIOD_PS names no grade"
}
set core_period $::env(CLK_CORE_PERIOD_PS)
sdc eval [list set ::SIGNOFF_MODE $mode]
sdc eval [list set ::CLK_CORE_PERIOD_PS $core_period]
sdc eval {set ::clock_tree_built 1}
sdc eval [list ::tcl_source $sdc_path]

# WRITE
set channel [open $output w]
puts $channel "# Generated by scripts/standalone_sdc.tcl from $sdc_name, mode $mode, clk_core period $core_period ps. Edit those, not this file."
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $written \n]
close $channel
