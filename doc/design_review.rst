lpm_rtb design review
=====================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each row
gives the failing case that was shown, its severity, the change made to the
plan, the test or run that covers it, and its result. Bench runs are named by their
plusargs (``test=replay`` and so on), and flow checks by the script or the
sign-off check that reads them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 24 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - Link 0 fails full-rate training while link 1 carries traffic. The old
       plan switched clk_ftx to half rate and retrained both links, so link 1
       was reset at every attempt.
     - high
     - The rate is chosen only when both links train after a wake or the
       retrain command. A later retrain of one link keeps the rate, and a
       link that fails stays down with a status bit and an interrupt.
     - ``test=training``: link 0 fails its retrain while link 1 carries
       traffic, and link 1 sees no reset, loss or reorder.
     - Pass (bench in CI at 1183402).
   * - corelink0's reset lands just before a clk_core edge while its ACK
       register holds ACK(2, 0x45), and the scoreboard applies ACK(2, 0x00).
     - high
     - The retrain request is synchronized into clk_core, the link's
       messages and arbiter requests are masked, and a clk_core register
       then asserts the corelink reset. Only por_n asserts it
       asynchronously.
     - ``test=reset_link``, with the retrain placed in each cycle of an ACK
       transfer; the far end's order and loss checks show any wrong ACK.
     - Pass (bench in CI at 1183402).
   * - A read of a bcr0 counter crosses into bcr0 and clk_bcr0 stops before
       the request is sampled, so ``hreadyout`` stays low.
     - high
     - Every register is in the ahb domain. Settings leave as levels through
       a handshake that never stalls the bus, and status returns as
       snapshots.
     - ``test=ahb``: every link register read and written with the link's
       clocks stopped and in reset, with ``hreadyout`` never low outside an
       ERROR response.
     - Pass (bench in CI at 1183402).
   * - With O = 0x40 and N = 0x50, NAK(2, 0x00) from a restarted far end
       acknowledges up to 0xFF, and NAK(2, 0x3A) rewinds into freed
       descriptors.
     - high
     - ACK and NAK are taken only inside the stream's window, and others
       are dropped and counted. The second review moved the window's upper
       bound from N to E (see below).
     - ``test=replay`` (stale, duplicate and out-of-window messages across
       the sequence wrap) and the message model.
     - Pass (bench in CI at 1183402); the message model passes, and fails as
       it must when the test uses N.
   * - A 40-word packet is accepted between two clk_aon edges, the idle
       count expires on stale status, and the ftx gates close mid-frame.
     - high
     - Sleep entry is a handshake: the core holds ingress at a packet
       boundary and answers go only when every packet is acknowledged or
       exhausted and both links are empty and between frames. A wake
       source before the ftx gates close aborts the entry.
     - ``test=sleep`` (arrivals in each clk_aon phase around the idle
       expiry) and the message model's sleep rule.
     - Pass (bench in CI at 1183402); the message model passes.
   * - A bypassed header reaches the transmit FIFO one clk_ftx cycle before
       word 1 can, so the frame has a hole.
     - high
     - No header bypass. The scheduler follows a new packet word by word, and
       the transmitter covers a late word with pad codes.
     - The far-end model checks every frame's words, pads and CRC in every
       run, with bank conflicts in ``test=workload`` and ingress stalls in
       ``test=latency``.
     - Pass in every bench run (CI at 1183402).
   * - Stream 3's ring is full, a timeout replays seq 40 and the delayed
       ACK(3, 40) frees the space under the replay.
     - medium
     - Space is freed only up to the start of the packet being read, and an
       ACK at or beyond N moves N past it.
     - ``test=replay`` (ACK during a timeout replay on a full ring) and the
       scoreboard pipeline model.
     - Pass (bench in CI at 1183402); the scoreboard pipeline model passes.
   * - A 64-word packet counted from its last word cannot meet the latency
       limit counted from its first.
     - medium
     - The limit counts from the acceptance of the first word, and the
       scheduler follows the packet word by word.
     - ``test=latency`` (2 and 64 words), figure ``idle_latency_ns``.
     - Pass, 149.62 ns against 226.66 ns (CI at 1183402).
   * - In test mode only the synchronizer outputs were bypassed, and the
       sequencer's requests still toggled their clear pins during shift.
     - medium
     - The sequencer's reset and gate requests are forced inactive in test
       mode.
     - The scan shift simulation through every chain of the final netlist.
     - Pass on the final netlist of route-final: 24 chains, and no reset or
       set pin moved and every root gate followed its clock while shifting.
   * - Macros flush with the core edge bury pins on every face.
     - high
     - Channels of about 120 um north and south and at least 30 um west and
       east, 60 um between macros, centre gaps of about 200 um.
     - The floorplan check in CI and global-route overflow at the first
       placement.
     - The floorplan check passes in CI. route-a overflowed with heavier layer
       adjustments, and route-final had no overflow.
   * - clk_core insertion to the south-west macro reaches 3.50 ns with the
       derate, at the 3.5 ns cap.
     - high
     - The west half of each row is mirrored, bringing the farthest sink to
       about 3.1 mm and the estimate to 3.2 ns, and the trunk budget is
       written down.
     - The insertion and skew script on every clock-tree run, and the
       estimate from the placed sinks.
     - Miss on the final layout (route-final): clk_core 4.80 ns at ss, with
       1.46 ns of skew. Listed as pending.
   * - At ss_100C_1v60 a buf_16 gives 47 ps at an SRAM address pin against
       its 40 ps limit.
     - medium
     - Each address and mask pin gets its own strong driver within about
       20 um, placed by script and kept through repair.
     - Sign-off's electrical check at every corner.
     - 195 of 196 pins met at ss in route-final; wmask0[3] of bank 0 hi had
       41.0 ps. Listed as pending with the other electrical misses.
   * - A met4 ring around each macro crosses its met4 signal pins.
     - medium
     - No ring of ours. met5 straps pass over each macro and join its own
       met4 ring.
     - Sign-off's grid and routing checks, and global route at the first
       placement.
     - Pass: sign-off's grid, routing, antenna, DRC and LVS checks on
       route-final, and no overflow at global route.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 24 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - A followed packet fills its stream's ring in mid-packet while four
       unacknowledged packets hold 250 words. The open frame waits for
       space, the space waits for a replay on the same link, and ingress
       stops for every stream.
     - high
     - A first word is accepted only when its stream has 64 free words and
       a free descriptor, reserved at once, so ingress never stalls inside a
       packet for space.
     - ``test=space`` (followed packet on a nearly full ring) and the message
       model's deadlock check.
     - Pass (bench in CI at 1183402); the message model passes.
   * - A stream whose link stays down fills its ring, its waiting packet
       holds ``pkt_valid`` high, ingress starves every stream, and the
       waiting packet also aborts every sleep entry.
     - high
     - ``pkt_space`` tells the protocol layer which streams can take a
       packet, so it offers only packets that fit. ``CMD.retrain``
       retrains both links with rate negotiation and restores retry counts
       without sleep.
     - ``test=space`` and ``test=training`` (recovery by ``CMD.retrain``).
     - Pass (bench in CI at 1183402).
   * - Packets 0 to 9 are received but their ACKs are lost. A timeout
       rewinds N to 0, and the far end's ACK(9) after the first replay fails
       the window test on N, so the stream can use up its retries although
       everything arrived.
     - high
     - An end-of-sent index E, which a rewind does not move, bounds both
       window tests.
     - ``test=replay`` (this exact case) and the message model, which finds
       the fault when the test uses N.
     - Pass (bench in CI at 1183402); the message model fails as it must when
       the test uses N.
   * - A link setting written twice leaves the request toggle at 0. A link
       reset clears the destination's copy and its toggle, so no transfer is
       seen and the link runs with the default.
     - high
     - The ahb end of each link domain's handshakes is reset with that link
       domain and sends every setting again after it. A snapshot end takes
       no snapshot until the domain has sent one after its reset.
     - ``test=settings`` (one and two writes, then a retrain).
     - Pass (bench in CI at 1183402).
   * - The protocol layer delivers the second word 20 core cycles after the
       first. A transmitter that waits for two words misses the latency
       limit.
     - medium
     - The frame opens on the first word, and pads cover the late second
       word.
     - ``test=latency`` (slow protocol layer case).
     - Pass (bench in CI at 1183402).

Clock tree review
-----------------

The scripted tree plan (specification, Clock trees) was reviewed once more by
a reviewer who had only the requirements and that section, and who
recomputed its stage budget from the kit's Liberty tables and maximum
extraction rules. Results are from the closing run (runs record closing).

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 24 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - The stage budget's sums were wrong, and cell delays alone reach
       3.8 ns, 3.9 ns at the slowest sink with the trunk on met3 and met4.
     - high
     - The budget text was corrected. No structure of the three tried
       meets 3.5 ns, and the miss stands in the pending list with its best
       figure.
     - ``make clock-tree-check`` at ss_100C_1v60 on the final layout with
       sign-off's maximum-RC extraction.
     - Miss: 4.57 ns after the ECO balance, 4.42 ns before it (route-final 4.80, clkbuf_16 upper levels 4.25 at the tree stage).
   * - The builder's 0.22 fF/um understates wire capacitance by up to 45%
       of its wire part (0.23 to 0.32 fF/um in the maximum rules).
     - high
     - None in the builder. The flow's placement estimate uses the fitted
       per-corner values, and the ECO stage balances the tree with the
       extraction of the routed layout.
     - Tree-stage estimate against the final extraction (runs record
       closing).
     - Confirmed: the tree-stage estimate gave 4.18 ns latest, the extraction 4.42 ns.
   * - Skew at ss is at the limit: leaf outputs span 0.56 ns before wire
       and derate.
     - high
     - The ECO stage splits slow leaves, trims the ungated chains and
       gives early branches a smaller driver, from the final extraction.
     - ``make clock-tree-check``, both modes, ss and ff.
     - Met after the ECO balance: 0.59 ns at ss and 0.26 ns at ff (0.94 and 0.37 before it), read on the flow's extraction, in which 75 new balance nets were unrouted.
   * - The ungated clkbuf_4 chain does not track the tree over corners: it
       would arrive 0.33 ns early at ff.
     - high
     - The chain is set at ss, and its skew is read at ff as well; hold at
       ff is repaired on it.
     - ``make clock-tree-check`` at ff_n40C_1v95; sign-off ``slack`` hold
       at ff in both modes.
     - ff after the ECO: 0.26 ns (clk_core) and 0.22 ns (clk_ftx) with the chains; sign-off hold at ff met in both modes.
   * - Inverter sizes matched at ss drift apart at the other corners, about
       30 ps per level.
     - medium
     - None beyond reading every corner.
     - ``make clock-tree-check`` at ff; sign-off ``slack`` hold at ff.
     - Skew at ff at most 0.26 ns after the ECO; sign-off hold met.
   * - The sizing rule puts clkinv_2 on heavy wires, and legalization
       moves drivers after they are sized.
     - medium
     - The ECO balance works on the legalized, routed layout.
     - ``make clock-tree-check`` on the final layout.
     - See the skew row.
   * - Pins above the leaves have 0.33 to 0.55 ns of slew at ss, so a
       150 ps clock-path limit would fail there.
     - medium
     - The limit is the clock-pin slew at typical, which sign-off's
       ``clocks`` check reads at every clock pin. The tree pins stay within
       Liberty's transition limits.
     - Sign-off ``clocks`` (slew at tt) and ``electrical``.
     - Met: sign-off clocks passed (route-final had 538 clock pins over 150 ps, mostly on the tree builder's 30-sink leaves).
   * - The SRAM views are typical only, so every SRAM figure at ss and ff
       is an estimate.
     - medium
     - The SDC gives the SRAM cells twice the derate (10%). The figures are
       marked as estimates in the integration notes.
     - Sign-off ``slack`` on the SRAM paths at ss and ff.
     - Sign-off slack passed at every corner, with the SRAM figures as estimates.
   * - The gated high phase is 46 ps shorter than the source's at ss, so a
       zero-tolerance pulse check at ss would fail.
     - low
     - The stop/restart check allows a stated tolerance on each phase and
       runs at zero or unit delay. Minimum pulse width at ss is sign-off's.
     - Sign-off ``slack`` (pulse width); ``make stop-restart-netlist``.
     - Sign-off slack passed (45 of 45 items), equivalence and gate-level bench passed on the ECO netlist.
   * - In shift mode one test clock would span all six trees.
     - high
     - Each clock pin carries its own test clock in the shift SDC, and each
       chain holds one domain, so no shift path runs between trees.
     - Sign-off ``slack`` in shift mode; ``make clock-tree-check`` in
       shift mode.
     - Sign-off slack passed in shift mode; shift skew per clock equalled func skew before the ECO.
   * - The two clk_ftx trees are one domain but built apart, with nothing
       shared below the pin.
     - medium
     - Skew is read over both trees and both synchronizer chains together.
     - ``make clock-tree-check``, clk_ftx over its 470 sinks.
     - Met after the ECO balance: 0.58 ns (1.02 ns before it, the two trees 0.7 ns apart).
   * - Inversion parity (checked, no fault).
     - low
     - The root is an inverter or a buffer so that every sink sees an even
       number of inversions.
     - Sign-off ``equiv`` and ``gatesim`` on the final netlist.
     - Sign-off slack passed (45 of 45 items), equivalence and gate-level bench passed on the ECO netlist.

Four-way tree review
--------------------

The four-way and branch-point structures (specification, Clock trees) were
reviewed by a reviewer who had only the requirements and that section. The
reviewer rebuilt each latest path in OpenSTA with the kit's ss_100C_1v60
Liberty and hand-written RC ladders at 0.22 fF/um and 1.14 ohm/um. The
results are from the tree-stage trials on closing-4's placement
(``make tree-trial``). Neither structure was routed, so no finding has a
result from a routed layout.

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 24 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - The branch-point table, recomputed stage by stage.
     - note
     - None needed.
     - The reviewer's model against ``make tree-trial``.
     - Agrees within 0.04 ns a stage (3.37 against 3.51 ns before the
       trunk repeater).
   * - The four-way table is optimistic at levels 4 to 1 (0.05 to 0.12 ns a
       stage at the largest loads).
     - note
     - The table gives the loads on the latest path, which are below the
       level's largest. The structure is rejected either way.
     - ``make tree-trial TRIAL_STRUCTURE=four-way``.
     - 4.31 ns on the trial's path; 4.63 ns in the model at the largest loads.
   * - The released table's root row (0.14 ns for a clkinv_16 on a 1 mm
       trunk) and its load-limit column do not describe the latest path.
     - should fix
     - The specification now gives the latest path's arrivals on sign-off's
       extraction of closing-4 beside the placement estimate.
     - Sign-off extraction of closing-4, read with OpenSTA.
     - 0.49 ns at the gate, 0.73 ns at the root, 4.40 ns at the pin.
   * - The released miss is nine stages of about 0.45 ns, not only the four
       trunk levels; the text's sum did not add up.
     - should fix
     - The text was corrected.
     - Same path.
     - Corrected.
   * - The text expected the routed layout to read lower than the estimate,
       while every run read later.
     - should fix
     - The text was corrected: the routed layout reads later (4.42 against
       4.18 ns in run closing), and layer choice alone takes the released
       tree only from 4.25 to 3.99 ns in the reviewer's model.
     - Runs closing and closing-4.
     - Corrected.
   * - With its nets above level 1 at met3 and met4 resistance, the
       branch-point structure reads 0.33 ns less (3.04 ns in the model),
       about 3.4 to 3.5 ns at sign-off with no margin.
     - should fix
     - The flow builds the branch-point tree with a 0.6 um wide, 0.6 um
       spaced rule on met3 and met4 from the root to level 2, and the tree
       stage reads the insertion at that rule's values. Sign-off's
       extraction credits only the spacing (its rules hold one width).
     - Run branch-point-1, the flow's extraction of its route.
     - 2.94 ns at the latest register sink; the upper nets keep 97 to 100%
       of their wire on met3 and met4 on that path.
   * - clk_core insertion stays over the 3.5 ns cap, and no structure is
       shown to meet it.
     - blocking
     - The miss stays in signoff/pending with its best figure until a
       release run passes on the branch-point tree.
     - ``make clock-tree-check`` in the release run.
     - Closed by run release-1.2 (release 1.2): 3.014 ns at ss on
       sign-off's extraction, with SIGNOFF PASS and every own check
       passing in one make signoff from an empty build; the pending row is
       removed. Run release-1.2-a had read 3.033 ns but failed sign-off on
       the ECO stage's faults.
   * - The skew bar is applied to a spread of mean arrivals before any
       balance, where the released tree's leaf outputs spread as much.
     - should fix
     - Neither structure is rejected on skew now; both miss on insertion.
       A routed trial would read max minus min after the ECO balance.
     - ``make clock-tree-check``.
     - Closed by run release-1.2: after the ECO balance, max minus min on
       sign-off's extraction is 0.432 ns for clk_core and 0.542 ns for
       clk_ftx at ss (0.227 and 0.209 ns at ff). The ECO stage counts a
       spread over 0.55 ns on its own extraction as a fault of its round.
       Run release-1.2-a, before that, read 0.636 ns.
   * - The plan holds clock pins to 150 ps at tt only, while the
       requirements ask for every tree pin at every corner where the SDC
       limits clock-path slew.
     - blocking (as raised)
     - The SDC sets no clock-path slew limit, so that clause does not apply.
       The clock-pin slew at tt is sign-off's ``clocks`` check.
     - Sign-off ``clocks``.
     - Passed in closing-4 (40 of 40 items).
   * - The ECO balance steps drivers down with no slew guard (a clkinv_4 on
       a branch-point wire would give 0.64 to 0.88 ns at ss), and a leaf
       stepped to clkinv_8 can exceed the split trigger.
     - should fix
     - The balance takes no size step that would put the driver's output
       over 0.22 ns at ss or its branch past the latest sink (flow/clock_balance.tcl).
     - Sign-off ``electrical`` in the release run.
     - Run branch-point-1: 71 steps refused in the ECO stage's first pass,
       26 in its second. Run release-1.2-a: 8 refused in each pass, and no
       clock pin over a limit in sign-off's ``electrical`` check; its one
       pin over was a data pin of the reset bypass in shift mode.
   * - Branch-point centres moved out of a macro lengthen the children's
       wires unevenly; a detour on met1 or met2 gives the layer saving back;
       a balance at ss leaves about 0.09 ns of skew a step at ff.
     - should fix
     - Read on run release-1.2: ff skew after the balance is at most
       0.227 ns against 0.432 ns (clk_core) and 0.542 ns (clk_ftx) at ss;
       the layer saving and the centres moved out of macros were not
       measured apart.
     - ``make clock-tree-check`` at ss and ff on a routed trial.
     - Open.
   * - The ungated synchronizer chain shares only the port with the tree,
       so it has no CRPR credit; a direct flop-to-flop path to it would
       need hold buffers.
     - note
     - Hold is sign-off's at ff on the final layout.
     - Sign-off ``slack`` (hold at ff).
     - Passed in closing-4; read again in the release run.

ECO 1 review
------------

ECO 1 (IRQ_STATUS[5:4] and IRQ_ENABLE[5:4], the lock-loss interrupt) was
reviewed from the interface and specification text, the RTL patch, the
receiver, snapshot and sequencer RTL, and the gate and layout scripts in
eco/. Each register rule and each lock-loss case was worked through the RTL
cycle by cycle, every gate of the plan was read against the patched
lpm_regs, and the layout steps were read for physical hazards. Cell limits
are from the kit's ss_100C_1v60 Liberty. No layout of the ECO existed at the
review, so its rows name the run that reads them. The gate plan computes
what the patched lpm_regs computes, and the register rules and the
interface's timing figures hold (the count reaches IRQ_STATUS within
0.42 us, the link reset comes 1.0 to 1.5 us after the loss).

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 24 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - The ECO starts from a database that holds fill, and the flow's fill
       step runs ``filler_placement`` again after eco/eco1.tcl. On a small
       test block the installed OpenROAD laid 80 of 81 new fill cells over
       old ones and ``check_placement`` stopped with DPL-0033.
     - high
     - eco/eco1.tcl takes out every fill cell after its repair step, and
       the fill step fills the core again. The frozen check leaves
       ``FILLER_*`` out, with that reason.
     - The fill step's ``check_placement`` in ``make eco1``; sign-off
       ``frozen`` and ``placement``.
     - Run release-1.3: the fill step's ``check_placement`` passed, sign-off
       ``frozen`` (cells_moved 0, cells_removed 0) and ``placement``
       passed, and ``make eco1-fill-check`` passed.
   * - The plan's repair step only extracted, reported and stopped, so no
       delay cell could mend hold on a new Q to SCD link or on a new
       flop-to-flop path across hclk leaves.
     - high
     - The repair step puts a delay cell in front of each endpoint of a
       path through a new cell with under 50 ps of hold at the fast
       corner, gives a new cell over a slew or capacitance limit the next
       size up, and routes what it changed, for up to three rounds. It
       stops on any fault that is left.
     - The ECO's report after each round; sign-off ``slack`` at ff in both
       modes.
     - Run release-1.3: the repair found no hold path to mend (+1.663 ns
       through the new cells at the ECO's extraction); sign-off ``slack``
       passed in both modes, hold +0.062 ns at ff.
   * - Joining each new flop to the nearest flop's SCE and RESET_B nets can
       put all 36 on one scan-enable buf_4 (273.7 fF of pins against
       353.4 fF) and up to 118 fF on one reset net.
     - medium
     - Each net takes at most eight new loads, and only nets whose pins
       span at most 400 um are taken, so that no net across the die is
       routed again.
     - The ECO's electrical count at ss with test_mode 0 and 1; sign-off
       ``electrical``.
     - Run release-1.3: the first extraction read 132 pins over a limit (the
       new cells' long wires, the scan_en buf_4 and four AHB input delay
       cells); seven new cells went up a size and four buffers took the new
       loads off the delay cells, and sign-off ``electrical`` passed.
   * - Five nor4_1 gates may drive only 20.2 fF at ss and nothing keeps
       them near their loads, and each snapshot update flop gains 17 loads
       (53.7 fF of pins) against sdfrtp_1's 115.4 fF.
     - medium
     - The five gates are nor4_2, and a buf_4 drives the 17 new loads of
       each update. The plan is 146 cells.
     - Same.
     - Run release-1.3: the first extraction read 132 pins over a limit (the
       new cells' long wires, the scan_en buf_4 and four AHB input delay
       cells); seven new cells went up a size and four buffers took the new
       loads off the delay cells, and sign-off ``electrical`` passed.
   * - Every net on a new cell is routed again whole, among them 21 AHB
       input nets and the snapshot bits, and no antenna check ran before
       sign-off.
     - medium
     - The repair step reads ``check_antennas`` and stops on any antenna
       net.
     - The ECO's antenna count; sign-off ``antenna``.
     - Run release-1.3: 16 diodes, and a buf_4 halfway along one 600 um met3
       run that three diodes did not clear; sign-off ``antenna`` passed.
   * - The placement takes fill sites under met1 wires of nets that the
       ECO does not change, where a new pin may find no free access.
     - medium
     - Each net in the router's report loses its wires and is routed
       again, for up to three rounds, and a stop on a pin without access
       (DRT-1231) takes the wires off the nets within 10 um of the pin.
       Every such net counts in ``nets_rerouted``.
     - The ECO's route step; sign-off ``routing`` and ``frozen``.
     - Run release-1.3: the router stopped once on the RESET_B of a flop
       148 um from the nearest new cell, on a net that the ECO did not
       change, and routed on its second attempt with 89 more nets routed
       again; no net was left in the router's report, sign-off ``routing``
       passed and ``nets_rerouted`` read 585 against 600.
   * - A lock loss at the PHY stops clk_bcr, so the receiver counts
       nothing and no bit is set. The interface said such a loss "is seen
       as a retrain", but no register records a retrain.
     - medium
     - The interface states that bits 5:4 report the losses that the
       receiver counts, and that a PHY loss shows only as ``STATUS.up``
       low or, if the link fails, in IRQ_STATUS[1:0]. The requested
       function is the counter's rise, so no aon event was added.
     - ``test=lock_irq`` case 11: a PHY loss with clk_bcr stopped leaves
       RX_LOCK_LOSSES and bits 5:4 at 0.
     - Pass in run release-1.3 (sign-off ``bench`` 20 of 20, ``gatesim``
       24 of 24).
   * - A count made within four clk_bcr cycles of a clk_bcr stop never
       reaches a snapshot, and the link reset then clears it.
     - low
     - Stated in the interface.
     - Not tested: the bench keeps clear of the window on purpose.
     - Listed.
   * - The link reset is timed from the first of the two lock signals to
       fall, so a receiver loss counted more than about 0.58 us after
       ``seq_lock`` fell, or a count less than 0.42 us before a training
       timeout, ``CMD.retrain``, a fallback or a sleep entry, is cleared
       before a snapshot takes it.
     - low
     - Stated in the interface.
     - Not tested: the bench keeps clear of the window on purpose.
     - Listed.

Release 1.4 repairs review
--------------------------

The RTL repairs of release 1.4 to the ACK FIFO, the sequencer's rate
negotiation and trained rule, the idle report, the CMD handshake and the
retransmit timer were reviewed from the requirements, the plan, the
specification and the RTL change, with the changed modules read whole and
each hazard worked through cycle by cycle. Each finding below was shown by
a bench run that failed on the repaired RTL before its fix. The review
found the report and command handshakes, the two-cycle trained rule, the
unreset FIFO entries and the timer sound by reasoning. It did not cover the
space release, the setting and snapshot crossings or the scheduler's new
pipeline.

.. list-table::
   :header-rows: 1
   :widths: 26 7 27 22 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - A link that trained at full rate loses lock while the other link
       uses its last full-rate attempt. The sequencer counted a link as
       trained only while it was training or up, so it fell back to half
       rate with both links up (STATUS[4:0] 10011).
     - medium
     - A link that trained at full rate in the negotiation keeps counting
       as trained (``full_trained_q``) until the next negotiation.
     - ``rate_lock_loss``: full rate kept, the other link fails after its
       further attempts (STATUS[4:0] 01001, IRQ_STATUS[1]).
     - Failed before the fix, passes after it.
   * - A far end without full rate stays silent through the full-rate
       attempts and answers once full rate is chosen, or answers a link
       that retrains alone at full rate. The link went up at full rate.
     - medium
     - Once full rate is chosen, an attempt in which such a far end trains
       counts as a failed attempt of that link alone (specification,
       Training and rate).
     - ``rate_late_capability``, both cases: the link fails after its
       attempts and is never up at full rate.
     - Failed before the fix, passes after it.
   * - ``command_pairs`` checked only that training followed each pair, so
       a pending bit that is never set passed it.
     - low
     - ``command_count`` counts the link resets of each pair of
       ``CMD.retrain`` writes.
     - ``command_count``, which counts the sequencer's link resets and so
       runs on a copy of the bench (``make bench-probes``), fails on that
       change to lpm_regs (``link 0 reset 1 times, expected 2``) in ``make
       bench-probes-bad``.
     - Passes on the RTL.

Scheduler pipeline review
-------------------------

The scheduler's release 1.4 pipeline (pick stage, two-entry descriptor
queue, fetch fronts, the take check on N and the order check) was reviewed
from the requirements, the plan, the specification's Scheduling, Scoreboard,
Ingress and stream map sections and the RTL, with the scheduler read whole
beside the scoreboard, core, descriptor store and arbiter. Rewinds, freed
space, the follow path, exhaustion, a map change, a link going down and the
wait bound were traced cycle by cycle and run on scratch copies of the
bench with extra monitors and NAK, lost-ACK and retrain stress. No fault of
the RTL was found. The timing of the new take, cancel and grant paths, the
transmitter, FIFOs and receivers, and netlist simulation were not part of
it.

.. list-table::
   :header-rows: 1
   :widths: 26 7 27 22 18

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - The reference model fails a replayed frame that starts at the PHY
       after the packet 32 places later has taken its descriptor, although
       the frame was read whole before its space was freed and its words
       are right. The check returns before it compares the words, so it
       could also hide a real error.
     - low (bench)
     - None yet. The model should compare the words first and judge reuse
       against the read, or allow for the transmit FIFO's drain.
     - A scratch stress run with retry limit 1 and retrains under load
       (seeds 3, 12, 13 and 14). No run of the bench reaches the case.
     - Listed.
   * - For one cycle after a rewind of a stream whose fetch front equals
       N, a stale front can be picked, fetched and dropped, which delays
       the replay by 5 to 8 core cycles.
     - low
     - None. Order and content are kept.
     - Reasoning only.
     - Listed.
