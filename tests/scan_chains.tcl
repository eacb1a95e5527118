set netlist $::env(SCAN_NETLIST)
set out_dir $::env(SCAN_OUT)
source constraints/lpm_rtb_scan.tcl

# The netlist is read with LEF views only, so the warning for each cell
# without a Liberty view is dropped
suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design lpm_rtb
set block [ord::get_db_block]

# NET AND CELL HELPERS
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc is_buffer {master} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $master]
}

proc is_and2 {master} {
    return [regexp {__and2_\d+$} $master]
}

# Verilog name of a net, as a reference below the design instance
proc verilog_name {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set name [string map {\\ {}} [$net getName]]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Follows a net back through buffers. Returns {port name}, {pin iterm} for the
# first cell that is not a buffer, or {error text}.
proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind item
        if {$kind ne "pin"} {
            return [list $kind $item]
        }
        set master [[[$item getInst] getMaster] getName]
        if {![is_buffer $master]} {
            return [list pin $item]
        }
        set net [[[$item getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list error "buffer [[$item getInst] getName] has no input net"]
        }
    }
    return [list error "more than 64 buffers in a row"]
}

# True when the net comes from the scan_en port through buffers only
proc from_scan_enable {net} {
    lassign [through_buffers $net] kind item
    return [expr {$kind eq "port" && $item eq "scan_en"}]
}

# CHAINS
# Each chain is traced backwards from scan_out[i], through the scan output
# gate and any buffers, along SCD pins to scan_in[i]. A chain that cannot be
# traced is written with length 0, which the testbench fails.
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    puts "ERROR no scan_out port"
    exit 1
}

set errors 0
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set problem ""
    set length 0
    lassign [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind item

    # Scan output gate: one input from scan_en, the other from the chain
    if {$kind eq "pin" && [is_and2 [[[$item getInst] getMaster] getName]]} {
        set gate [$item getInst]
        set inputs {}
        foreach pin {A B} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL" && ![from_scan_enable $net]} {
                lappend inputs $net
            }
        }
        if {[llength $inputs] != 1} {
            set problem "output gate [$gate getName] has no single input besides scan_en"
        } else {
            lassign [through_buffers [lindex $inputs 0]] kind item
        }
    }

    # Q to SCD, back to the port
    while {$problem eq ""} {
        if {$kind eq "port"} {
            if {$item ne "scan_in\[$chain\]"} {
                set problem "reaches $item"
            }
            break
        }
        if {$kind ne "pin"} {
            set problem [expr {$kind eq "error" ? $item : "a net without a driver"}]
            break
        }
        set flop [$item getInst]
        if {[[$item getMTerm] getName] ne "Q" || [$flop findITerm SCD] eq "NULL"} {
            set problem "passes [[$flop getMaster] getName] [$flop getName] pin [[$item getMTerm] getName]"
            break
        }
        if {[dict exists $on_chain [$flop getName]]} {
            set problem "meets [$flop getName] again, which is on chain [dict get $on_chain [$flop getName]]"
            break
        }
        dict set on_chain [$flop getName] $chain
        incr length
        set net [[$flop findITerm SCD] getNet]
        if {$net eq "NULL"} {
            set problem "ends at [$flop getName], whose SCD is open"
            break
        }
        lassign [through_buffers $net] kind item
    }

    if {$problem ne "" || $length == 0} {
        if {$problem eq ""} {
            set problem "holds no flop"
        }
        puts [format "chain %2d FAIL %s" $chain $problem]
        incr errors
        set length 0
    } else {
        puts [format "chain %2d %4d flops" $chain $length]
    }
    lappend lengths $length
}

# Every scan flop must sit on a chain
set off_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
puts "[dict size $on_chain] of $scan_flops scan flops on $chains chains"
if {[llength $off_chain]} {
    puts "ERROR [llength $off_chain] scan flops on no chain, the first [lindex $off_chain 0]"
    incr errors
}

# Domain of each chain, in the order of the constraints
set domains {}
foreach {domain clock sources count} $scan_domains {
    lappend domains {*}[lrepeat $count $domain]
}

set file [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set domain [lindex $domains $chain]
    puts $file "chain $chain [lindex $lengths $chain] [expr {$domain eq {} ? {none} : $domain}]"
}
puts $file "off_chain 0 [llength $off_chain] none"
puts $file "limit 0 $scan_chain_limit none"
close $file

# MONITORS
# Asynchronous reset and set nets, by net, and clock gate pins, by cell
set reset_nets [dict create]
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_\d+$} $master]} {
        lappend gates [$inst getName]
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict incr reset_nets [verilog_name [$iterm getNet]]
    }
}

set file [open $out_dir/monitors.svh w]
dict for {name pins} $reset_nets {
    puts $file "`SCAN_RESET_NET(dut.$name, \"[string trim [string map {\\ {}} $name]]\", $pins)"
}
foreach gate $gates {
    set name [string map {\\ {}} $gate]
    puts $file "`SCAN_CLOCK_GATE(dut.\\$name , \"$name\")"
}
close $file
puts "[dict size $reset_nets] asynchronous reset and set nets, [llength $gates] clock gates"
puts "$errors scan chain faults"
