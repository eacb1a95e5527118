set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# Every flop becomes its scan twin (dfrtp to sdfrtp and so on) with SCE on
# scan_en. SCD stays open until the chains are stitched after global placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d)$} $master -> kind drive]} continue
    set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_$drive"]
    if {$twin eq "NULL"} {
        set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_1"]
    }
    if {$twin eq "NULL"} {
        lappend missing [$inst getName]
        continue
    }
    # swapMaster refuses a master with more pins, so the twin takes the
    # flop's name and connections and the flop is removed.
    set name [$inst getName]
    $inst rename "${name}_replaced"
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    utl::error FLW 932 "flops without a scan twin: [lrange $missing 0 9]"
}
utl::info FLW 933 "$swapped flops replaced by scan flops"

# FLOPS BY DOMAIN
source flow/scan_trace.tcl
source constraints/lpm_rtb_scan.tcl
set counts [dict create]
foreach {domain clock sources chains} $scan_domains {
    dict set counts $domain 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set domain [scan_domain $inst $scan_domains]
    if {$domain eq ""} {
        utl::error FLW 934 "[$inst getName] has a clock from [clock_source [$inst findITerm CLK]], which no scan domain takes"
    }
    dict incr counts $domain
}
set needed 0
foreach {domain clock sources chains} $scan_domains {
    set flops [dict get $counts $domain]
    set least [expr {($flops + $scan_chain_limit - 1) / $scan_chain_limit}]
    incr needed $least
    utl::info FLW 935 [format "scan domain %-5s %6d flops, %2d chains planned, %2d needed" $domain $flops $chains $least]
    if {$least > $chains} {
        utl::error FLW 936 "scan domain $domain needs $least chains of at most $scan_chain_limit flops"
    }
}
utl::info FLW 937 "$needed chains needed in all"
