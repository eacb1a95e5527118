source flow/scan_trace.tcl
source constraints/lpm_rtb_scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Net that a port reaches past the buffer that the flow put at the port.
proc port_inner_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return $net
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match *__buf_* [[$buffer getMaster] getName]]} {
        return $net
    }
    set inner [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
    if {[$inner getNet] eq "NULL"} {
        $inner connect [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_inner"]
    }
    return [$inner getNet]
}

# FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict lappend flops [scan_domain $inst $scan_domains] $inst
}
set scan_enable [port_inner_net [$block findBTerm scan_en]]

# CHAINS BY LOCATION
# Each domain's flops are ordered along strips 100 um wide, west to east and
# alternately up and down, then cut into its chains of equal length.
set strip [expr {100 * $dbu}]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set core [$block getCoreArea]
set chain 0
foreach {domain clock sources chains} $scan_domains {
    set ordered {}
    foreach flop [dict get $flops $domain] {
        lassign [$flop getLocation] x y
        set column [expr {$x / $strip}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $column $along $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
    set total [llength $ordered]
    if {$total > $chains * $scan_chain_limit} {
        utl::error FLW 941 "scan domain $domain has $total flops for $chains chains"
    }

    for {set part 0} {$part < $chains} {incr part; incr chain} {
        set first [expr {$part * $total / $chains}]
        set last [expr {($part + 1) * $total / $chains - 1}]
        set members [lrange $ordered $first $last]

        # A synchronizer's first stage never ends a chain
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [string match *meta_q* [[lindex $members $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $members] - 1} {
            set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
        }

        # scan_in to the first flop, then each Q to the next SCD
        set previous [port_inner_net [$block findBTerm "scan_in\[$chain\]"]]
        foreach flop $members {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $output connect $previous
            }
        }

        # scan_out gated by scan_en, in place of the RTL's tie-off
        set out_net [port_inner_net [$block findBTerm "scan_out\[$chain\]"]]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match *conb* [[$tie getMaster] getName]]} {
                    set used 0
                    foreach other [$tie getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm X] connect $out_net
        set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $gate setLocation [expr {[$core xMax] - 20 * $dbu}] [$pin yMin]
        $gate setPlacementStatus PLACED

        utl::info FLW 942 [format "scan chain %2d: %-5s %4d flops, last %s" $chain $domain [llength $members] [[lindex $members end] getName]]
    }
}
if {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    utl::error FLW 943 "scan_in\[$chain\] and above have no chain"
}

global_connect
