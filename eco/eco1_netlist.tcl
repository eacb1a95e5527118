# ECO 1 NETLIST
# The gates of the specification's plan (ECO 1, Logic), made by query from
# the named nets of release 1.2. Register and register output names are the
# patched RTL's, as its synthesis names them.
set synthesis [read [open $::env(ECO1_SYNTH)]]
foreach name [dict keys $::eco1_registers] {
    set plain [string map {\\ {}} $name]
    if {[string first "\\$plain " $synthesis] < 0} {
        utl::error FLW 830 "ECO 1: the patched synthesis has no register $plain"
    }
}
unset synthesis

# PREVIOUS COUNT AND EVENT OF EACH LINK
foreach link {0 1} {
    set snapshot u_regs.g_link_snapshot\[$link\].u_bcr_snapshot
    # The update flop's Q drives the synthesized logic already, so its 17 new
    # loads hang on a buffer of their own.
    set update [eco1_net eco1_update_${link}_net]
    eco1_cell eco1_update_$link buf_4 [list A [eco1_pin_net "$snapshot.update\$_DFF_PN0_" Q] X $update]
    set differ {}
    set count {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set index [expr {16 * $link + $bit}]
        set value [eco1_pin_net "$snapshot.snapshot\[$bit\]\$_DFFE_PN0P_" Q]
        set previous [eco1_net "u_regs.lock_loss_previous_q\[$index\]"]
        set next [eco1_net eco1_previous_next_${index}_net]
        eco1_cell eco1_previous_mux_$index mux2_1 [list A0 $previous A1 $value S $update X $next]
        eco1_cell "u_regs.lock_loss_previous_q\[$index\]\$_DFFE_PN0P_" sdfrtp_1 [list D $next Q $previous]
        set bit_differs [eco1_net eco1_differs_${link}_${bit}_net]
        eco1_cell eco1_differs_xor_${link}_$bit xor2_1 [list A $value B $previous X $bit_differs]
        lappend differ $bit_differs
        lappend count $value
    }
    foreach {kind bits} [list differs $differ count $count] {
        set quarters {}
        foreach quarter {0 1 2 3} {
            set net [eco1_net eco1_${kind}_${link}_q${quarter}_net]
            lassign [lrange $bits [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] a b c d
            eco1_cell eco1_${kind}_or_${link}_q$quarter or4_1 [list A $a B $b C $c D $d X $net]
            lappend quarters $net
        }
        set any [eco1_net eco1_${kind}_${link}_net]
        lassign $quarters a b c d
        eco1_cell eco1_${kind}_or_$link or4_1 [list A $a B $b C $c D $d X $any]
        set any_$kind $any
    }
    set event_$link [eco1_net eco1_lock_event_${link}_net]
    eco1_cell eco1_lock_event_$link and3_1 [list A $update B $any_differs C $any_count X [set event_$link]]
}

# WRITE DECODE, DATA PHASE
# IRQ_STATUS is word 9 and IRQ_ENABLE word 10 of the write index.
set ahb_write [eco1_pin_net "u_regs.u_ahb_slave.write_enable\$_DFF_PN0_" Q]
for {set bit 0} {$bit < 7} {incr bit} {
    set index_net($bit) [[ord::get_db_block] findNet [eco1_escaped "u_regs.u_ahb_slave.write_index\[$bit\]"]]
    if {$index_net($bit) eq "NULL"} {
        utl::error FLW 831 "ECO 1: no net u_regs.u_ahb_slave.write_index\[$bit\]"
    }
}
foreach {register ones zeros} {status {0 3} {1 2 4 5} enable {1 3} {0 2 4 5}} {
    set low [eco1_net eco1_write_${register}_low_net]
    lassign $zeros a b c d
    eco1_cell eco1_write_${register}_low nor4_2 [list A $index_net($a) B $index_net($b) C $index_net($c) D $index_net($d) Y $low]
    set high [eco1_net eco1_write_${register}_high_net]
    lassign $ones c d
    eco1_cell eco1_write_${register}_high and4b_1 [list A_N $index_net(6) B $ahb_write C $index_net($c) D $index_net($d) X $high]
    set write_irq($register) [eco1_net eco1_write_${register}_net]
    eco1_cell eco1_write_$register and2_1 [list A $low B $high X $write_irq($register)]
}

# STATUS AND ENABLE BITS 5:4
foreach bit {4 5} link {0 1} {
    set data [eco1_port_net "hwdata\[$bit\]"]
    set status_q [eco1_net "u_regs.irq_status_q\[$bit\]"]
    set status_next($bit) [eco1_net "u_regs.irq_status_next\[$bit\]"]
    set keep [eco1_net eco1_status_keep_${bit}_net]
    eco1_cell eco1_status_keep_$bit nand2_1 [list A $write_irq(status) B $data Y $keep]
    eco1_cell eco1_status_next_$bit a21o_1 [list A1 $status_q A2 $keep B1 [set event_$link] X $status_next($bit)]
    eco1_cell "u_regs.irq_status_q\[$bit\]\$_DFF_PN0_" sdfrtp_1 [list D $status_next($bit) Q $status_q]

    set enable_q [eco1_net "u_regs.irq_enable_q\[$bit\]"]
    set enable_next($bit) [eco1_net "u_regs.irq_enable_next\[$bit\]"]
    eco1_cell eco1_enable_next_$bit mux2_1 [list A0 $enable_q A1 $data S $write_irq(enable) X $enable_next($bit)]
    eco1_cell "u_regs.irq_enable_q\[$bit\]\$_DFF_PN0_" sdfrtp_1 [list D $enable_next($bit) Q $enable_q]
}

# INTERRUPT
set irq_d [[eco1_inst "u_regs.irq\$_DFF_PN0_"] findITerm D]
set irq_next [eco1_net eco1_irq_next_net]
set irq_old [eco1_move_pin $irq_d $irq_next]
eco1_cell eco1_irq_next a221o_1 [list A1 $status_next(4) A2 $enable_next(4) B1 $status_next(5) B2 $enable_next(5) \
    C1 $irq_old X $irq_next]

# READ DECODE, ADDRESS PHASE
# A read of word 9 or 10: hsel, hready and htrans[1] high, hwrite low,
# hsize 2 and haddr 0x024 or 0x028, as the slave's own access rules give.
foreach port {hsel hready htrans[1] hwrite hsize[0] hsize[1] hsize[2]} {
    set port_net($port) [eco1_port_net $port]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [eco1_port_net "haddr\[$bit\]"]
}
set read_transfer [eco1_net eco1_read_transfer_net]
eco1_cell eco1_read_transfer and4_1 [list A $port_net(hsel) B $port_net(hready) C $port_net(htrans\[1\]) D $port_net(hsize\[1\]) \
    X $read_transfer]
set read_low_0 [eco1_net eco1_read_low_0_net]
eco1_cell eco1_read_low_0 nor4_2 [list A $port_net(hwrite) B $port_net(hsize\[2\]) C $port_net(hsize\[0\]) D $address(11) \
    Y $read_low_0]
set read_low_1 [eco1_net eco1_read_low_1_net]
eco1_cell eco1_read_low_1 nor4_2 [list A $address(10) B $address(9) C $address(8) D $address(7) Y $read_low_1]
set read_low_2 [eco1_net eco1_read_low_2_net]
eco1_cell eco1_read_low_2 nor4_2 [list A $address(6) B $address(4) C $address(1) D $address(0) Y $read_low_2]
set read_word [eco1_net eco1_read_word_net]
eco1_cell eco1_read_word and4_1 [list A $read_transfer B $read_low_0 C $read_low_1 D $read_low_2 X $read_word]
set read_status [eco1_net eco1_read_status_net]
eco1_cell eco1_read_status and4b_1 [list A_N $address(3) B $read_word C $address(5) D $address(2) X $read_status]
set read_enable [eco1_net eco1_read_enable_net]
eco1_cell eco1_read_enable and4b_1 [list A_N $address(2) B $read_word C $address(5) D $address(3) X $read_enable]

# READ DATA BITS 5:4
foreach bit {4 5} {
    set data_d [[eco1_inst "u_regs.u_ahb_slave.hrdata\[$bit\]\$_DFF_PN0_"] findITerm D]
    set data_next [eco1_net eco1_read_data_${bit}_net]
    set data_old [eco1_move_pin $data_d $data_next]
    eco1_cell eco1_read_data_$bit a221o_1 [list A1 $read_status A2 $status_next($bit) B1 $read_enable B2 $enable_next($bit) \
        C1 $data_old X $data_next]
}

utl::info FLW 832 "ECO 1: [llength $::eco1_made] cells made"
