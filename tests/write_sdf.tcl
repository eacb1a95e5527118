set out $::env(SDF_OUT)
file mkdir $out

# LOAD
foreach liberty $::env(SDF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SDF_DB)
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

set block [ord::get_db_block]

# GATE CELLS AND THEIR LEAVES
# The clock tree behind each root gate is walked through its buffers and
# inverters to the clock pins that it ends on. The walk runs on the flow's
# names, ahead of the renaming below.
proc tree_cell {master} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+)_[0-9]+$} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tree_leaves {net depth} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__diode_* $master]} {
            continue
        }
        if {[tree_cell $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend leaves {*}[tree_leaves $next [expr {$depth + 1}]]
            }
        } else {
            lappend leaves [list $inst [[$iterm getMTerm] getName] $master $depth [$inst getName]]
        }
    }
    return $leaves
}

set gates {
    CORE u_clocks.u_core_gate.u_cell
    FTX0 u_clocks.u_ftx0_gate.u_cell
    FTX1 u_clocks.u_ftx1_gate.u_cell
}
set probes {}
foreach {label name} $gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        puts "Error: no gate cell $name"
        exit 1
    }
    set leaves [lsort -index 3 -integer [tree_leaves [[$gate findITerm GCLK] getNet] 0]]
    set flops [lsearch -all -inline -regexp $leaves {sky130_fd_sc_hd__}]
    set macros [lsearch -all -inline -regexp $leaves {sky130_sram_}]
    if {[llength $flops] == 0} {
        puts "Error: no clock pin found behind $name"
        exit 1
    }
    set chosen [list [lindex $flops 0] [lindex $flops end]]
    if {[llength $macros] > 0} {
        lappend chosen [lindex $macros end]
    }
    puts "$name: [llength $leaves] clock pins behind the gate, [llength $macros] of them on macros,\
          [lindex $leaves end 3] cells deep at most"
    lappend probes $label $gate $chosen
}

# PLAIN NAMES
# Icarus does not match the escaped names of the flat netlist in an SDF
# file, so every instance and every net that is not a port is renamed to a
# plain identifier before the netlist and the SDF are written. names.txt
# maps each new name to the flow's.
set used {}
proc plain_name {name} {
    global used
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {[regexp {^[0-9]} $plain]} {
        set plain n_$plain
    }
    set unique $plain
    set suffix 0
    while {[dict exists $used $unique]} {
        set unique ${plain}_[incr suffix]
    }
    dict set used $unique 1
    return $unique
}

foreach bterm [$block getBTerms] {
    dict set used [$bterm getName] 1
}

set map [open $out/names.txt w]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [plain_name $name]
    if {$plain ne $name} {
        $inst rename $plain
        incr renamed
    }
    puts $map "instance $plain $name"
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set name [$net getName]
    set plain [plain_name $name]
    if {$plain ne $name} {
        $net rename $plain
        incr renamed
    }
    puts $map "net $plain $name"
}
close $map
puts "names changed: $renamed"

# PROBES
set file [open $out/probes.vh w]
foreach {label gate chosen} $probes {
    puts $file "`define ${label}_GATE dut.[$gate getName]"
    set index 0
    foreach leaf $chosen {
        lassign $leaf inst pin master depth flow_name
        puts $file "`define ${label}_LEAF_$index dut.[$inst getName].$pin"
        puts $file "`define ${label}_LEAF_${index}_NAME \"[string map {\\ {}} $flow_name]/$pin ($master, $depth cells after the gate)\""
        incr index
    }
    puts $file "`define ${label}_LEAVES $index"
}
close $file

# NETLIST AND SDF
# Cells without a signal pin (tap, fill and decap) and antenna diodes are
# left out, as the flow leaves them out of 6_final.v.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *__diode_* [$master getName]]} {
            lappend physical_only [$master getName]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
set file [open $out/removed.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        puts $file [$inst getName]
    }
}
close $file
write_verilog -remove_cells $physical_only $out/lpm_rtb.v
write_sdf -divider . -digits 4 -no_timestamp $out/lpm_rtb.sdf
puts "SDF written"
