# PORT BUFFERS ON THE ROUTED DATABASE
# Sourced by the ECO stage while its incremental global route is open.
#
# Data ports: the flow buffers its ports at the floorplan, but the scan ports
# are joined to their chains later, by the scan stitch, so that a scan_out
# port is driven by its chain's output gate and a scan_in port can reach a
# flop directly. Every data port whose net meets a cell other than a buffer
# or a delay cell gets a buf_4 beside it, inside the core.
#
# Clock ports: the tree builder puts a port clock's root buffer at the centre
# of its sinks. For clk_aon that is 2 mm from the port, and the port net's
# wire exceeds the capacitance that the port's driving cell may drive
# (463 fF against 353.4 fF at ss_100C_1v60 on the closing run's layout).
# How far a port net reaches before it is over depends on its route: in run
# release-1.4-c clk_bcr1's root buffer stood 1421 um from the port and its
# net read 0.37 pF and 1.61 ns of slew, while clk_bcr0's at 1609 um read
# under both limits. A clock port whose loads lie further than
# ::lpm_ports::far from it gets a clkbuf_16 beside it and one every
# ::lpm_ports::reach um or less on the straight line to its loads.
namespace eval ::lpm_ports {
    variable far 1000.0
    variable reach 900.0
    variable added 0

    proc microns {dbu} {
        return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    proc dbu {microns} {
        return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    proc is_diode {iterm} {
        return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
    }
    proc is_buffer {master_name} {
        return [regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlybuf4s\d+|dlymetal6s\d+)_\d+$} $master_name]
    }
    # The port's centre, and the point just inside the core nearest to it
    proc port_xy {bterm} {
        set box [$bterm getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    proc inside {xy} {
        set core [[ord::get_db_block] getCoreArea]
        lassign $xy x y
        set x [expr {min(max($x, [microns [$core xMin]] + 4.0), [microns [$core xMax]] - 12.0)}]
        set y [expr {min(max($y, [microns [$core yMin]] + 4.0), [microns [$core yMax]] - 6.0)}]
        return [list $x $y]
    }
    proc safe {name} {
        return [string map {[ _ ] "" . _ / _} $name]
    }
    # A buffer between a net and its cell pins, diodes included. On an input
    # port's net (or a repeater's) the buffer's input stays on the net with
    # the driver, and the loads move behind it; on an output port's net its
    # output stays on the port's net, and the driver and any other loads move
    # ahead of it.
    proc split {net master xy input_side tag} {
        variable added
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$tag]
        set inner [odb::dbNet_create $block port_buffer_${tag}_net]
        $inner setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            if {$input_side && [$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $inner
        }
        if {$input_side} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $inner
        }
        lassign $xy x y
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        incr added
        return $inner
    }
    proc clock_ports {} {
        set ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend ports [get_full_name $source]
            }
        }
        return $ports
    }

    proc data_ports {} {
        set clocks [clock_ports]
        set count 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clocks} continue
            set cells {}
            foreach iterm [$net getITerms] {
                if {![is_diode $iterm]} {
                    lappend cells [[[$iterm getInst] getMaster] getName]
                }
            }
            if {![llength $cells]} continue
            if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} continue
            split $net sky130_fd_sc_hd__buf_4 [inside [port_xy $bterm]] \
                [expr {[$bterm getIoType] eq "INPUT"}] [safe [$bterm getName]]
            incr count
        }
        utl::info FLW 971 "ECO: $count data ports buffered"
    }

    proc clock_ports_far {} {
        variable far
        variable reach
        foreach name [clock_ports] {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
            set net [$bterm getNet]
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[is_diode $iterm]} continue
                set box [[$iterm getInst] getBBox]
                lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {![llength $xs]} continue
            set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            lassign [inside [port_xy $bterm]] px py
            set distance [expr {abs($tx - $px) + abs($ty - $py)}]
            if {$distance <= $far} continue
            set stages [expr {int(ceil($distance / $reach))}]
            set inner $net
            for {set stage 0} {$stage < $stages} {incr stage} {
                set f [expr {double($stage) / $stages}]
                set xy [list [expr {$px + $f * ($tx - $px)}] [expr {$py + $f * ($ty - $py)}]]
                set inner [split $inner sky130_fd_sc_hd__clkbuf_16 $xy 1 [safe $name]_$stage]
            }
            utl::info FLW 972 [format "ECO: clock port %s, loads %.0f um away, %d clkbuf_16 repeaters" $name $distance $stages]
        }
    }
}
