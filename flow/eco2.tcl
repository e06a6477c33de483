source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco2_settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# RELEASE 2.1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# EDIT PROCS
# Each edit records the nets it touches. A net that loses a pin is routed
# again from scratch, since its old wire still reaches that pin; a net that
# only gains one keeps its wiring, and the router adds the branch.
set touched {}
set cut {}

proc pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin_name" }
    return $iterm
}

proc net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    return $net
}

# Takes a pin off its net and puts it on another, new or old
proc move {inst_name pin_name net_name} {
    global touched cut
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        lappend cut [$old getName]
        $iterm disconnect
    }
    set block [ord::get_db_block]
    set new [$block findNet $net_name]
    if {$new eq "NULL"} { set new [odb::dbNet_create $block $net_name] }
    $iterm connect $new
    lappend touched $net_name
}

# A spare's input leaves its cluster's tie net, and nothing else may
proc spare_input {inst_name pin_name net_name} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {![regexp {^spare_[a-z_0-9]+_[0-9]{2}_tie_lo$} [$old getName]]} {
        error "$inst_name/$pin_name is on [$old getName], not on its tie net"
    }
    move $inst_name $pin_name $net_name
}

# A spare's output must be open before the ECO drives a net from it
proc spare_output {inst_name pin_name net_name} {
    if {[[pin $inst_name $pin_name] getNet] ne "NULL"} { error "$inst_name/$pin_name already drives a net" }
    move $inst_name $pin_name $net_name
}

# EDITS
# Release 2.2 in spare cells of the register port (design review, ECO 2
# change review). Each new flop takes the complement of its next value, so
# that QN holds the bit, and cfg_reset (_0664_, inverted net136) is built
# into D.

# IRQ_STATUS[2]: set by a snapshot whose bit 0 differs from the copy's
spare_input spare_registers_00_xor2_0 A u_registers._0711_
spare_input spare_registers_00_xor2_0 B u_registers._0382_
spare_output spare_registers_00_xor2_0 Y eco2_cause
spare_input spare_registers_00_nand3_0 A u_registers._0421_
spare_input spare_registers_00_nand3_0 B u_registers._0579_
spare_input spare_registers_00_nand3_0 C u_registers._0537_
spare_output spare_registers_00_nand3_0 Y eco2_clear_n
spare_input spare_registers_00_aoi21_0 A1 eco2_status
spare_input spare_registers_00_aoi21_0 A2 eco2_clear_n
spare_input spare_registers_00_aoi21_0 B eco2_cause
spare_output spare_registers_00_aoi21_0 Y eco2_status_next_n
spare_input spare_registers_00_or2_1 A u_registers._0664_
spare_input spare_registers_00_or2_1 B eco2_status_next_n
spare_output spare_registers_00_or2_1 Y eco2_status_d
spare_input spare_registers_00_dff_0 D eco2_status_d
spare_input spare_registers_00_dff_0 CLK clknet_leaf_4_clk_cfg
spare_output spare_registers_00_dff_0 QN eco2_status

# IRQ_ENABLE[2]
spare_input spare_registers_00_ao22_0 A1 u_registers._0620_
spare_input spare_registers_00_ao22_0 A2 u_registers._0537_
spare_input spare_registers_00_ao22_0 B1 u_registers._0619_
spare_input spare_registers_00_ao22_0 B2 eco2_enable
spare_output spare_registers_00_ao22_0 Y eco2_enable_next
spare_input spare_registers_00_nand2_1 A eco2_enable_next
spare_input spare_registers_00_nand2_1 B net136
spare_output spare_registers_00_nand2_1 Y eco2_enable_d
spare_input spare_registers_00_dff_1 D eco2_enable_d
spare_input spare_registers_00_dff_1 CLK clknet_leaf_4_clk_cfg
spare_output spare_registers_00_dff_1 QN eco2_enable

# CFG_IRQ over three bits
spare_input spare_registers_00_nor2_1 A eco2_status_d
spare_input spare_registers_00_nor2_1 B eco2_enable_d
spare_output spare_registers_00_nor2_1 Y eco2_irq_term
spare_input spare_registers_00_or2_0 A u_registers._0968_
spare_input spare_registers_00_or2_0 B eco2_irq_term
spare_output spare_registers_00_or2_0 Y eco2_irq_d
move {u_registers.cfg_irq$_SDFF_PP0_} D eco2_irq_d

# READ OF BIT 2
# _0981_ is the complement of the read value's bit 2, and _1780_ makes
# cfg_rdata[2] from it.
spare_input spare_registers_00_nor2_0 A u_registers._0567_
spare_input spare_registers_00_nor2_0 B u_registers._0423_
spare_output spare_registers_00_nor2_0 Y eco2_index_enable
spare_input spare_registers_00_ao22_1 A1 u_registers._0579_
spare_input spare_registers_00_ao22_1 A2 eco2_status
spare_input spare_registers_00_ao22_1 B1 eco2_index_enable
spare_input spare_registers_00_ao22_1 B2 eco2_enable
spare_output spare_registers_00_ao22_1 Y eco2_read_bit2
spare_input spare_registers_00_inv_2 A eco2_read_bit2
spare_output spare_registers_00_inv_2 Y eco2_read_bit2_n
spare_input spare_registers_00_and2_1 A u_registers._0981_
spare_input spare_registers_00_and2_1 B eco2_read_bit2_n
spare_output spare_registers_00_and2_1 Y eco2_read_value2_n
move u_registers._1780_ B eco2_read_value2_n

# ID 0x5052_0002
# Input E of _1624_ is the only term of ID in cfg_rdata[0]; held high, it
# drops bit 0. The one comes from a spare inverter whose input stays on the
# tie net: the sign-off's comparison counts a cell with no connected pin as
# no cell, so the free TIEHI would read as a cell added. net4191 is the read
# of ID, which bit 1 joins.
spare_output spare_registers_00_inv_0 Y eco2_id_one
move u_registers._1624_ E eco2_id_one
spare_input spare_registers_01_or2_1 A u_registers._1012_
spare_input spare_registers_01_or2_1 B net4191
spare_output spare_registers_01_or2_1 Y eco2_read_bit1_d
move {u_registers.cfg_rdata\[1\]$_SDFF_PP0_} D eco2_read_bit1_d

set touched [lsort -unique $touched]
set cut [lsort -unique $cut]
set names [open $results/eco2_nets.txt w]
puts $names [join $touched \n]
close $names
if {[llength [$block getInsts]] != $cells_before} { error "the edits added or removed cells" }

# HELD WIRING
# The router rips up and moves neighbouring wires while it mends its own, so
# every untouched net is made special for this session, with its wires as
# special wires that the router can only avoid. Only the touched nets' wiring
# leaves this session, spliced into release 2.1's DEF.
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {[lsearch -exact -sorted $touched [$net getName]] >= 0} {
        if {$wire ne "NULL" && [lsearch -exact -sorted $cut [$net getName]] >= 0} { odb::dbWire_destroy $wire }
        continue
    }
    $net setSpecial
    if {$wire eq "NULL"} { continue }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                set point [$shape cget -point]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
}

# ROUTE
set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
global_route -verbose
detailed_route -output_drc $reports/eco2_route_drc.rpt -or_seed $route_seed -verbose 1 {*}[route_options]
write_def $results/7_eco2_routed.def
