set case $::env(SCAN_CASE)

# The netlist is read with LEF views only, so the warning for each cell
# without a Liberty view is dropped
suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design lpm_rtb
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

# Scan flop whose SCD the net reaches, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {[is_buffer $inst]} {
            set found [next_flop [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc chain_flop {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set index 1} {$index <= $position} {incr index} {
        set flop [next_flop $net]
        if {$flop eq ""} {
            error "chain $chain has no flop $index"
        }
        set net [[$flop findITerm Q] getNet]
    }
    return $flop
}

# Instances by name that have the pin
proc find_insts {pattern pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [$inst findITerm $pin] ne "NULL"} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance matches $pattern with a pin $pin"
    }
    return $found
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "[plain_name $inst] $pin now on [plain_name $net]"
}

set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm LO] connect $low

# FAULTS
switch $case {
    chains {
        # Scan inputs of the first flops of chains 3 and 4 swapped, and the
        # SCE pin of flop 100 of chain 5 tied low
        set first [chain_flop 3 1]
        set second [chain_flop 4 1]
        set first_net [[$first findITerm SCD] getNet]
        set second_net [[$second findITerm SCD] getNet]
        reconnect $first SCD $second_net
        reconnect $second SCD $first_net
        reconnect [chain_flop 5 100] SCE $low
    }
    reset {
        # The design review's fault: the clear pins of the bcr0 reset
        # synchronizer follow the sequencer's link reset register. The test
        # enable of the ftx1 clock gate is tied low as well.
        set request [lindex [find_insts {^u_sequencer\.link_reset_q\[0\]} Q] 0]
        set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] scan_case_reset_inv]
        set clear [odb::dbNet_create $block scan_case_reset_n]
        [$inverter findITerm A] connect [[$request findITerm Q] getNet]
        [$inverter findITerm Y] connect $clear
        foreach flop [find_insts {^u_clocks\.u_rst_sync_bcr0\.} RESET_B] {
            reconnect $flop RESET_B $clear
        }
        reconnect [lindex [find_insts {^u_clocks\.u_ftx1_gate\.} SCE] 0] SCE $low
    }
    default {
        error "unknown SCAN_CASE $case"
    }
}

write_verilog $::env(SCAN_BAD_NETLIST)
