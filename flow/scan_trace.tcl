# Domain of a flop, from the clock gate or clock port upstream of its clock pin.
# Clock buffers and inverters on the way are passed through.

proc clock_source {iterm} {
    set first_net [$iterm getNet]
    if {[info exists ::clock_source_of($first_net)]} {
        return $::clock_source_of($first_net)
    }
    set ::clock_source_of($first_net) [trace_clock $iterm]
    return $::clock_source_of($first_net)
}

# Walk up a clock net once. A clock net carries thousands of pins, so
# clock_source keeps each answer.
proc trace_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            return [$inst getName]
        }
        if {![regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
            return ""
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Domain name from the table in constraints/lpm_rtb_scan.tcl, or "" if the
# source matches none of it.
proc scan_domain {flop scan_domains} {
    set source [clock_source [$flop findITerm CLK]]
    foreach {domain clock sources chains} $scan_domains {
        foreach pattern $sources {
            if {$source eq $pattern || [string match "*$pattern*" $source]} {
                return $domain
            }
        }
    }
    return ""
}
