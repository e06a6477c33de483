# Timing of a routed layout at a speed grade, by unit and by path class.
#
# Reads the final netlist and one corner's sign-off parasitics in the timer,
# with the constraints of the grade that CLK_CORE_PERIOD_PS names, and writes
# under OUT:
#   OUT.endpoints.tsv  one line for each endpoint under MARGIN_PS of slack: check,
#                      slack, class, endpoint unit, launch and capture clocks,
#                      startpoint and endpoint
#   OUT.paths.tsv      the WORST worst paths of the check: logic depth, cell and
#                      wire delay, the cells of each threshold voltage, and the
#                      cells on the path
#   OUT.memory_out.tsv as the endpoints, for the paths from the memories
# CHECK is setup or hold. A path class is one of
#   memory_in, memory_out  into a memory's pins, out of its clock-to-output
#   gate_enable            into a clock gate's enable
#   port                   from an input or to an output
#   crossing               launched and captured on different clocks (the
#                          crossing bounds of the constraints)
#   in_region, across      register to register behind the same clk_core gate
#                          or behind different ones
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {NETLIST SPEF SEQUENTIAL_LIB CORNER CHECK OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(CORNER)
set check $::env(CHECK)
if {$corner ni {FF SS TT}} {
    error "CORNER is SS, TT or FF, not $corner"
}
if {$check ni {setup hold}} {
    error "CHECK is setup or hold, not $check"
}
set margin_ps [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 0}]
set worst [expr {[info exists ::env(WORST)] ? $::env(WORST) : 20}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# LIBRARIES
set platform_lib /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    set seq $::env(SEQUENTIAL_LIB)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file exists $seq]} {
        error "no sequential library $seq"
    }
    read_liberty $seq
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_lib/$macro.lib
}

# LAYOUT AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design replay_compressor
read_spef $::env(SPEF)
report_parasitic_annotation
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/replay_compressor.sdc
puts "clk_core period [get_property [get_clocks clk_core] period]"

set to_ps [expr {1e12 * [sta::unit_scale time]}]

# REGIONS
# The clk_core gate that a register's clock pin hangs behind: the first clock
# gate of u_clocking up its clock net, through buffers, inverters and the
# memories' own gates. A register on another clock gives that clock.
array set gate_of_net {}
proc gate_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return none
    }
    set key [get_full_name $net]
    if {[info exists ::gate_of_net($key)]} {
        return $::gate_of_net($key)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set port [get_ports -quiet -of_objects $net]
        set result [expr {$port eq "" ? "none" : [get_full_name $port]}]
    } else {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref] && [string match u_clocking* $name]} {
            set result $name
        } else {
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            set next ""
            foreach input $inputs {
                if {[get_property $input lib_pin_name] in {A CLK}} {
                    set next $input
                    break
                }
            }
            set result [expr {$next eq "" ? "none" : [gate_of $next]}]
        }
    }
    set ::gate_of_net($key) $result
    return $result
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
        if {$clock ne ""} {
            return $clock
        }
    }
    return ""
}

proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

proc unit_of {name} {
    if {[regexp {^g_encoders[./](u_encoder_[0-9]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(spare_[a-z]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc path_class {start end launch capture} {
    if {[get_property $end is_port] || [get_property $start is_port]} {
        return port
    }
    if {[is_macro $end]} {
        return memory_in
    }
    if {[is_macro $start]} {
        return memory_out
    }
    set end_ref [get_property [get_cells -of_objects $end] ref_name]
    if {[string match ICG* $end_ref]} {
        return gate_enable
    }
    if {$launch ne $capture} {
        return crossing
    }
    if {$launch ne "clk_core"} {
        return in_region
    }
    set from [clock_pin_of $start]
    set to [clock_pin_of $end]
    if {$from eq "" || $to eq ""} {
        return in_region
    }
    expr {[gate_of $from] eq [gate_of $to] ? "in_region" : "across"}
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    get_full_name $clock
}

# ENDPOINTS
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max [expr {$margin_ps / $to_ps}] -sort_by_slack]
set channel [open $::env(OUT).endpoints.tsv w]
puts $channel [join {check slack_ps class unit launch capture startpoint endpoint} \t]
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set class [path_class $start_pin $end_pin $launch $capture]
    set end_name [get_full_name $end_pin]
    puts $channel [join [list $check [format %.1f [expr {[get_property $end slack] * $to_ps}]] $class \
        [unit_of $end_name] $launch $capture [get_full_name $start_pin] $end_name] \t]
}
close $channel
puts "endpoints under $margin_ps ps: [llength $ends]"

# WORST PATHS
set channel [open $::env(OUT).paths.tsv w]
puts $channel [join {rank slack_ps class depth cell_ps wire_ps rvt lvt slvt startpoint endpoint cells} \t]
set rank 0
foreach end [lrange $ends 0 [expr {$worst - 1}]] {
    incr rank
    set points [get_property $end points]
    set cell_ps 0.0
    set wire_ps 0.0
    set depth 0
    array unset flavours
    array set flavours {R 0 L 0 SL 0}
    set cells {}
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [expr {[get_property $point arrival] * $to_ps}]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            set previous_pin [lindex $previous 0]
            if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
                set cell_ps [expr {$cell_ps + $step}]
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                incr depth
                lappend cells $ref
                if {[regexp {_75t_(SL|L|R)$} $ref -> flavour]} {
                    incr flavours($flavour)
                }
            } else {
                set wire_ps [expr {$wire_ps + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set class [path_class $start_pin $end_pin [clock_name [get_property $end startpoint_clock]] \
                   [clock_name [get_property $end endpoint_clock]]]
    puts $channel [join [list $rank [format %.1f [expr {[get_property $end slack] * $to_ps}]] $class $depth \
        [format %.1f $cell_ps] [format %.1f $wire_ps] $flavours(R) $flavours(L) $flavours(SL) \
        [get_full_name $start_pin] [get_full_name $end_pin] [join $cells ,]] \t]
}
close $channel
# MEMORY OUTPUTS
# A memory's read data rarely sets the worst path to its endpoint, so the
# paths from the memories are listed on their own, the worst to each endpoint.
# A new search frees the path ends of the last one, so this comes last.
set memories [get_cells -filter "ref_name =~ fake*"]
set memory_ends [find_timing_paths -path_delay $delay -from $memories -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max [expr {$margin_ps / $to_ps}] -sort_by_slack]
set channel [open $::env(OUT).memory_out.tsv w]
puts $channel [join {check slack_ps class unit launch capture startpoint endpoint} \t]
foreach end $memory_ends {
    set end_name [get_full_name [get_property $end endpoint]]
    puts $channel [join [list $check [format %.1f [expr {[get_property $end slack] * $to_ps}]] memory_out \
        [unit_of $end_name] [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end startpoint]] $end_name] \t]
}
close $channel
puts "memory output endpoints under $margin_ps ps: [llength $memory_ends]"

puts "GRADE TIMING DONE"
