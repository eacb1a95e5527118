set table_file $::env(VIEWS_PINS)
set failures 0
proc result {ok line} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $line"
    if {!$ok} {
        incr failures
    }
}

# TABLE
# Every line after the header must parse, and the order along each edge must
# count up from 1 with the position.
set source [open $table_file]
gets $source header
set table {}
set last {}
set number 1
while {[gets $source line] >= 0} {
    incr number
    if {![regexp {^(north|east|south|west) +(\d+)  (\S+) +(met\d) +(-?\d+\.\d{3}) +(\d+\.\d{3})$} $line -> edge order name layer position width]} {
        result 0 "$table_file line $number unparsed: '$line'"
        continue
    }
    if {[dict exists $last $edge]} {
        lassign [dict get $last $edge] previous_order previous_position
        if {$order != $previous_order + 1 || $position < $previous_position} {
            result 0 "$table_file line $number: $edge pin $order $name at $position follows $previous_order at $previous_position"
        }
    } elseif {$order != 1} {
        result 0 "$table_file line $number: $edge starts at order $order"
    }
    dict set last $edge [list $order $position]
    lappend table [list $edge $name $layer $position $width]
}
close $source
result [expr {[regexp {^edge +order +pin +layer +position_um +width_um$} $header]}] "$table_file header '$header'"
result [expr {[llength $table] > 0}] "$table_file: [llength $table] rows"

# DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set expected {}
set named {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edges_of_pin 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [expr {double([$box xMin]) / $dbu}]
            set y0 [expr {double([$box yMin]) / $dbu}]
            set x1 [expr {double([$box xMax]) / $dbu}]
            set y1 [expr {double([$box yMax]) / $dbu}]
            foreach {edge touches along across} [list \
                north [expr {[$box yMax] == [$die yMax]}] [list $x0 $x1] {} \
                south [expr {[$box yMin] == [$die yMin]}] [list $x0 $x1] {} \
                east  [expr {[$box xMax] == [$die xMax]}] [list $y0 $y1] {} \
                west  [expr {[$box xMin] == [$die xMin]}] [list $y0 $y1] {}] {
                if {!$touches} {
                    continue
                }
                lassign $along low high
                lappend expected [list $edge $name $layer [format %.3f [expr {($low + $high) / 2.0}]] [format %.3f [expr {$high - $low}]]]
                incr edges_of_pin
            }
        }
    }
    if {$edges_of_pin == 0} {
        result 0 "database pin $name touches no die edge"
    }
}
set expected [lsort -unique $expected]

# COMPARISON
set rows [lsort -unique $table]
result [expr {[llength $rows] == [llength $table]}] "$table_file: [expr {[llength $table] - [llength $rows]}] repeated rows"
set missing {}
foreach row $expected {
    if {[lsearch -exact $rows $row] < 0} {
        lappend missing $row
    }
}
set extra {}
foreach row $rows {
    if {[lsearch -exact $expected $row] < 0} {
        lappend extra $row
    }
}
result [expr {[llength $missing] == 0}] "database: [expr {[llength $expected] - [llength $missing]}] of [llength $expected] edge pin shapes in the table, missing [lrange $missing 0 2]"
result [expr {[llength $extra] == 0}] "$table_file: [llength $extra] rows that the database does not have [lrange $extra 0 2]"
foreach edge {north east south west} {
    set count [llength [lsearch -all -index 0 $expected $edge]]
    puts "$edge: $count pin shapes"
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "$verdict check-views-pin-order"
exit [expr {$failures ? 1 : 0}]
