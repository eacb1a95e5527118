# Bits of a port, most significant first unless asked otherwise.
proc bits {port {order decreasing}} {
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $port} {
            lappend indices $index
        }
    }
    if {![llength $indices]} {
        utl::error FLW 911 "port $port not found"
    }
    return [lmap index [lsort -integer -$order $indices] { format "%s\[%d\]" $port $index }]
}

# Place the names along one edge at a fixed pitch, west to east or south to
# north, with the clock at the middle of the edge. North and south pins are on
# met2, west and east pins on met3.
proc place_edge {edge names clock pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set clock_index [lsearch -exact $names $clock]
    if {$edge in {north south}} {
        set layer met2
        set size {0.28 2.0}
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
        set track_offset 0.23
        set track_pitch 0.46
    } else {
        set layer met3
        set size {2.0 0.30}
        set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
        set track_offset 0.34
        set track_pitch 0.68
    }
    set start [expr {$middle - $clock_index * $pitch}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        set along [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# NORTH, PACKET INGRESS
set north [concat [lrange [bits pkt_data] 0 39] clk_core [lrange [bits pkt_data] 40 end] \
    pkt_sop pkt_eop [bits pkt_stream] pkt_valid pkt_ready [bits pkt_space]]
place_edge north $north clk_core 3.68

# SOUTH, PHY
set south [concat [bits ftx0_data] [bits bcr0_sym] clk_bcr0 clk_ftx clk_bcr1 \
    [bits bcr1_sym increasing] [bits ftx1_data increasing]]
place_edge south $south clk_ftx 3.68

# WEST, AHB-LITE
set west [concat [bits hrdata increasing] hreadyout hresp irq hready hsel [bits htrans] hwrite \
    [bits hsize] hclk [bits haddr increasing] [bits hwdata increasing]]
place_edge west $west hclk 4.08

# EAST, SEQUENCER, RESET AND TEST
set east [concat [bits scan_out increasing] test_mode scan_en seq_asleep seq_half_rate \
    [bits seq_lane_en] clk_aon por_n seq_wake [bits seq_lock] [bits scan_in increasing]]
place_edge east $east clk_aon 4.08

# EVERY PORT PLACED
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 912 "ports with no place on an edge: $unplaced"
}
