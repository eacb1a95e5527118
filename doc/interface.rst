lpm_rtb interface
=================

This document gives what is seen at the ports and registers of ``lpm_rtb``,
fully enough to verify the block from. Formats and rules that it refers to
are in the *lpm_rtb specification*.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output
carries 10 fF. Port budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - clk_core
     - in
     - 1
     - 
     - north
     - 
     - core clock, 83.3 MHz
   * - pkt_valid
     - in
     - 1
     - clk_core
     - north
     - 5.4 ns in
     - word offered
   * - pkt_ready
     - out
     - 1
     - clk_core
     - north
     - 5.4 ns out
     - word taken when valid and ready are high
   * - pkt_data
     - in
     - 64
     - clk_core
     - north
     - 5.4 ns in
     - packet word
   * - pkt_sop
     - in
     - 1
     - clk_core
     - north
     - 5.4 ns in
     - first word of a packet
   * - pkt_eop
     - in
     - 1
     - clk_core
     - north
     - 5.4 ns in
     - last word of a packet
   * - pkt_stream
     - in
     - 3
     - clk_core
     - north
     - 5.4 ns in
     - stream of the packet, read on its first word
   * - pkt_space
     - out
     - 8
     - clk_core
     - north
     - 5.4 ns out
     - bit s: stream s has room for a 64-word packet and a descriptor
   * - clk_ftx
     - in
     - 1
     - 
     - south
     - 
     - forward-channel clock, 75 MHz or 37.5 MHz
   * - ftx0_data, ftx1_data
     - out
     - 40
     - clk_ftx
     - south
     - 6.0 ns out
     - four 8b/10b symbols per cycle, symbol 0 in [9:0]
   * - clk_bcr0, clk_bcr1
     - in
     - 1
     - 
     - south
     - 
     - recovered back-channel clocks, 12.5 MHz
   * - bcr0_sym, bcr1_sym
     - in
     - 10
     - clk_bcr0, clk_bcr1
     - south
     - 40 ns in
     - one back-channel symbol per cycle
   * - hclk
     - in
     - 1
     - 
     - west
     - 
     - AHB clock, 50 MHz
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0],
       hready
     - in
     - 
     - hclk
     - west
     - 9 ns in
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     - 
     - hclk
     - west
     - 9 ns out
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - west
     - 9 ns out
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - clk_aon
     - in
     - 1
     - 
     - east
     - 
     - always-on clock, 2 MHz
   * - por_n
     - in
     - 1
     - asynchronous
     - east
     - 250 ns in
     - power-on reset, low active
   * - seq_wake
     - in
     - 1
     - asynchronous
     - east
     - 250 ns in
     - wake request, a high level held for at least 1 us wakes the block
   * - seq_lock
     - in
     - 2
     - asynchronous
     - east
     - 250 ns in
     - PHY lock of each link
   * - seq_lane_en
     - out
     - 2
     - clk_aon
     - east
     - 250 ns out
     - PHY lane enable of each link
   * - seq_half_rate
     - out
     - 1
     - clk_aon
     - east
     - 250 ns out
     - asks the PHY for clk_ftx at half rate
   * - seq_asleep
     - out
     - 1
     - clk_aon
     - east
     - 250 ns out
     - the core clock is stopped and both links are off
   * - test_mode
     - in
     - 1
     - static
     - east
     - 
     - 1 in scan test: gates open, resets bypassed to por_n
   * - scan_en
     - in
     - 1
     - test clock
     - east
     - 20 ns in (shift)
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - ``SCAN_CHAINS``
     - test clock
     - east
     - 20 ns (shift)
     - scan chain ends; ``scan_out`` is 0 while ``scan_en`` is 0

Packet port
-----------

A word transfers on a rising edge of clk_core when ``pkt_valid`` and
``pkt_ready`` are both high. The protocol layer may hold ``pkt_valid`` low
between any two words, also inside a packet. It offers a first word only for
a stream whose ``pkt_space`` bit is high in that cycle; the outcome of
breaking that rule is given under Collisions. ``pkt_ready`` is low while the
core domain is in reset, while its clock is stopped, and from the packet
boundary at which a sleep entry holds ingress until the entry ends. In the
first cycle after the core leaves reset ``pkt_ready`` is still low, and it
rises in the cycle after that, so the first transfer after a reset is in the
second cycle at the earliest.

Forward-channel port
--------------------

``ftxN_data`` changes on each rising edge of clk_ftx while gate N is open.
While the gate is closed it holds its last value, and while the ftx domain is
in reset it carries idle words. Link words are as the specification's *Link
format* section gives: training words while the link trains, then one idle
word, then data mode.

Back-channel port
-----------------

``bcrN_sym`` is sampled on each rising edge of clk_bcrN. The far end sends
K28.5 between frames. Frames may also follow each other with no K28.5
between them.

Registers
---------

The AHB-Lite slave answers every access with zero wait states. It supports
32-bit accesses (``hsize`` = 2) to the addresses below. An access with
another size, or to an address that has no register, gets the two-cycle
ERROR response and changes nothing. A write to a read-only register is
ignored with an OKAY response. Bits outside the listed fields read 0 and
ignore writes. TRAIN_CFG fields, REPLAY_CFG.timeout, LINK_CFG.lock_count and
LINK_CFG.loss_count must not be written 0. Reset values are in brackets.
Addresses are byte offsets.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4C504D01
   * - 0x004
     - CTRL
     - RW
     - [0] sleep_enable [1]
   * - 0x008
     - CMD
     - WO, reads 0
     - [0] wake, [1] retrain; each 1 written starts one command. While a
       command is in transfer to the sequencer (about three clk_aon cycles)
       one more of its kind waits behind it, and a further 1 written then
       merges with the waiting one.
   * - 0x00C
     - IDLE_TIME
     - RW
     - [15:0] idle aon cycles before sleep entry [2000]
   * - 0x010
     - TRAIN_CFG
     - RW
     - [7:0] timeout, aon cycles per attempt [64]; [11:8] full_tries [3];
       [15:12] link_tries [3]; [23:16] settle, aon cycles [8]
   * - 0x014
     - REPLAY_CFG
     - RW
     - [15:0] timeout, core cycles [4096]; [19:16] retries [8]
   * - 0x018
     - STREAM_MAP
     - RW
     - [7:0] link of each stream [0xF0]
   * - 0x01C
     - LINK_CFG
     - RW
     - [0] scramble [1] (ftx); [7:4] lock_count [4] (bcr); [11:8]
       loss_count [4] (bcr)
   * - 0x020
     - STATUS
     - RO
     - [1:0] up; [3:2] failed; [4] half_rate; [5] asleep; [15:8]
       exhausted, one bit per stream
   * - 0x024
     - IRQ_STATUS
     - RW1C
     - [1:0] link failed; [2] a stream exhausted; [3] an error counted in
       RX_CRC_ERRORS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, DROPPED_MESSAGES
       or the format errors of INGRESS_DROPS; [5:4] link lost lock, a lock
       loss counted in RX_LOCK_LOSSES of link 0 and 1
   * - 0x028
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS [0]
   * - 0x040 + 0x20*L
     - RX_CRC_ERRORS
     - RO
     - link L, back-channel frames with a bad CRC-16
   * - 0x044 + 0x20*L
     - RX_CODE_ERRORS
     - RO
     - link L, symbols with a code error
   * - 0x048 + 0x20*L
     - RX_DISPARITY_ERRORS
     - RO
     - link L, symbols with a disparity error
   * - 0x04C + 0x20*L
     - RX_LOCK_LOSSES
     - RO
     - link L, times the receiver left lock
   * - 0x050 + 0x20*L
     - TX_FRAMES
     - RO
     - link L, frames sent
   * - 0x054 + 0x20*L
     - NAKS
     - RO
     - link L, NAKs taken
   * - 0x058 + 0x20*L
     - TIMEOUTS
     - RO
     - link L, retransmit timer expiries, including one that exhausts its
       stream
   * - 0x05C + 0x20*L
     - DROPPED_MESSAGES
     - RO
     - link L, ACK and NAK messages outside the window
   * - 0x080
     - PACKETS
     - RO
     - packets committed by ingress
   * - 0x084
     - INGRESS_DROPS
     - RO
     - [15:0] space drops; [31:16] format errors
   * - 0x100 + 4*s
     - STREAM_STATUS
     - RO
     - stream s: [7:0] O; [15:8] N; [23:16] A; [27:24] retries; [28]
       exhausted

Counters are 16 bits wide in [15:0] unless stated, saturate at their
maximum, and read back as the last snapshot of their domain. Receiver and
transmitter counters (0x040 to 0x050) count since their link domain last
left reset. Core counters count since por_n.

IRQ_STATUS bits are set by events seen in snapshots (a rise of a
``STATUS.failed`` or ``STATUS.exhausted`` bit, or a rise of any error
counter) and cleared by writing 1. A write that meets a new event in the
same cycle leaves the bit set. A counter rises when a new snapshot of it
differs from the snapshot before it and is not zero. A counter that a link
reset takes back to 0, or that stays at 0xFFFF, therefore raises nothing,
and a count that restarts after a link reset raises the bit again. No
snapshot is taken while the counter's domain is in reset or its clock is
stopped, so an event is seen with the first snapshot after the domain runs
again. ``irq`` is a flop output, the OR of the enabled status bits, and changes
at the same hclk edge as the two registers.

Bit 4 + L of IRQ_STATUS is
set by a rise of RX_LOCK_LOSSES of link L, by the rule above, so it reports
the losses that link L's receiver counts. A receiver that leaves lock while
its link is up makes the sequencer retrain the link, and the retrain resets
the receiver's domain, which takes the count back to 0. The count reaches
IRQ_STATUS within 0.42 us (a snapshot every three or four clk_bcr cycles,
then five hclk cycles), and the reset comes 1.0 to 1.5 us after the loss,
so the bit is set before the count is lost. The bit is not set in these
cases:

- The PHY drops ``seq_lock`` and stops clk_bcr. The receiver then counts
  nothing, and the loss shows only as ``STATUS.up`` low until the link has
  trained again, or as IRQ_STATUS[1:0] if it fails.
- clk_bcr stops within four of its cycles after the count, before a
  snapshot has taken it.
- The link is reset less than 0.42 us after the count: ``seq_lock`` fell
  more than about 0.58 us ahead of the receiver's loss, or a training
  attempt timed out, ``CMD.retrain`` was written, the rate fell back or the
  links went to sleep just after it.

A short loss that relocks within one clk_aon cycle can leave the link up.
The count then stays, and the bit is set once. During training a loss
starts no retrain, and the count stays until the attempt ends.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a first word for a stream whose ``pkt_space`` bit is low
     - the word transfers; ingress drops the packet to its last word and
       counts a space drop; the stream's sequence number does not advance
   * - the 64th word without ``pkt_eop``
     - the packet ends there and a format error is counted; the next word
       is taken as a first word
   * - both schedulers on one bank in one cycle
     - the bank's round-robin arbiter grants one and the other retries in
       the next cycle; the order between links is free, and each link keeps
       its own word order
   * - ACK or NAK during a replay of the same stream
     - taken if inside the window on E; an ACK at or beyond the rewound N
       moves N past it; space is freed only up to the start of the packet
       being read, so the replayed frame always carries its own words
   * - NAK and timeout of one stream in one cycle
     - the scoreboard takes one event per cycle, in a free order; the
       timeout is dropped if the NAK moved O, and otherwise both rewind the
       stream and each counts a retry
   * - ACK and NAK from both links in one cycle
     - taken in alternation, one per cycle, each link keeping its order
   * - AHB access to a link register while the link's clock is stopped or
       the link is in reset
     - completes with zero wait states; a read returns the last snapshot; a
       write updates the register and reaches the link when it next leaves
       reset
   * - AHB write to a setting while the previous value of that domain is
       still in transfer
     - the register takes the new value at once and the new value follows
       the previous one when its acknowledge returns; the destination sees
       the last value written
   * - ``CMD.retrain`` during a sleep entry
     - aborts the entry if the ftx gates are still open, else starts after
       the wake that it causes
   * - a wake source during sleep entry
     - aborts the entry while the ftx gates are open; after that the entry
       completes and the wake follows at once
   * - ``CMD.wake`` while awake
     - no effect
   * - ``CTRL.sleep_enable`` written 0 during a sleep entry
     - the entry goes on
   * - lock loss during a sleep entry
     - the entry aborts and the link retrains at once, or it completes and
       the link trains after the wake
   * - sleep request against a packet arriving in the same aon cycle
     - ingress accepts the whole packet (the hold acts at a packet
       boundary), and the core answers abort because the packet is not
       acknowledged
