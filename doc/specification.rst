lpm_rtb specification
=====================

``lpm_rtb`` is the link power manager and retransmit buffer of a camera and
display serializer bridge. It takes packets of eight streams from the protocol
layer, stamps and stores them, sends them on two forward-channel links, and
holds each one until the far end acknowledges it. It also sequences the
block's clocks and resets through link sleep and wake. The block is
implemented flat in sky130hd at 83.3 MHz, with about 41,000 cells after
synthesis and nine SRAM macros.

This document is the specification that the RTL, the reference model and the
testbench are written against. Ports and registers are listed in the
*lpm_rtb interface* document, and the findings of the plan's review are kept
in *lpm_rtb design review*.

Data flow
---------

Packets move north to south. Ingress stamps each packet and writes it to the
buffer. For each link a scheduler reads packets back into that link's
transmit FIFO, and the transmitter frames, scrambles and encodes them for the
PHY. Acknowledgements come back through the back-channel receivers and the
ACK FIFOs to the scoreboard, which frees the space.

.. list-table::
   :header-rows: 1

   * - unit
     - clock and reset domain
     - job
   * - ingress
     - core
     - stream, sequence and CRC-32 stamping, ring allocation, buffer and
       descriptor writes, per-stream space flags
   * - buffer
     - core
     - four bank pairs of 512x32 macros, write on port 0, read on port 1,
       bank arbiters and capture registers
   * - descriptor store
     - core
     - one 256x32 macro, a ring of 32 entries for each stream
   * - scoreboard
     - core
     - per-stream indices, retransmit timers, retry counts, ACK and NAK
       handling, sleep answer
   * - scheduler (two)
     - corelink0, corelink1
     - stream choice, descriptor fetch, buffer reads, transmit FIFO writes
   * - transmit FIFO (two)
     - corelink to ftx
     - asynchronous FIFO of 66-bit entries, ``TX_FIFO_DEPTH`` deep
   * - transmitter (two)
     - ftx0, ftx1
     - 64-to-32 bit serializer, framing, pad and idle codes, scrambler,
       8b/10b, training words
   * - receiver (two)
     - bcr0, bcr1
     - 8b/10b decode, symbol lock, frame parse, CRC-16
   * - ACK FIFO (two)
     - bcr to corelink
     - four-entry asynchronous FIFO of checked ACK and NAK messages
   * - AHB slave and registers
     - ahb
     - configuration, status, counters, interrupt
   * - sequencer
     - aon
     - power states, clock gate enables, link resets, training and rate

Sizes and throughput
--------------------

A packet is 2 to 64 words of 64 bits. The buffer holds 2,048 words, and each
stream owns a ring of 256 of them (stream ``s`` owns word addresses
``s*256`` to ``s*256+255``). Word address bits [1:0] select the bank pair
and bits [10:2] the row, so consecutive words rotate over the four banks. A
bank pair is two 512x32 macros, ``lo`` holding bits [31:0] and ``hi`` bits
[63:32]. The descriptor store holds 32 entries for each stream, at address
``s*32 + (seq mod 32)``.

Each link sends 32 data bits per clk_ftx cycle, so two links at full rate
carry 2 x 32 bit x 75 MHz = 4.8 Gbit/s, which is 0.9 x 64 bit x 83.3 MHz.
The ingress figure is therefore 900 words per 1,000 core cycles, and it has
no margin. We send an idle or pad word only when a link has nothing to send,
and framing adds no words, since the start and end codes replace bytes that
the protocol layer leaves free.

The buffer gives four read slots per core cycle against a need of 0.9, so
replays cost link time only.

``TX_FIFO_DEPTH`` is 32. The plan put it at 16 and accepts 8 to 32, and it
was set after the first synthesis to come nearest the planned 36,000 cells:
at 16 the block synthesized to 26,078 cells with the area script, and each
step of 8 entries adds about 2,400 cells for both links. The flow now
synthesizes for delay (ABC's delay script, no full-adder map), which gives
41,014 cells at depth 32 (30,387 with the area script), so the planned size
is about 41,000 cells. The delay mapping has more, smaller cells and about
2% less standard-cell area (417,211 um2), from which the outline is set. Throughput holds over the whole range because the credit loop (read pointer synchronization,
arbitration and read latency) is about 8 core cycles, in which a link drains
fewer than four entries.

Packet format
-------------

The protocol layer leaves free, in the header word, byte 0 (start code) and
bytes 1 and 2 (stream and sequence), and in the last word byte 3 (end code)
and bytes 4 to 7. Ingress writes these fields as follows, and keeps every
other byte as received.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - [7:0]
     - 0xFB, the data value of K27.7 (start code)
   * - header
     - [15:8]
     - stream number in [10:8], bits [15:11] zero
   * - header
     - [23:16]
     - sequence number, 8 bits, per stream
   * - last
     - [31:24]
     - 0xFD, the data value of K29.7 (end code)
   * - last
     - [63:32]
     - CRC-32

The CRC-32 is the IEEE 802.3 CRC (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final inversion) over the bytes of the packet in order,
byte 0 of each word first, with the start code, the end code and the four
CRC bytes taken as 0x00. A header with a stamped stream and sequence number
is covered as stamped.

Ingress takes ``pkt_stream`` and ``pkt_sop`` from the first word of a
packet only. A first word without ``pkt_sop`` is taken as a first word all
the same and counted as a format error. A word with ``pkt_eop`` ends the packet if it is the second
word or later. An ``pkt_eop`` on the first word is ignored and counted as a
format error. A first word that breaks both rules counts one format error.
The 64th word always ends the packet, and a packet that is cut there is
counted as a format error.

Ingress and space
-----------------

``pkt_ready`` is a register. It is high when the core domain is out of
reset, its clock runs, and no sleep entry holds ingress. A word transfers
when ``pkt_valid`` and ``pkt_ready`` are both high.

``pkt_space[s]`` is a register that is high when stream ``s`` has at least
64 free ring words and at least one free descriptor. The protocol layer
offers a packet's first word only for a stream whose ``pkt_space`` bit is
high in that cycle. Space is reserved for a whole packet (64 words and one
descriptor) when the first word is accepted, and the unused words are
returned at the last word and show in ``pkt_space[s]`` from the second cycle
after it, so ingress never stalls inside a packet for lack
of space. ``pkt_space[s]`` is low in the cycle after a first word of stream
``s`` is accepted unless room for a further whole packet remains.

A first word offered for a stream whose ``pkt_space`` bit is low is still
transferred, since ``pkt_ready`` cannot depend on ``pkt_stream`` within the
cycle, but ingress drops that packet up to its last word and counts it as a
space drop. Nothing of it reaches the buffer, and its stream's sequence
number does not advance. Its format errors are counted.

Ingress stamps the header with the stream's next sequence number, computes
the CRC as the words pass, writes each word to the buffer one cycle after it
is accepted, and writes the descriptor (start word, length and sequence
number) when the last word is written. The packet is then committed. A
scheduler may follow an uncommitted packet (see Scheduling).

Descriptor entries are 32 bits: [7:0] start word within the stream's ring,
[14:8] length in words (2 to 64), [15] reserved zero, [23:16] sequence
number, [31:24] reserved zero.

Scoreboard and ACK/NAK rules
----------------------------

For each stream the scoreboard keeps these 8-bit sequence indices, all
compared modulo 256:

.. list-table::
   :header-rows: 1

   * - index
     - meaning
   * - O (oldest)
     - oldest unacknowledged packet
   * - N (next-to-send)
     - next packet that the scheduler sends
   * - E (end-of-sent)
     - one past the highest packet handed to the link since it was
       allocated; a rewind never moves it back
   * - A (next-to-allocate)
     - sequence number of the next packet that ingress accepts

with O <= N <= E <= A in window order, and A - O <= 32. It also keeps the
buffer head (start word of packet O), a retransmit timer, a retry count and
an exhausted flag.

ACK(n) is cumulative. It is taken only when
(n - O + 1) mod 256 <= (E - O) mod 256, that is, when n lies in [O-1, E-1], where ACK(O-1) changes nothing and is not counted as dropped.
It sets O to n+1, and if N is behind n+1 it sets N to n+1. NAK(n)
acknowledges up to n-1 and asks for n again. It is taken only when
(n - O) mod 256 < (E - O) mod 256. It sets O to n and N to n, and counts
one retry. Every other message, and every message for a stream of the other link, is
dropped and counted per link. Using E
rather than N in both tests lets an acknowledgement of packets sent before a
rewind be taken during the replay, which the window test on N refused.

The retransmit timer of a stream counts while its link is up, the stream is
not exhausted, O differs from E, and the scheduler is not inside a packet of
that stream. It is cleared when O advances and when the scheduler finishes a
packet of the stream, and it is held at zero from a rewind until the
scheduler starts the stream's next packet. When it reaches the programmed
timeout (``REPLAY_CFG.timeout`` core cycles), N is set to O and one retry is
counted, unless O has moved since the timer expired, in which case the
timeout is dropped. The timeout must be longer than the longest round trip of
a frame and its answer.
A stream whose retry count would pass ``REPLAY_CFG.retries`` is
exhausted instead: it sends nothing more, keeps every packet, and raises
``STATUS.exhausted[s]``. The expiry or NAK that exhausts a stream is
counted and sets N as usual. Any ACK or NAK that advances O clears the retry
count. An exhausted stream still takes ACK and NAK messages, which free its
space, but it stays exhausted until the next link-up of its link.

A rewind (NAK or timeout) never cuts a packet that the scheduler is reading.
That packet's frame completes, and the stream continues from the new N at
its next turn. The stream keeps its order because the scheduler reads each
stream's packets in index order and the rewound packets follow.

Space is freed only up to the start of the packet that the stream's
scheduler is reading: the freed head is the start of packet O, unless the
scheduler is reading a packet with an index before O, in which case it is the
start of that packet. Freed space is taken back into the stream's
``pkt_space`` accounting in the next cycle.

At each link-up (after a wake, a retrain or the retrain command) every
stream of that link is rewound to O and has its retry count and exhausted
flag cleared.

The scoreboard handles at most one event per core cycle. Events are ACK and
NAK messages from either link, timer expiries and link-up rewinds, and the
order in which they share the slot is free. The stream table is read in one
cycle (stage 1) and written in the next (stage 2), and a stage-2 write of O,
the retry count and exhaustion is forwarded to a stage-1 read of the same
stream in the following cycle. Stage 2 writes only the fields that its event
sets, with field write enables: E is written only by the scheduler and A
only by ingress. N has two writers. Stage 2 reads N again in its own cycle,
an ACK writes N only when it moves it forward, and a stage-2 write of N wins
over the scheduler's write in the same cycle. Space is freed from O and the
packet in progress as registered at the start of the cycle. A link's
corelink reset is asserted only when no message of that link is in stage 1
or 2, and after link-up the link's scheduler and ACK FIFO wait until the
link-up rewinds of its streams have passed stage 2. The *lpm_rtb protocol
models* document gives the models, the cases that they checked and these
decisions in full.

Stream-to-link map
------------------

``STREAM_MAP`` bit ``s`` is the link of stream ``s``. Its reset value 0xF0
puts streams 0 to 3 on link 0 and 4 to 7 on link 1. Software may change the
bit of a stream only while that stream has no unacknowledged packet and no
packet in ingress, otherwise the outcome is undefined. A new value applies to
packets whose first word comes at least 0.5 us after the write.

Scheduling
----------

Each link's scheduler sends whole packets. It chooses, round robin over the
streams of its link, a stream that is not exhausted and has N before A, reads
the descriptor of the stream's next packet, then reads the packet's words
from the buffer in order and writes them to the transmit FIFO. Each FIFO
entry is the 64-bit word with a start flag on the first word and an end flag
on the last. When it takes a packet the scheduler sets N to N+1 and, when N
equalled E, E to E+1.

A 2-word packet fills its link for 4 clk_ftx cycles, about 4.4 core cycles,
so a link that carries only 2-word packets needs a take at least that often.
From the choice to the take the scheduler needs five core cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c
     - round-robin choice of the stream and of the packet to fetch
   * - c+1
     - descriptor request and port 1 arbitration, queue entry allocated
   * - c+2
     - the macro registers the descriptor address
   * - c+3
     - descriptor captured
   * - c+4
     - descriptor written to the queue entry
   * - c+5
     - earliest take

The queue holds two descriptors besides the packet being read, and a freed
entry is chosen again in the cycle after the take, which sustains a take
every three core cycles. We therefore fetch ahead of N. For each stream the
scheduler keeps a front, one past the last packet whose descriptor it
fetched, while the queue holds a packet of the stream or its take is still
to reach the stream table, and after that for as long as N equals the
front. It fetches from the front instead of from N. Only committed packets are
fetched. At the take the packet must still be packet N of a stream that is
not exhausted, otherwise its descriptor is dropped and the stream is fetched
from N again. A packet is taken at the earliest in the third cycle after the
previous take of its stream, once N has moved.

The order among streams that are ready in the same cycle is free, but the
wait is bounded: once a stream's previous packet has been taken and its next
packet has been committed for two core cycles, the scheduler takes at most
one packet of each other stream of its link ahead of it (three with the
reset stream map). A packet that was chosen before the previous take is
cancelled at that take if a stream that comes between the two in
round-robin order has become ready, and the choice is made again. The
testbench checks this bound in its workload test.

On an idle link (no packet of its streams is waiting and the scheduler is
between packets) the scheduler follows a packet that ingress is accepting
for one of its streams, as long as that packet's index equals the stream's
N. It reads each word in the cycle after ingress writes it, instead of
waiting for the descriptor.

The scheduler issues a buffer read only when its transmit FIFO has a free
entry for the data, counting reads in flight. The two schedulers share port
1 of each bank through a round-robin arbiter per bank; a scheduler that loses
a bank retries the same word in the next cycle. A word is read at the
earliest in the cycle after it is written, and ring space is freed only
behind the packet that a scheduler is reading, so port 0 and port 1 never
touch one address in the same cycle.

Buffer read timing
------------------

The SRAM macros register their inputs on the rising edge and give read data
after the falling edge of the next cycle, with no later hold. Each bank pair
therefore has its own 64-bit capture register beside its ``dout1`` pins,
loaded on the rising edge that ends the read cycle. The address and control
registers of each macro are separate flops (two copies per bank pair, one
per macro), so that each macro pin has its own driver.

The read pipeline is:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c
     - scheduler request, bank arbitration
   * - c+1
     - address register drives ``addr1``, the macro registers it at the end
       of c+1
   * - c+2
     - data after the falling edge, capture register at the end of c+2
   * - c+3
     - read multiplexer, transmit FIFO write at the end of c+3

The write pipeline stamps the word and computes the CRC in two stages after
acceptance, so the stamped word is registered at the end of cycle a+2 and
the macro registers it at the end of cycle a+3. The earliest read of that
word registers its address at the end of cycle a+4, and the followed word is
written to the transmit FIFO at the end of cycle a+7.

Link format
-----------

Each buffer word goes to the link as two 32-bit link words, bits [31:0]
first. A link word is four bytes, byte 0 first, and each byte is one 8b/10b
symbol. ``ftxN_data[9:0]`` carries symbol 0 and ``ftxN_data[39:30]``
symbol 3. In each 10-bit symbol, bit 0 is the first bit on the line (bit
``a`` of the code group ``abcdei fghj``).

.. list-table::
   :header-rows: 1

   * - link word
     - symbols 0 to 3
   * - idle
     - K28.5 K28.5 K28.5 K28.5
   * - training
     - K28.5, D10.2, rate byte (bit 0 is 1 at half rate), link byte (link
       number)
   * - pad
     - K23.7 K23.7 K23.7 K23.7
   * - data
     - four data bytes, where byte 0 of a header is sent as K27.7 and byte 3
       of a last word as K29.7

The transmitter opens a frame as soon as the first word of a packet is in its
FIFO. If the next word of an open frame is not in the FIFO when it is due,
the transmitter sends pad words until it is. The far end discards pads, so a
stall costs link time and never breaks a frame. Between frames it sends idle
words. Frames follow each other with no gap when the FIFO holds them.

Data bytes pass an additive scrambler. The scrambler is a 16-bit Galois LFSR
with polynomial x^16 + x^5 + x^4 + x^3 + 1. For each byte, eight steps are
made, each step taking the output bit o = s[15] and then setting
s = (s << 1) ^ (o ? 0x0039 : 0). The eight output bits, the first in bit 0,
form the byte that is XORed into a data byte. K codes step the LFSR and are
sent unscrambled. It holds 0xFFFF for byte 0 of the idle word that follows
training and steps for every byte from there on. ``LINK_CFG.scramble`` = 0 turns scrambling
off (the LFSR still steps). The transmitter takes ``LINK_CFG.scramble`` at
the end of each training, as the far end does, so a change takes effect at the
link's next training.

Each of the four encoders carries the running disparity to the next symbol
of the word, and symbol 3's disparity carries to symbol 0 of the next word.
The running disparity starts negative after reset.

Back channel
------------

The back channel carries one 10-bit symbol per clk_bcr cycle on
``bcrN_sym``, with the same bit order. Between frames the far end sends
K28.5. Frames may also follow each other with no K28.5 between them. A frame is seven symbols: K27.7, type, stream, sequence, CRC high,
CRC low, K29.7. Types are 0x01 ACK, 0x02 NAK and 0x03 training reply. For a
training reply the stream byte carries the far end's rate capability (bit 0
is 1 when the far end can take full rate) and the sequence byte is zero. The
CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final inversion) over the type, stream and sequence bytes.

The receiver takes its running disparity from the first symbol after its
reset, so a far end that keeps its own disparity through a link reset causes
no error.

The receiver is in lock after ``LINK_CFG.lock_count`` consecutive K28.5
symbols without a code or disparity error, and leaves lock after
``LINK_CFG.loss_count`` symbols in error with fewer than
``LINK_CFG.lock_count`` good symbols between them. Out of lock it takes no
frame. A frame with a bad CRC-16 is dropped and counted in
``RX_CRC_ERRORS``. A symbol received in lock with an invalid code group is
counted in ``RX_CODE_ERRORS``, and one that is valid only at the other
disparity in ``RX_DISPARITY_ERRORS`` (never both), and a frame that holds
such a symbol is dropped. A frame of the wrong length or of an unknown type
is dropped without a count of its own. Good ACK and NAK frames enter the ACK
FIFO. The FIFO can be full only while its corelink side is held in reset,
and a message that finds it full is dropped. The first training reply after
the bcr domain leaves reset sets the link's trained flag and capability bit
for the sequencer, and both hold until the next reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - drives
     - gating
   * - clk_core
     - 12.0
     - core, corelink0, corelink1, all nine macros
     - one root gate at the pin
   * - clk_ftx
     - 13.333 (26.667 at half rate)
     - ftx0, ftx1
     - one root gate per link at the pin
   * - clk_bcr0, clk_bcr1
     - 80
     - bcr0, bcr1
     - none, stops at the PHY
   * - hclk
     - 20
     - ahb
     - none
   * - clk_aon
     - 500
     - aon
     - none

All clocks are asynchronous to each other. The root gates are latch-based
gates with a test enable on ``test_mode``. Each gate's enable comes from the
sequencer through a two-flop synchronizer on the ungated clock beside the
gate, so the gate opens and closes only between its clock's pulses and never
emits a pulse shorter than the source's phase. Only rising-edge flip-flops
are used.

The rate is common to both links, because clk_ftx is one clock. It is chosen
only when both links train after a wake or after the retrain command, with
both ftx gates closed while the PHY changes clk_ftx. A later retrain of one
link uses the current rate, so it never disturbs the other link.

Resets
------

``por_n`` asserts every domain asynchronously. Each reset domain deasserts
through its own synchronizer on its own clock. In ``test_mode`` every
synchronizer output is bypassed to ``por_n``, and the sequencer's reset and
gate requests are forced inactive, so that scan shift never disturbs them.

.. list-table::
   :header-rows: 1

   * - reset domain
     - clock
     - asserted by
     - what it clears
   * - core
     - clk_core gated
     - por_n
     - ingress, buffer control, scoreboard and all stream state
   * - corelink0/1
     - clk_core gated
     - por_n, a retrain or sleep of that link (through the core)
     - the link's scheduler, the write side of its transmit FIFO, the read
       side of its ACK FIFO
   * - ftx0/1
     - clk_ftx behind gate 0/1
     - por_n, a retrain or sleep of that link
     - the transmitter, the read side of its transmit FIFO
   * - bcr0/1
     - clk_bcr0/1
     - por_n, a retrain or sleep of that link
     - the receiver, the write side of its ACK FIFO
   * - ahb
     - hclk
     - por_n
     - every register and the ahb ends of the crossings
   * - aon
     - clk_aon
     - por_n
     - the sequencer

A link's retrain resets only its corelink, ftx and bcr domains, so both of
its FIFOs are emptied from both sides together. corelink flops feed core
flops, so a link reset request is first synchronized into clk_core. The core
then masks the link's ACK FIFO output to the scoreboard and its requests to
the bank arbiters, and only after that does a clk_core register assert the
corelink reset. Only ``por_n`` asserts the corelink reset asynchronously.

A link reset asserts the ftx and bcr resets asynchronously, so for a few
clk_core cycles the core can still read the ACK FIFO through a write pointer
that it took before the reset. The entries of both FIFOs and the snapshot
hold registers therefore have no reset, and a reset of one side never
changes a word that the other side may still read. A message that the core
takes before the mask is one that the far end sent, and it is applied like
any other.

While a domain is in reset or its clock is stopped, its ports accept
nothing: ``pkt_ready`` is low, the transmit FIFO is full as seen by its
scheduler and empty as seen by its transmitter, and the ACK FIFO is empty.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - por_n low
     - 2 clk_aon periods (1,000 ns)
     - covers two edges of every clock, the slowest being clk_aon, so every
       synchronizer and handshake sees the reset
   * - link reset (from the sequencer)
     - 4 clk_aon periods (2,000 ns)
     - covers the request's synchronization into clk_core and the masking
       (4 core cycles), three clk_bcr periods and the ahb ends of the
       link's handshakes (3 hclk cycles)

The sequencer holds every link reset for ``LINK_RESET_CYCLES`` = 4 clk_aon
cycles, so the second limit is met by construction. After por_n rises, the
ahb domain leaves reset after two hclk edges and the aon domain after two
clk_aon edges. The sequencer then runs the wake sequence below, so the core
leaves reset after the core gate opens and the links after training starts.

Register crossings
------------------

Every AHB register lives in the ahb domain, so every access completes in a
fixed number of hclk cycles whatever the other clocks do.

A setting leaves hclk as a level held in the ahb domain. The destination
takes it through a request and acknowledge toggle pair: the ahb end copies
the register into a hold register and toggles the request; the destination
sees the synchronized toggle differ from its own, captures the hold register
and toggles the acknowledge. A new write waits in the ahb end until the
acknowledge returns, so the bus never stalls and the hold register never
changes under a capture. The ahb end of each link domain's handshakes is
reset, through a synchronizer, while that link domain is in reset. After the
link domain leaves reset the ahb end sends every setting of that domain again
before training starts, so a link never runs with a default value while the
register reads back another.

Status and counters come back as snapshots through the same kind of toggle
pair, in the other direction. The source domain sends a new snapshot each
time the previous one is acknowledged. The ahb end of a link domain's
snapshot handshake is reset together with its setting ends and takes no
snapshot until the link domain has sent one after its reset, so no false
snapshot is taken. Status of a domain that is asleep or in reset reads back
as its last snapshot.

Power states and the sequencer
------------------------------

The sequencer runs on clk_aon and counts idle time. Each word that
transfers, including the words of a packet dropped for space, sets a flag in
the core domain that crosses into clk_aon on a two-flop synchronizer of its
own, so the word restarts the idle count one to two aon cycles after it
transfers. The core keeps the flag until an activity report has carried it
to the aon domain. A report says whether a word was accepted or a packet was
open since the report before it, and passes through a request and
acknowledge handshake that completes every two to three aon cycles; a flag
that a report takes before any aon edge has sampled it reaches the count
with that report, in the same one to two aon cycles. Ingress is idle in an
aon cycle when ``pkt_valid`` (synchronized into aon) is low, the
synchronized flag is low and the last report holds no word and no open
packet. When ingress has been idle for ``IDLE_TIME`` aon cycles and
``CTRL.sleep_enable`` is 1, the sequencer asks the core to enter sleep. A
word that transfers in the last one to two aon cycles before the count
reaches ``IDLE_TIME`` can still be followed by the request, within the
synchronizer's delay. Otherwise, with sleep enabled by the time the count
could expire and no traffic after a word, the request follows that word,
seen as the fall of ``pkt_ready``, after ``IDLE_TIME`` + 5 to ``IDLE_TIME``
+ 9 aon cycles, since the report that carries the word holds the count at
zero until the next report. The sequencer asks only while both links are up or failed.

The core then holds ``pkt_ready`` low at the next packet boundary and
answers, on clk_core, go or abort. It answers go when every stored packet is
acknowledged or its stream is exhausted, both transmit FIFOs are empty and
both transmitters are between frames, otherwise abort. On go the sequencer
closes both ftx gates, asserts the link resets, turns the PHY lanes off
(``seq_lane_en`` = 0) and then closes the core gate, and raises
``seq_asleep``. A wake source that fires before the ftx gates close aborts
the entry. On abort the core releases ingress and the idle count starts again.

A wake comes from ``pkt_valid`` (synchronized into aon), from
``CMD.wake``, or from ``seq_wake``. On a wake the sequencer lowers
``seq_asleep``, opens the core gate, turns the lanes on, releases the link
resets, opens the ftx gates, and starts training. Packets whose retries ran
out stay in the buffer through sleep, and after the wake every stream with
unacknowledged packets replays from its oldest.

After por_n the sequencer runs the same wake sequence, starting from
``seq_asleep`` low and the core gate closed.

Training and rate
-----------------

A link trains by sending training words until its receiver reports lock and
a training reply has arrived, and ``seq_lock`` for that link is high. The
sequencer then ends training, the transmitter sends one idle word and
enters data mode, and the core marks the link up. The trained flag and the
capability bit cross into clk_aon on separate synchronizer bits, so the
sequencer takes the flag only after it has been high for two aon cycles,
when the capability bit has settled too.

After a wake or the retrain command both links train at full rate. Every
far end answers training at full rate, with bit 0 of its capability clear if
it cannot take full-rate data. An attempt lasts ``TRAIN_CFG.timeout`` aon
cycles. Attempts are separated by a link reset of ``LINK_RESET_CYCLES`` and two
aon cycles. When no link has trained
after ``TRAIN_CFG.full_tries`` attempts, or a link that trained reports
that its far end cannot take full rate, the sequencer closes both ftx gates,
resets both links, sets ``seq_half_rate``, waits ``TRAIN_CFG.settle`` aon
cycles for the PHY to change clk_ftx, and trains both links at half rate.
The rate stays open until each link has trained or used its
``TRAIN_CFG.full_tries`` attempts, and full rate is then kept if at least
one link trained, even if that link has lost lock and is training again.
A link that trains first is up at full rate meanwhile,
and a later fallback resets it. The fallback follows at once, and a link
whose far end cannot take full rate is never marked up at full rate.
Once full rate is chosen, an attempt in which such a far end trains counts
as a failed attempt of that link alone.
A link that has not trained after ``TRAIN_CFG.link_tries`` further attempts
at the chosen rate, counted from the attempt in progress when the rate is
chosen, stays down, with ``STATUS.failed`` and an interrupt,
until the next wake or the retrain command. The other link goes on.

No link training starts while a sleep entry is open. A link that is up
retrains alone when its ``seq_lock`` falls or its receiver
leaves lock. It uses the current rate. If it fails ``TRAIN_CFG.link_tries``
attempts it stays down, with ``STATUS.failed`` and an interrupt.

The retrain command (``CMD.retrain``) retrains both links with rate
negotiation, as after a wake, without sleep. It is the way to recover a link
that stays down, or streams that are exhausted, while the other link is idle
or carries traffic, at the cost of resetting both links.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as above
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - every clock port carries the 20 MHz test clock (50 ns)

Scan is full. Each chain holds at most 500 flops of one clock domain, so no
lockup latches are needed. No chain ends on a synchronizer's first stage.
Scan outputs are gated by ``scan_en``, so they are constant in func mode.

Latency
-------

A packet that enters a link that is up and has nothing queued presents its
first word at ``ftxN_data`` within 10 core cycles plus 8 clk_ftx cycles of
the acceptance of its first word (226.66 ns at full rate). The path is the
write pipeline and the followed read (7 core cycles to the FIFO write), the
FIFO write pointer synchronization (2 clk_ftx cycles) and the transmitter
pipeline (3 clk_ftx cycles), about 7 core and 6 clk_ftx cycles (164 ns). Waiting for
the second word before opening the frame would let a slow protocol layer push
the first word past the limit, so the frame opens on the first word.

Floorplan
---------

The outline is a 3:2 rectangle at 45% starting utilization (synthesized
standard-cell area plus macro area over the core area). The nine macros are
2.47 mm2, so with about 0.45 mm2 of cells the core is about 6.5 mm2 (3.12 x
2.08 mm). The north row holds banks 0 and 1 and the south row banks 2 and 3,
with the read faces (``dout1``) toward the centre band, where the capture
registers, schedulers and FIFOs sit. The write faces open onto channels of
about 120 um on the north and south, which carry the write bus from ingress.
The west half of each row is mirrored so that every macro's port-0 control
face looks toward the centre. Macros stand 60 um apart, with a centre gap of
about 200 um in each row and at least 30 um to the west and east edges.

Signals route on met1 to met4. met4 and met5 carry the grid, and the met5
straps pass over each macro and join its own met4 ring, with no ring of ours.
For IR analysis each buffer macro counts 4 mW and the descriptor macro 2 mW.

Clock trees
-----------

The trees of clk_core, of both clk_ftx gates and of hclk are inverter trees
built by our script after placement. The tree builder keeps the three small
port-driven clocks (clk_bcr0, clk_bcr1, clk_aon), where its clkbuf_16 trees
of three levels hold their skew under 0.2 ns.

Sinks. clk_core has 7,217 register clock pins and the 18 clock pins of the
nine SRAMs, spread over the whole 3.1 x 2.1 mm core. clk_ftx has 234
registers behind each gate, at the south edge either side of the centre gap
(the transmitters, the read side of their FIFOs and the forward ports).
hclk has 980 registers around the register file in the west half. Each
root gate sits at its clock pin, clk_core at the north centre and the two
clk_ftx gates at the south centre.

Structure. Every level is cut from the one below by bisection along the
longer side of its bounding box, at the point that halves the load, until
each driver's estimated load (pin capacitance plus 0.22 fF/um of Steiner
wire) is within the level's limit. Stray groups join their nearest
neighbour while that keeps within the limit. So every sink sits behind the
same number of stages. Each group's centre is its load-weighted centroid,
moved out of any macro. The limits are 0.12 pF for leaves, which holds the
clock pins to 150 ps at tt_025C_1v80, and 0.30, 0.35, 0.40, 0.45 and
0.50 pF for the levels above. The leaves of one tree are sized alike: each
takes the smallest clkinv (2, 4, 8 or 16) whose delay at its load, from the
kit's ss_100C_1v60 tables at 0.3 ns input slew, is within 20 ps of the
slowest clkinv_16 leaf. Each SRAM clock pin has a clkinv_8 leaf of its own
beside the pin, so the macros are planned sinks of the tree and not hung on
a leaf after it. The root beside the gate is a clkinv_16 or a clkbuf_16,
whichever keeps the number of inversions even. The tree nets are clock
nets, which global routing keeps on met3 and met4 above the pins.

clk_core spans the whole 3.1 x 2.1 mm core, so its tree differs above the
leaves. Every driver from level 1 up is a clkinv_16 and stands at the
centre of its parent's group, that is at the branch point where its
parent's wire ends, and drives one wire from there to its own group's
centre, where its children stand together. A star from each driver's own
centre to children spread apart would carry the same wire at the end of a
longer path. The top driver stands halfway along the trunk from the gate, as
a repeater. The clk_ftx and hclk trees keep each driver at its own group's
centre, with the drivers of each level above the leaves sized alike as the
leaves are.

Wide rule. The nets of clk_core from the root down to level 2 (the outputs
of the root and of levels 6 to 2, 45 nets) are on a non-default rule of
0.6 um width and 0.6 um spacing on met3 and met4. Held from the root down
to level 1 (129 nets) the rule left global routing with 30 overflows next
to the south bank row, and the route failed. The kit's extraction rules
hold one width a layer, so sign-off's OpenRCX extraction gives a 0.6 um wire
the resistance of a 0.3 um one: a 1 mm test wire on met3 reads 232.4 ohm
wide and 232.3 ohm at minimum width. Only the spacing counts there, and it
takes the wire's capacitance with a neighbour on each side from 242 to
192 fF/mm on met3 and from 247 to 201 fF/mm on met4, at maximum RC. The
tree stage reads clk_core's insertion once with every clock wire charged
at those values, 232 ohm/mm and 192 or 201 fF/mm, and goes back to the
routed averages of flow/rc_corners.tcl for its timing repair. The global
route stage reads it again on the global route (message FLW 986).

Ungated sinks. The enable synchronizers of the root gates run on the
port's net ahead of the gate. A chain of clkbuf_4 starting at the pin brings
them to the mean arrival of their clock at ss_100C_1v60, with the count that
lands nearest it. The chain is sized at one corner, so the clock-tree check
reads their skew at ff_n40C_1v95 as well. The chain's buffers stand
together beside the sinks, and a global route takes each of their nets up
to met3, so the chain reads later there than at placement (3.36 against
2.91 ns for the 14 buffers of clk_core in run branch-point-1). The ECO stage
sets the chain to the mean again on each extraction.

Stage budget. The latest clk_core leaf sink's path on the flow's own
extraction of run branch-point-1 (maximum RC, before the ECO stage), with
arrivals from the clk_core pin at ss_100C_1v60 with the 5% late derate:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - wire (um), met3 and met4 share
     - input slew (ns)
     - output arrival (ns)
   * - root gate
     - sdlclkp_4
     - 0.041
     - 4
     - 0.06
     - 0.49
   * - root, first half of the trunk
     - clkinv_16
     - 0.172
     - 662, 99%
     - 0.22
     - 0.76
   * - 6, second half of the trunk
     - clkinv_16
     - 0.182
     - 606, 99%
     - 0.20
     - 1.03
   * - 5
     - clkinv_16
     - 0.315
     - 1,271, 100%
     - 0.20
     - 1.43
   * - 4
     - clkinv_16
     - 0.180
     - 322, 97%
     - 0.35
     - 1.76
   * - 3
     - clkinv_16
     - 0.215
     - 517, 97%
     - 0.22
     - 2.06
   * - 2
     - clkinv_16
     - 0.179
     - 287, 98%
     - 0.23
     - 2.34
   * - 1
     - clkinv_16
     - 0.303
     - 509, 99%
     - 0.19
     - 2.70
   * - 0 (leaf)
     - clkinv_16
     - 0.092
     - 226, 6%
     - 0.31
     - 2.94

The gate costs 0.45 ns, each level above the leaves 0.26 to 0.40 ns, the
leaf 0.24 ns. The planned levels hold 474 leaves, 85, 26, 10, 4, 2 and 1
drivers from level 0 up, with loads of 0.08 to 0.30 pF at level 1 and 0.04
to 0.41 pF above it. The earliest register sink is at 2.20 ns and the two
ungated synchronizer sinks at 3.19 ns before the ECO stage's balance.

The released tree of release 1.1 had the same nine stages with each driver
at its own group's centre and the upper levels sized down alike. Its latest
sink read 4.41 ns on sign-off's extraction, with stages of 0.38 to 0.77 ns
above level 3, the root net taking 0.27 ns of wire delay on 650 um of met1
and met2 among its 1.4 mm, which its own global route had already put
there (runs record tree-trials, the offset table).

The ECO stage on the routed layout balances the trees with the final
extraction at ss_100C_1v60. A leaf whose farthest clock pin has more than
0.22 ns of slew there (about 0.14 ns at tt_025C_1v80) is split by a copy of
its driver on the same parent net, which takes half of its sinks. The
latest sink is taken over the tree's own sinks, without the ungated
synchronizers, which the chain pass sets afterwards. From the level below
the root down to the leaves, each driver whose branch ends more than
0.45 ns ahead of that sink steps down to smaller clkinv sizes until it does
not (leaves no smaller than clkinv_8, upper levels no smaller than
clkinv_4). A step is taken back if the driver's output or a pin that it
drives then reads over 0.22 ns of slew at ss, or if the branch would end
after the latest sink, since an upper driver of the branch-point tree drives
one long wire. A driver that is then still early takes a clkbuf_4 ahead of
it, unless that would take its branch past the latest sink. The drivers on
the latest sink's path are never changed, and antenna diodes are no sinks.
The delays are all decided on the arrivals read before the first of them,
with none below another in the same pass, because a net whose pins change
loses its extracted parasitics and then reads early. Late branches are
left alone, since a larger driver loads its parent and delays its siblings
too. Each ungated synchronizer chain then gives up or gains clkbuf_4 until
its sinks lie nearest the clock's mean. One such pass runs on each
extraction that the stage repairs. Repair never changes a clock net: every
clock net is held dont_touch through repair_design and repair_timing and
released after them.

The same stage buffers the ports that the flow's port buffering cannot
reach: the scan ports, tied off or unread in the RTL and joined to their
chains by the scan stitch after the flow has buffered its ports, each get a
buf_4 beside the port, and a clock port whose loads lie more than 1,800 um
away (clk_aon, whose tree root sits at the centre of the sequencer 2 mm from
its port) gets clkbuf_16 repeaters at most 900 um apart, so that the port's
driving cell meets its capacitance limit. A net over 1.2 ns of slew at ss
whose detailed route to its latest load runs 1 mm or more, as routes that
go round a macro do, gets a buf_8 halfway along that route and outside the
macros, driving the loads beyond it, since repair sees such a net only
through its Steiner tree. The route is read as the router left it: wires
that meet only through a pin's own shapes (a row of antenna diodes, say)
count as joined, and loads on dont_touch cells stay on the driver's net.
After its first route the stage runs at most three rounds. Each round
extracts the layout as the router left it, with the maximum and minimum
rules, then checks the last route's antennas and puts in their diodes and,
where the extraction reads a slew, capacitance or fanout violator or a
negative slack, balances the trees again, splits the long routes and
repairs slew and capacitance with a 20% margin. The diodes and the repairs
of a round are routed once. The extraction comes before the diodes because
antenna repair takes the wires off the nets that it changes and off the
nets of the cells that its diodes push aside: extracted after it, a trial
on run branch-point-1's route read 325 loaded nets without parasitics,
three clk_ftx upper nets among them, and that tree read 0.25 ns early. The rounds
end at the first extraction that reads no fault, and the last route is
followed by at most two antenna rounds of its own.

Before each route the stage takes the wires off every net on a new,
resized or moved cell or on a cell within 5 um of one, since the router
does not reroute a net that it was not given. The upper tree nets lose the
non-default rule and their wires before the stage's first route and are
routed again at the default width on their global routes, which keep them
on met3 and met4: in the stage, the router leaves nets under the rule open
without a violation in its report. In run branch-point-1 (runs record) it
gave clk_core's root net back without 43 um of met4 and 55 um of met3 next
to its two via stacks, and the root then read 0.21 ns early on the
unjoined extraction; a trial of the stage that kept the wires of all 50
rule nets read 16 of them open after its first route. Sign-off's
extraction credits the rule's spacing only (it holds one width a layer),
and on the global route of run branch-point-1 the rule made 0.05 ns of the
latest leaf arrival. An open net is read on every extraction of the stage,
the last route's included, from the extraction's own resistor network
(flow/spef_opens.py): a net whose load pins it does not all join to the
driver. Such a net loses its wires and is routed again, the balance waits
for the next extraction, and an open net after that stops the stage.

clk_ftx gives five levels below each gate: a clkbuf_16 root, then clkinv
levels of 1, 2 or 3, 6 and 23 drivers, with leaf outputs at 2.05 to 2.33 ns.
hclk has the same depth from the port (73 leaves) and its leaf outputs lie
at 1.66 to 1.96 ns.

Four-way and branch-point structures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level of the released clk_core tree is cut by bisection, so the levels
above the leaves have a fan-out of two or three and a register sits nine
stages behind the gate. Two other structures were built on the placed
database of run closing-4 and judged with the tree stage's estimate, before
any route (``make tree-trial``, scripts/tree_trial.tcl). A structure is
routed only if its estimate is at most 3.2 ns with a skew within about
0.45 ns, since in run closing the estimate read 0.24 ns below the final
extraction. The trial builds the clk_core tree alone, so the port still
drives the two enable synchronizers ahead of their delay chain (0.10 ns to
the gate against 0.04 ns in sign-off) and no timing repair follows. The
released structure reads 4.07 ns there, against 4.18 ns at the flow's tree
stage, and gets 479 register leaves where the flow planned 474 (cause not
traced).

Four-way. The leaves are planned as in the released tree. Each level above
is cut into groups of four neighbours, each cut along the longer side of
its box at the count that gives either side its share of groups, and a
group over its load limit (0.30 pF at level 1, 0.60 pF above) is bisected
further. No driver above the leaves is sized down. This gives 479 register
leaves and 18 SRAM leaves, then 125, 32, 8, 2 and 1 drivers below a
clkbuf_16 root, seven stages after the gate instead of nine.

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - fan-out
     - load (pF)
     - output arrival (ns)
     - output slew (ns)
   * - root gate sdlclkp_4
     - 1
     - 1
     - 0.009
     - 0.45
     - 0.09
   * - root clkbuf_16
     - 1
     - 1
     - 0.29
     - 0.90
     - 0.38
   * - 5
     - 1
     - 2
     - 0.34
     - 1.67
     - 0.37
   * - 4
     - 2
     - 4
     - 0.55 to 0.56
     - 2.24
     - 0.49
   * - 3
     - 8
     - 4
     - 0.31 to 0.58
     - 2.91
     - 0.50
   * - 2
     - 32
     - 3 to 4
     - 0.19 to 0.49
     - 3.59
     - 0.40
   * - 1
     - 125
     - 1 to 4
     - up to 0.27
     - 4.04
     - 0.24
   * - 0 (leaves)
     - 497
     - 1 to 29
     - up to 0.12
     - 4.28
     - 0.16

Arrivals are those of the latest sink's path at ss_100C_1v60 with the 5%
late derate. The latest sink is at 4.31 ns and the mean arrivals of the
register sinks spread over 0.73 ns. A group of four neighbours at levels
2 to 4 spans 0.5 to 1.5 mm, so each star loads its clkinv_16 with 0.45 to
0.58 pF and the slew reaches 0.5 ns. The two stages saved do not pay for
the slower ones, so this structure is worse than the released one.

Branch-point. The levels are grouped as in the released tree and no driver
above the leaves is sized down. Each driver from level 1 up stands at the
centre of its parent's group and drives one wire to the centre of its own
group, where its children stand together, instead of a star from its own
centre to children spread apart. The same wire is driven, but each driver
carries one branch of it, 0.15 to 0.26 pF. The top driver stands halfway
along the trunk from the gate, as a repeater.

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - fan-out
     - load on the path (pF)
     - output arrival (ns)
     - output slew (ns)
   * - root gate sdlclkp_4
     - 1
     - 1
     - 0.043
     - 0.58
     - 0.22
   * - root clkinv_16, first half of the trunk
     - 1
     - 1
     - 0.15
     - 0.81
     - 0.17
   * - 6, second half of the trunk
     - 1
     - 2
     - 0.21
     - 1.11
     - 0.20
   * - 5
     - 2
     - 2
     - 0.22
     - 1.51
     - 0.25
   * - 4
     - 4
     - 3
     - 0.21
     - 1.93
     - 0.25
   * - 3
     - 11
     - 4
     - 0.26
     - 2.32
     - 0.28
   * - 2
     - 28
     - 3
     - 0.17
     - 2.76
     - 0.22
   * - 1
     - 86
     - 8
     - 0.26
     - 3.14
     - 0.28
   * - 0 (leaves)
     - 497
     - 15
     - 0.08
     - 3.41
     - 0.17

Each arrival includes the wire into the driver. The latest sink is at
3.41 ns and the mean arrivals of the register sinks spread over 0.58 ns
before any balance. The estimate charges every clock wire at the routed
average of 1.14 ohm/um across and 1.30 ohm/um up (maximum RC), where met3
and met4 are 0.23 ohm/um, and here the wires into levels 6 to 2 take 0.07
to 0.14 ns each. An independent model of this structure with the nets
above level 1 at 0.23 ohm/um reads 0.33 ns less (*lpm_rtb design review*,
Four-way tree review), which would put the estimate near 3.1 ns, but only if the
router keeps those nets on met3 and met4, which the flow does not yet hold
it to.

Read on a global route with the flow's layer settings, whose layer
assignment the estimate then charges layer by layer, the branch-point
structure gives 3.21 ns and the released one 3.96 ns. The released tree
reads 0.44 ns more on sign-off's extraction of closing-4, so the
branch-point structure would read about 3.65 ns there.

Neither structure reaches 3.2 ns at the tree stage, so neither was routed,
and the released tree stays with its insertion of 4.40 ns on sign-off's
extraction. The next step is a layer rule that keeps the branch-point
drivers' wires on met3 and met4, a tree-stage estimate that charges them at
those layers' resistance, and one routed trial to read the extraction.

Branch-point tree in the flow, prediction before its route. The flow's
tree stage now builds clk_core as the branch-point structure, with the nets
from the root down to level 2 (the outputs of levels 2 to 6 and of the
root, 45 nets) on a non-default rule of 0.6 um width and 0.6 um spacing on
met3 and met4. With the rule on level 1 as well (129 nets) global routing
ended with 30 overflows next to the south bank row and failed, so level 1
keeps the default rule. On the placement of run release-1.1 the stage reads
clk_core's latest sink at 2.97 ns with every clock wire charged as a rule
wire (232 ohm/mm, 192 fF/mm on met3 and 201 fF/mm on met4 at maximum RC,
from OpenRCX on a test wire with a neighbour at 0.6 um on each side). On
the flow's global route the latest leaf sink reads 3.04 ns (3.09 ns with
the rule taken off the same routes). The two ungated synchronizer sinks
read 3.36 ns there, as their 14 stacked clkbuf_4 were counted at the
placement estimate; the ECO stage sets that chain to the clock's mean on
each extraction. The released tree read 4.34 ns on the flow's own global
route and 4.42 ns on the flow's extraction of the same route, 4.41 ns on
sign-off's, so the offset between the flow's global route and sign-off was
0.07 ns for that tree. The 0.44 ns quoted above compares the trial
script's global route, not the flow's. Of the 0.08 ns, the root net took
0.17 ns more on the detailed route, which carried 650 um of its 1.4 mm on
met1 and met2. We therefore predict sign-off's clk_core insertion for the
branch-point tree at 3.04 + 0.08 = 3.12 ns, and at most 3.3 ns should the
router put two of its upper nets on met1 and met2 as it did the released
root net, with the sink spread of 0.53 ns at the global route balanced to
within 0.45 ns by the ECO stage. That is under the 3.4 ns bar, so the tree
is routed.

Branch-point tree, as measured. On sign-off's extraction of run
release-1.2, the layout of release 1.2, clk_core's latest sink reads
3.014 ns at ss_100C_1v60 with the 5% late derate, 0.11 ns under the
prediction of 3.12 ns and 0.486 ns inside the 3.5 ns cap, and its sinks
spread 0.432 ns after the ECO stage's balance (earliest 2.582 ns). At
ff_n40C_1v95 the latest is 1.195 ns with 0.227 ns of spread. The ECO stage
routes the 50 rule nets again at the default width (see above), so the
rule shapes the flow's route only.

RTL freeze
----------

The RTL was frozen at commit f3ad0a1, the RTL of the routed run. An RTL change
after it needs a reason from a report, a review or a failing test, named in
its commit message. At freeze the synthesized standard-cell area is
417,211 um2, which with the 2,467,020 um2 of macros at 45% gives a core of
6,400,714 um2 and a 3:2 die of 3,120.6 x 2,087.2 um (6,513,160 um2). The
outline stays as fixed at freeze. Release 1.4's repaired RTL synthesizes to
437,306 um2 of cells, which fill the same core to 45.38%.

ECO 1: lock-loss interrupt
--------------------------

ECO 1 added IRQ_STATUS[5:4] and IRQ_ENABLE[5:4], an interrupt for a lock loss
of each link (interface, Registers). Release 1.3 carried it as an ECO on
release 1.2's routed database, with the patches and scripts of eco/ (they
run at commit 20aae97). From release 1.4 on the logic is part of
``lpm_regs`` and the flow lays it out with the rest of the block.

``lpm_regs`` keeps the last RX_LOCK_LOSSES snapshot of each link in
``lock_loss_previous_q``, loaded with each receiver snapshot as the error
counters' previous values are. The event of link L is the update of its
snapshot with a lock-loss count that differs from the previous one and is
not zero. ``irq_status_q`` and ``irq_enable_q`` have six bits with the same
write, clear and read rules, and ``irq_q`` takes the OR over all six enabled
bits.
