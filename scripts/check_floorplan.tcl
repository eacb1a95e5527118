source flow/scan_trace.tcl
source constraints/lpm_rtb_scan.tcl

set failures 0
proc report {name ok detail} {
    global failures
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# DESIGN
# CHECK_DB names a database. CHECK_DEF names a DEF, read with the kit's LEFs
# and the SRAM LEFs in CHECK_KIT.
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(CHECK_KIT)/*.lef] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SETTINGS FROM CHECK_CONFIG
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# UTILIZATION
# Synthesized cell area (from CHECK_SYNTH_DB) and macro area over the core.
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set cell_area 0.0
if {[info exists ::env(CHECK_SYNTH_DB)]} {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(CHECK_SYNTH_DB)
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - 45.0) <= 1.0}] \
    [format "%.2f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), target 45 +/- 1" $utilization $core_area $cell_area $macro_area]

# OUTLINE
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
report aspect [expr {abs($die_aspect - 1.5) <= 0.015 && abs($core_aspect - 1.5) <= 0.015}] \
    [format "die %.1f x %.1f um (%.3f), core %.3f, target 1.5" [um [$die dx]] [um [$die dy]] $die_aspect $core_aspect]

# MACRO KEEP-OUTS
set worst_side 1e9
set worst_row 1e9
set worst_between 1e9
set keepout_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [um [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]]
    set row [um [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]]
    set worst_side [expr {min($worst_side, $side)}]
    set worst_row [expr {min($worst_row, $row)}]
    if {$side < 30.0 || $row < 100.0} {
        lappend keepout_faults [format "%s %.1f um west/east, %.1f um north/south" [$inst getName] $side $row]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [um [expr {max($gap_x, $gap_y)}]]
        set worst_between [expr {min($worst_between, $gap)}]
        if {$gap < 60.0} {
            lappend keepout_faults [format "%s %.1f um from %s" [$inst getName] $gap [$other getName]]
        }
    }
}
report macro_keepouts [expr {[llength $macros] == 9 && ![llength $keepout_faults]}] \
    [format "%d macros, nearest %.1f um west/east (30), %.1f um north/south (100), %.1f um apart (60) %s" \
        [llength $macros] $worst_side $worst_row $worst_between [lrange $keepout_faults 0 3]]

# MACRO ORIENTATION AND ROWS
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set expected [dict create north,west R180 north,east MX south,west MY south,east R0]
set orient_faults {}
set banks 0
set desc_seen 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle_y ? "north" : "south"}]
    set half [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "west" : "east"}]
    if {[regexp {g_bank\\?\[(\d)\\?\].*u_(lo|hi)\.} $name -> bank part]} {
        incr banks
        set planned_row [expr {$bank < 2 ? "north" : "south"}]
        set planned_half [expr {$bank % 2 ? "east" : "west"}]
        set planned [dict get $expected $planned_row,$planned_half]
        if {$row ne $planned_row || $half ne $planned_half || [$inst getOrient] ne $planned} {
            lappend orient_faults "$name $row $half [$inst getOrient], planned $planned_row $planned_half $planned"
        }
    } elseif {[string match *u_desc* $name]} {
        set desc_seen 1
        if {[$inst getOrient] ne "MX"} {
            lappend orient_faults "$name [$inst getOrient], planned MX"
        }
    }
}
report macro_orientation [expr {$banks == 8 && $desc_seen && ![llength $orient_faults]}] \
    "$banks buffer macros and [expr {$desc_seen ? "the" : "no"}] descriptor macro [lrange $orient_faults 0 3]"

# MACRO TOP EDGES
set grid_faults {}
foreach inst $macros {
    set top [[$inst getBBox] yMax]
    if {($top - round(0.8 * $dbu)) % round(6.9 * $dbu) != 0} {
        lappend grid_faults [format "%s at %.3f um" [$inst getName] [um $top]]
    }
}
report macro_top_edges [expr {[llength $macros] && ![llength $grid_faults]}] \
    "tops 0.8 um above a multiple of 6.9 um [lrange $grid_faults 0 3]"

# PIN SIDES
set planned_edges {
    north {pkt_* clk_core}
    south {ftx0_* ftx1_* bcr0_* bcr1_* clk_ftx clk_bcr0 clk_bcr1}
    west  {h* irq}
    east  {seq_* por_n clk_aon test_mode scan_en scan_in* scan_out*}
}
set centred {clk_core clk_ftx hclk clk_aon}
set pin_faults {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set planned ""
    foreach {edge patterns} $planned_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend pin_faults "$name unplaced"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    incr pins
    if {$edge ne $planned} {
        lappend pin_faults "$name on $edge, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
    if {$name in $centred} {
        set offset [expr {$edge in {north south}
            ? abs(([$box xMin] + [$box xMax]) / 2 - $die_middle_x)
            : abs(([$box yMin] + [$box yMax]) / 2 - $die_middle_y)}]
        if {[um $offset] > 50.0} {
            lappend pin_faults [format "%s %.1f um from the middle of its edge" $name [um $offset]]
        }
    }
    foreach layer [[lindex $bpins 0] getBoxes] {
        if {[[$layer getTechLayer] getName] ni {met2 met3}} {
            lappend pin_faults "$name on [[$layer getTechLayer] getName]"
        }
    }
}
report pin_sides [expr {$pins && ![llength $pin_faults]}] "$pins pins [lrange $pin_faults 0 3]"

# ROUTING LAYERS
set layer_order {li1 met1 met2 met3 met4 met5}
set layer_faults {}
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        lappend layer_faults "$name unset"
    } elseif {[lsearch $layer_order [dict get $settings $name]] > [lsearch $layer_order met4]
              || [lsearch $layer_order [dict get $settings $name]] < 0} {
        lappend layer_faults "$name = [dict get $settings $name]"
    }
}
report routing_layers [expr {![llength $layer_faults]}] "signals on met1 to met4 $layer_faults"

# SCAN CHAINS
# Follow each chain from scan_in through buffers to the next SCD, and from the
# last Q through the scan_en gate to scan_out.
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

set chains 0
set chain_faults {}
set stitched [dict create]
set longest 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set members {}
    set domains {}
    set ending ""
    while {$net ne "NULL"} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ending "port"
                }
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend next $inst
            } elseif {[string match *__and2_* [[$inst getMaster] getName]]
                      && [[[$inst findITerm B] getNet] getName] ne [$net getName]} {
                foreach end [loads_through_buffers [[$inst findITerm X] getNet]] {
                    if {[string match *dbBTerm* $end] && [$end getName] eq "scan_out\[$index\]"} {
                        set ending "gate"
                    }
                }
            }
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $index forks after [llength $members] flops"
            break
        }
        if {![llength $next]} break
        set flop [lindex $next 0]
        if {[dict exists $stitched [$flop getName]]} {
            lappend chain_faults "chain $index loops at [$flop getName]"
            break
        }
        dict set stitched [$flop getName] $index
        lappend members $flop
        set domain [scan_domain $flop $scan_domains]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$flop findITerm Q] getNet]
    }
    set longest [expr {max($longest, [llength $members])}]
    if {![llength $members]} {
        lappend chain_faults "chain $index is empty"
        continue
    }
    if {[llength $members] > $scan_chain_limit} {
        lappend chain_faults "chain $index has [llength $members] flops"
    }
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $index mixes $domains"
    }
    if {[string match *meta_q* [[lindex $members end] getName]]} {
        lappend chain_faults "chain $index ends on [[lindex $members end] getName]"
    }
    if {$ending ne "gate"} {
        lappend chain_faults "chain $index reaches scan_out\[$index\] [expr {$ending eq "port" ? "without the scan_en gate" : "nowhere"}]"
    }
}
set flops 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df[a-z]+_\d$} $master]} {
        incr flops
        if {![dict exists $stitched [$inst getName]]} {
            incr unscanned
        }
    }
}
if {$unscanned} {
    lappend chain_faults "$unscanned of $flops flops in no chain"
}
report scan_chains [expr {$chains && ![llength $chain_faults]}] \
    "$chains chains, $flops flops, longest $longest (at most $scan_chain_limit) [lrange $chain_faults 0 3]"

if {$failures} {
    puts "check_floorplan: $failures of the checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
