lpm_rtb protocol models
=======================

Each stream of lpm_rtb is a go-back-N sender. The scoreboard keeps five
values per stream: the oldest unacknowledged packet (O), next-to-send (N),
end-of-sent (E, one past the highest packet ever handed to a link),
next-to-allocate (A) and a retry count. The far end answers with a
cumulative ACK(n) or with NAK(n), which means that it has received up to
n-1 and wants a resend from n. We checked this protocol, and the
scoreboard pipeline that carries it, with two Murphi models and rumur
before writing the RTL. This note records what they cover, what they
found and the rules that the RTL and the testbench take from them.

Sequence numbers are 8 bits (mod 256) and every stream has 32
descriptors. The models scale these down. The rules below are written at
full size.

Message model
-------------

``model/protocol/lpm_link.m`` works at the level of packets, frames and
messages. Every actor is a set of rules that can fire in any order:

- The protocol layer offers a first word only for a stream whose space
  flag is set. The packet length is chosen word by word.
- Ingress stamps the sequence number A into the descriptor at the first
  word. It accepts a
  first word only when the ring has room for a packet of maximum size and a
  descriptor is free.
- The scheduler starts packet N of any eligible stream and reads it one
  word at a time. It can follow ingress into a packet that is still being
  written. The frame joins the transmit path after its last word.
- The transmit path is a FIFO. It can lose or corrupt the frame at its
  head. A corrupted frame is discarded by the far end, because its stream
  field can't be trusted.
- The far end delivers in order. It answers each frame as listed under
  the decisions.
- The back channel is a FIFO that can lose or duplicate the message at its
  head. Any rule can run between two steps, so every delay is covered. A
  message queued before a rewind and taken after it is stale, and such
  messages occur.
- The retransmit timer, the retry limit and exhaustion are modelled, and
  so are retrain (lock loss, link reset, training) and the four-phase sleep
  handshake between the sequencer and the core, with wake sources.

Any message or frame that a state does not expect stops the run with an
error. The one exception is an ACK or NAK outside the window, which is
dropped and flagged.

The model checks these properties:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Meaning
   * - ownership and data
     - Every packet from the held point to A has its descriptor and its
       words, and every word carries its own packet's tag. Free words and
       descriptors are undefined.
   * - scheduler read checks
     - The scheduler never reads a freed descriptor or word, nor another
       packet's data.
   * - window order
     - O <= N <= E <= A in modular order within one window, and the far
       end's next expected packet lies between O and E.
   * - space held for the packet in progress
     - The held point equals min(O, packet in progress).
   * - retry without a fault
     - A retry that follows another retry with no advance of O between them
       must be preceded by a loss, a corruption or a duplicate.
   * - nothing dropped inside the window
     - With E in the window test, no ACK or NAK is ever dropped.
   * - go stays true, sleep rule
     - From a go answer to sleep, and during sleep, every stream has O = A
       or is exhausted, the transmit paths are empty and the schedulers are
       idle.
   * - handshake states agree, half-accepted packet
     - The sequencer and the core agree on the handshake state. A packet
       that is partly accepted can always take its next word, and the core
       never answers in the middle of a packet.
   * - liveness
     - From every reachable state, a state with O = A on every stream can
       be reached.
   * - deadlock
     - rumur's check, in which every state must have a move that changes it.

Covers, which rumur fails when they are never hit, make sure that the runs
reach the cases that matter. These are an ACK that moves a rewound N
forward, a NAK taken, exhaustion, a timeout during a replay, a retrain with
packets outstanding, an ACK that passes a packet in progress, a window
across the sequence wrap, and sleep with an exhausted stream's packets
held.

Pipeline model
--------------

``model/protocol/lpm_scoreboard_pipe.m`` models the scoreboard one
clk_core cycle at a time. The one rule is a whole cycle, and its inputs
are chosen freely:

- One message (ACK, NAK, timeout or link-up rewind) can enter stage 1 in
  each cycle. Stage 1 reads the stream's entry, and stage 2 computes the
  result and writes it back in the next cycle.
- The scheduler may start a packet in any cycle in which it is idle or
  reading its last word. It writes N := N+1, and also E := E+1 when N was
  equal to E.
- Ingress may allocate a packet, which writes A.
- Space is freed behind min(O, packet in progress).
- There is one bypass. When a message for stream s is in stage 2, its
  result is forwarded to a stage 1 read of s in the same cycle, which is
  the cycle after the first message's own read. Nothing else is forwarded
  and nothing stalls.

The message numbers are free except that no answer refers to E or E+1.
This holds because the round trip lasts far longer than two cycles. A
second copy of the table takes the same events one at a time, in the
order of the message model, and is compared with the real table after
every cycle. A scheduler start counts as coming before the stage 2 write
of the same cycle. The checks are no lost update of O, N, E, A, the
retries or the timer hold, and the window order. Held descriptors must
keep their tags, the scheduler may read only held descriptors, and ingress
may allocate only free ones.

What the models found
---------------------

Each finding below is kept as a run that must fail, so that ``make
model`` shows the counterexample again.

1. **The window must end at E, not at N** (``lpm_link_next_to_send``).
   Packets 0 and 1 reach the far end and both ACKs are lost. The timeout
   rewinds N to 0, and the replay of 0 draws ACK(1). Against N = 1 that
   ACK is out of the window and dropped. Nothing of the stream is then in
   flight, so the timer fires again without a new fault, and each round ends
   the same way. The stream is exhausted after the retry limit, or replays
   forever without one. With E in the test, the ACK is taken and N moves
   to 2.

2. **Space must be held for the packet in progress**
   (``lpm_link_free_to_oldest``). Packets 0 and 1 reach the far end and
   the link retrains. The replay of 0 goes out, the scheduler starts
   reading 1, and the far end's ACK(1) for the duplicate 0 arrives. If
   space is freed up to O, the words of 1 are freed while they are read.

3. **No training while a sleep entry is open**
   (``lpm_link_train_in_entry``). A stream is exhausted with packets held
   and the link loses lock. The core answers go, and then the link
   trains. Training clears exhaustion and rewinds, so the stream wants to
   send after the go, and the block would sleep holding packets that are
   neither acknowledged nor exhausted.

4. **Exhaustion must last until a retrain**
   (``lpm_link_ack_clears_exhaustion``). The core answers go with an
   exhausted stream, and then an ACK from the back channel advances its O.
   If that ACK cleared exhaustion, the go answer would no longer hold.

5. **The timer must wait for the replay to start**
   (``lpm_link_timer_before_replay``). A retrain rewinds a stream with a
   packet outstanding. If the timer may expire before the replay starts,
   it can expire twice with no frame sent in between, and each expiry counts
   a retry that no fault explains.

6. **Stage 2 must not write back the whole entry**
   (``lpm_scoreboard_pipe_whole_entry``). Ingress allocates a packet of s
   while a message for s is in stage 1. The message's write in the next
   cycle restores the old A, so the next packet takes the same descriptor
   and sequence number. In the same way, a start in the stage 2 cycle of a
   message for the same stream loses the increments of N and E. The first
   failure that rumur reports is on A or on N, whichever it reaches first.
   Even with field write enables, N keeps two writers. The scheduler and
   stage 2 do write it in the same cycle, and the runs reach this case
   often, so rule 13 sets the order.

7. **Space must not be freed from the stage 2 result of the same cycle**
   (``lpm_scoreboard_pipe_free_in_stage_2``). Packet 0 is sent and NAK(0)
   rewinds N. In the cycle when ACK(0) is in stage 2, the scheduler starts
   the replay of 0. The freeing logic sees the new O but not yet the packet
   in progress, so 0 is freed, and the scheduler reads it in the next
   cycle. This is the design review case of an ACK that arrives during a
   timeout replay, at cycle level.

Under loss, corruption, duplication, delay, retrain and sleep, nothing in
the window test is ever dropped. This is because the back channel keeps
order and the far end never goes back. The drop counter therefore counts
only foreign messages (a far end that restarted, or a CRC escape).

Decisions
---------

These rules settle what the ACK and NAK rules alone leave open, including
the points fixed by the findings above. The RTL implements them and the
testbench checks them.

Scoreboard rules:

1. ACK(n) is taken when (n - O + 1) mod 256 <= (E - O) mod 256. Then
   O := n+1. When (N - O) mod 256 < (n + 1 - O) mod 256, computed with the
   old O, N := n+1. If O moved, the retries are cleared, the timer is
   restarted and space is freed. An ACK with n+1 = O passes the test and
   changes nothing, so it is not counted as dropped.
2. NAK(n) is taken when (n - O) mod 256 < (E - O) mod 256. If n differs
   from O, it first acknowledges up to n-1 like an ACK, which clears the
   retries. Then N := n, and one retry is counted. A NAK never moves E.
   A duplicated NAK is taken again and counts a second retry.
3. Every other ACK or NAK is dropped and counted.
4. A retry counted while the count is already at the limit exhausts the
   stream. An exhausted stream starts no packet, keeps every packet it
   holds, and still takes ACKs and NAKs, which free space and rewind. Its
   timer stops. Ingress keeps accepting its packets while space allows.
   Only a retrain of its link clears exhaustion, including the retrain
   after a wake.
5. A packet in progress when its stream rewinds is finished. The rewind
   takes effect at the next start, and only a link reset cuts a frame.
6. Ring words and descriptors are freed up to the start of
   min(O, P), where P is the packet that the scheduler is reading (from
   its start until its last word is read). P is behind O when
   (P - O) mod 256 >= (E - O) mod 256.

Timer:

7. The timer of a stream counts while its link is up, the stream is not
   exhausted, O differs from E, and the scheduler is not reading a packet
   of that stream. It restarts when O advances, at every rewind, and when
   the scheduler finishes a packet of the stream. From a rewind until the
   scheduler starts the stream's next packet (which is O), or until O
   advances, it is held at zero. The programmed timeout must be longer
   than the time from the end of a packet until its answer is taken,
   including the wait in the transmit FIFO. The model stands for this by
   letting the timer fire only when nothing of the stream is in flight.

Far end (required of the peer):

8. A frame with the expected number is delivered and answered with
   ACK(seq). A copy of a packet that was already delivered is answered
   with ACK(expected - 1). The first frame after a gap is answered with
   NAK(expected), and later ones are ignored until the gap is filled. A
   frame that fails its CRC is discarded. The far end keeps its expected
   numbers through retrain and sleep and clears its NAK state at a
   retrain.

Retrain and sleep:

9. A link reset empties both FIFOs and aborts the packet in progress, and
   its space is then freed as in rule 6. At link-up every stream of the
   link gets N := O, retries 0 and exhaustion cleared, and its timer is held
   until the replay starts. E is unchanged.
10. The sequencer starts no link training from a sleep request until it is
    back in the run state.
11. The core answers once, when ingress is at a packet boundary. The answer
    is go when every stream has O = A or is exhausted, both transmit FIFOs
    are empty, and both schedulers and both transmitters are between
    packets. Otherwise it is abort. Rules 4
    and 10 keep the go answer true until the gates close. A wake source
    drops the request, and the core then releases ingress.

Scoreboard pipeline:

12. Stage 2 writes O, the retries and exhaustion. It writes N and the timer
    hold only when the message sets them. E is written only by the
    scheduler and A only by ingress, with field write enables.
13. Stage 2 reads N again from the table in its own cycle. An ACK writes N
    only when it moves N forward from that value, and a rewind always writes
    it. A stage 2 write of N or of the timer hold takes priority over the
    scheduler's write in the same cycle.
14. The bypass forwards O, the retries and exhaustion. The stage 1 copy of
    E can be up to two starts old, which is safe for the reason given in
    the pipeline model.
15. Freeing uses O and the packet in progress as registered at the start of
    the cycle, one cycle behind the stage 2 write.
16. A timeout carries the O at which its timer expired. Stage 2 drops it
    if O has moved since, or if the stream is exhausted.
17. A link's reset is asserted only when no message of that link is in
    stage 1 or 2. After link-up, the link's scheduler and its ACK FIFO wait
    until the link-up rewinds of all its streams have passed stage 2.
18. The order in which the two ACK FIFOs, the timers and the link-up
    rewinds share the one slot per cycle is free. Each source holds its
    message until it is taken.

Directed test cases
-------------------

Cases 1 to 8 come from the counterexamples and cases 9 to 13 from the
decisions. Unless stated otherwise the retry limit is 1, the stream is
stream 2 on link 0 with O = 0x40, and there is no other traffic.

1. Case 1: a stream idle with O = N = E = A = 0x40. Stimulus: send packets
   0x40 and 0x41, let the far end receive both and drop ACK(0x40) and
   ACK(0x41), let the timer expire, and answer the replayed 0x40 with
   ACK(0x41). Expected outcome: the ACK is taken, O = N = E = 0x42, 0x41 is
   not sent again, the retries are 0, the drop counter does not change, the
   stream is not exhausted and no second timeout occurs.
2. Case 2: packets 0x40 and 0x41 of 64 words received by the far end, with
   the ring full enough that the space flag is clear. Stimulus: retrain link
   0, let the replay of 0x40 go out, and deliver ACK(0x41) while the
   scheduler reads the middle of 0x41. Expected outcome: O = 0x42, the words
   and descriptor of 0x41 stay held until its last word is read, the
   replayed 0x41 carries its own data and CRC, and no packet accepted in
   that time overwrites it.
3. Case 3: the stream exhausted with two packets held, and link 0 losing
   lock. Stimulus: the sleep request, and a go answer. Expected outcome:
   link 0 is not trained before the entry completes, the block sleeps with
   both packets held, and after the wake the link trains and both packets
   are delivered in order.
4. Case 4: the stream exhausted with two packets held and an ACK(0x40)
   delayed in the back channel. Stimulus: the sleep request, a go answer,
   and the ACK delivered before the ftx gates close. Expected outcome: O =
   0x41 and the space of 0x40 is freed, the stream stays exhausted and
   starts no packet, sleep is entered, and after the wake 0x41 is replayed
   and delivered.
5. Case 5: packet 0x40 of stream 2 sent and received and its ACK lost, with
   link 0's scheduler kept busy by long packets of streams 0, 1 and 3.
   Stimulus: retrain link 0, and hold back the start of the replay of 0x40
   for longer than the programmed timeout. Expected outcome: the timer does
   not expire before the replay starts, no retry is counted, and the ACK of
   the replay clears the packet.
6. Case 6: stream s idle. Stimulus: an out-of-window ACK for s enters the
   scoreboard in the cycle in which ingress accepts the first word of a
   packet of s. Repeat with the acceptance one cycle later. Expected
   outcome: in both runs A advances by one, the packet gets its own
   descriptor and sequence number, and the drop counter rises by one.
7. Case 7: stream s with a packet ready. Stimulus: a message for s in stage
   1, and in another run in stage 2, in the cycle in which the scheduler
   starts that packet. Expected outcome: N and E both advance by one, the
   packet is sent once, and its ACK is taken later.
8. Case 8: packet 0x40 sent, and NAK(0x40) taken. Stimulus: ACK(0x40) in
   stage 2 in the cycle in which the scheduler starts the replay of 0x40.
   Expected outcome: O = 0x41, 0x40 stays held until its last word is read,
   the replay carries the data of 0x40, and no allocation uses its space
   before then.
9. Case 9: packets 0x40 to 0x42 sent and O = 0x40. Stimulus: the timer
   expires in the cycle in which an ACK(0x40) is in stage 1 or stage 2.
   Expected outcome: the timeout is dropped, N is unchanged, the retries are
   0 and there is no replay.
10. Case 10: packets 0x40 to 0x42 sent, with N = E = 0x43 and 0x43 ready to
    start. Stimulus: NAK(0x41) in stage 2 in the cycle in which the
    scheduler starts 0x43. Expected outcome: 0x43 goes out whole, O = N =
    0x41 and E = 0x44 after the cycle, the next packet started is 0x41, and
    the timer stays held until then.
11. Case 11: packets 0x40 to 0x42 sent, and a timeout that set N = 0x40.
    Stimulus: ACK(0x41) in stage 2 in the cycle in which the scheduler
    starts the replay of 0x40. Expected outcome: O = N = 0x42, and 0x41 is
    not resent.
12. Case 12: an ACK of link 0 in stage 1. Stimulus: a retrain request for
    link 0 in the same cycle. Expected outcome: the ACK takes effect before
    the corelink reset asserts, no packet of link 0 starts before the
    link-up rewinds have passed stage 2, and the first packet sent is O.
13. Case 13: random traffic on both links with loss, corruption,
    duplication, delay, retrains and ten sleep and wake cycles. Stimulus:
    the same, and then one foreign NAK(0x00) with O = 0x40. Expected
    outcome: the drop counter stays 0 until the foreign NAK and then reads
    1, and no packet is lost or reordered.

Running the models
------------------

``make model`` runs every model outside CI. The top-level target installs
rumur when it is missing. Each run copies a model into ``build/model/``
with its constants changed, compiles rumur's C with ``cc -O2 -mcx16`` and
runs it on 4 threads. A run longer than 300 s fails, and a run that must
fail passes only with its expected error. The figures below are from one
run on the 15-core machine (the whole target took under six minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time (s)
     - Result
   * - lpm_link
     - 1 stream, mod 8, 2 descriptors, 3 ring words, packets of 1 or 2
       words, FIFO and back channel 2 deep, retry limit 1
     - 181,992
     - 3
     - pass
   * - lpm_link_two_streams
     - 2 streams on one link, mod 4, 2 descriptors, 2 ring words, 1-word
       packets, depth 1
     - 5,986,560
     - 172
     - pass
   * - lpm_link_next_to_send
     - as lpm_link, window to N
     - 7,879
     - 0
     - fails as it must (retry without a fault)
   * - lpm_link_free_to_oldest
     - as lpm_link, space freed to O
     - 8,522
     - 0
     - fails as it must (freed packet read)
   * - lpm_link_train_in_entry
     - as lpm_link, training during entry
     - 648
     - 0
     - fails as it must (go no longer true)
   * - lpm_link_ack_clears_exhaustion
     - as lpm_link, ACK clears exhaustion
     - 7,311
     - 0
     - fails as it must (go no longer true)
   * - lpm_link_timer_before_replay
     - as lpm_link, timer runs before the replay starts
     - 74
     - 0
     - fails as it must (retry without a fault)
   * - lpm_scoreboard_pipe
     - 1 stream, mod 8, 2 descriptors, packets of 1 or 2 words
     - 13,272
     - 1
     - pass
   * - lpm_scoreboard_pipe_two_streams
     - 2 streams, mod 4, 1-word packets
     - 665,936
     - 94
     - pass
   * - lpm_scoreboard_pipe_whole_entry
     - as lpm_scoreboard_pipe, whole entry written back
     - 108
     - 0
     - fails as it must (lost update)
   * - lpm_scoreboard_pipe_free_in_stage_2
     - as lpm_scoreboard_pipe, freed from stage 2
     - 1,273
     - 0
     - fails as it must (freed packet read)

The state counts of the failing runs are those explored up to the error.
They vary from run to run with thread timing.

What the models leave out
-------------------------

The message model leaves out:

- The second link. Its rules touch only the state of their own link, so
  the isolation of a retrain is structural in the model. The testbench
  covers it.
- Reordering on the back channel and foreign messages. These are the
  cases that the window test and the drop counter guard against, and
  Case 13 covers them.
- A far end that sends a NAK for every frame after a gap. At a window of
  two it behaves the same as rule 8, so the NAK-once rule rests on
  reasoning: with 32 packets outstanding, one loss would otherwise count
  up to 31 retries.
- Timer values, rates, half-rate fallback, training failures, CRC,
  scrambling, 8b/10b, pad codes, bank arbitration and the AHB registers.
- In the two-stream run, packets of two words, deeper FIFOs and mod 8.
  These were cut to keep the run under five minutes. The one-stream run
  keeps them.

The pipeline model leaves out the link protocol (messages are free within
the round-trip bound), word addresses (descriptor slots stand for space),
timers, the second scheduler and the arbitration between the message
sources. Its two-stream run uses mod 4 and 1-word packets for the same
reason as above.
