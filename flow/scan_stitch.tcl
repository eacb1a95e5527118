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
    if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate)} [[$buffer getMaster] getName]]} {
        return $net
    }
    set inner [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
    if {[$inner getNet] eq "NULL"} {
        $inner connect [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_inner"]
    }
    return [$inner getNet]
}

# Items ordered along north-south strips 100 um wide, west to east and
# alternately up and down. Each entry is {x y item}.
proc serpentine_order {entries} {
    set strip [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict lappend flops [scan_domain $inst $scan_domains] $inst
}
set scan_enable [port_inner_net [$block findBTerm scan_en]]

# CHAINS BY LOCATION
# Each domain's flops, in serpentine order, are cut into its chains of equal
# length.
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set core [$block getCoreArea]
set chain 0
foreach {domain clock sources chains} $scan_domains {
    set ordered [serpentine_order [lmap flop [dict get $flops $domain] { concat [$flop getLocation] [list $flop] }]]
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

# SCAN ENABLE TREE
# scan_en reaches every SCE pin. As one net of 9,206 pins it held repair for 21
# minutes, and split here by location for 6. Each buf_4 drives 32 SCE pins and
# each buf_8 above them drives 16 buf_4.
proc buffer_by_location {driver_net loads group master prefix} {
    set block [ord::get_db_block]
    set ordered [serpentine_order [lmap iterm $loads { concat [[$iterm getInst] getLocation] [list $iterm] }]]
    set inputs {}
    for {set first 0} {$first < [llength $ordered]} {incr first $group} {
        set members [lrange $ordered $first [expr {$first + $group - 1}]]
        set index [llength $inputs]
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        set net [odb::dbNet_create $block "${prefix}_${index}_net"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set enable_loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
        lappend enable_loads $iterm
    }
}
set leaf_inputs [buffer_by_location $scan_enable $enable_loads 32 [$db findMaster sky130_fd_sc_hd__buf_4] scan_enable_leaf]
set branch_inputs [buffer_by_location $scan_enable $leaf_inputs 16 [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable_branch]
utl::info FLW 944 "scan_en reaches [llength $enable_loads] SCE pins through [llength $branch_inputs] and [llength $leaf_inputs] buffers"

global_connect
