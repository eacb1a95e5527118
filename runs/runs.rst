Runs of lpm_rtb
===============

Every run is the flat block at its real clocks on the designed floorplan,
with scan flops, clock gates, 5% derates and the specification's
uncertainty. Up to placement, slack is at ss_100C_1v60 with placement
parasitics and ideal clocks, read with OpenSTA from the run's database. For
route-final the slack and DRC columns are sign-off's, from its own extraction
of the final layout in both modes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - hold
     - overflow
     - DRC
     - std-cell area (mm2)
     - record
   * - place-d16
     - a87c6c7 (depth 16)
     - global placement
     - -3.01
     - -182.25
     - not run
     - not routed
     - not routed
     - 0.33 (synthesis)
     - `place-d16`_
   * - place-d32
     - 1a57203 (depth 32)
     - placement resizer, stopped
     - -1.16 (during repair)
     - 
     - not run
     - not routed
     - not routed
     - 0.41 (synthesis)
     - `place-d32`_
   * - place-d32c
     - da41b8f
     - detailed placement
     - -0.29 (global placement: -2.22)
     - -3.03 (global placement: -87.68)
     - not run
     - not routed
     - not routed
     - 0.41 (synthesis), 0.58 placed
     - `place-d32c`_
   * - route-a
     - between 6d969ef and 21bc102, not committed
     - global route, stopped
     - 
     - 
     - not run
     - 488 tracks after 90 extra iterations
     - not routed
     - 0.42 (synthesis)
     - `route-a`_
   * - route-final
     - 21bc102 (RTL f3ad0a1)
     - GDS and a whole sign-off run
     - -0.634 (sign-off, func, ss)
     - -7.36
     - func met; shift -1.35 at ss, +0.011 after the shift SDC change
     - 0
     - 0 router markers; kit deck: clean
     - 0.42 (synthesis), 0.59 placed
     - `route-final`_

place-d16
---------

The first placement of the whole design, with the transmit FIFOs at the
planned 16 entries. Synthesis gave 26,078 cells, against the 36,000 that the
plan expected. At global placement clk_core missed by 3.01 ns, with a TNS
of -182.25 ns, while every other clock met::

    clk_core period_min = 15.01 fmax = 66.61
    clk_ftx period_min = 11.25 fmax = 88.92
    hclk period_min = 18.31 fmax = 54.62

Cause: the cell count left room for the deepest accepted FIFO, and the
worst clk_core paths were the ingress CRC state loop and the scheduler's
stream choice. Fix: ``TX_FIFO_DEPTH`` went to 32, which brings synthesis
nearest the planned size (next run).

place-d32
---------

Depth 32 synthesized to 30,901 cells. The placement resizer's repair
reported its worst endpoint on the CRC state register::

    400* | ... | -1.161 | -54.5 | -95.7 | 191 | u_core.u_ingress.crc_q\[18\]$_DFFE_PN0P_/D

Cause: the CRC-32 step was written as the bitwise recurrence, which Yosys
kept as a serial chain of 23 logic levels. Fix: each output bit is now the
XOR of a fixed set of state and data bits, computed by a constant function,
which synthesizes as a balanced tree of 7 levels (checked equal to the
recurrence on 20,000 random vectors). The run was stopped and placement
restarted from synthesis.

place-d32c
----------

With the balanced CRC, synthesis gave 30,387 cells (2.88 mm2 with the
macros). The floorplan step measured 45.07% utilization on a core of
3,116.6 x 2,084.5 um. After global placement clk_core was at -2.22 ns,
and after the resizer and detailed placement at -0.29 ns, which is 2.4% of
the period and inside the 5% allowed at this stage::

    WNS clk_core -0.288
    WNS clk_ftx 1.636
    WNS clk_bcr0 34.822
    WNS clk_bcr1 34.801
    WNS hclk 2.286
    WNS clk_aon 231.607
    tns max -3.03

The remaining misses all run from the scoreboard's next-to-send indices
through the window compare and the scheduler's stream choice into the
descriptor port-1 address register and ``next_stream_q``. Pipelining the
per-stream ready vector ahead of the stream choice is the next RTL change,
and it has not been placed yet.
All 24 scan chains were stitched, the longest with 442 flops. The layout
picture in the README is this run's placed database.

cts-trials
----------

Clock-tree sessions in OpenROAD on two placed databases, to choose the
clk_core trunk. Each built the tree, legalized it and read the latest
clk_core arrival at ss_100C_1v60 with placement parasitics and the SDC's
derates. The first six ran on an earlier placement whose root gate was
still in the middle of the die, which adds about 0.9 ns of port wire and
gate slew to every figure. The last ran on the placement of route-b.

.. list-table::
   :header-rows: 1

   * - structure below the gate and root buffer
     - latest clk_core arrival (ns)
   * - four taps in the bank-pair channels, tree builder below each
     - 5.15
   * - two half-die buffers, tree builder below (leaves of 30, 100 um)
     - 4.89
   * - the same with leaves of 40 and 150 um
     - 4.85
   * - the same with a buffer every 1,000 um
     - 4.79
   * - the same with a buffer halfway down the trunk
     - 5.04
   * - one tree-builder root for the whole die
     - 5.51
   * - hand-built tree, three levels of equal-count groups (route-b placement)
     - 4.60

Each clkbuf_16 stage costs 0.3 to 0.6 ns at the slow corner, and the tree
builder puts five binary levels below each half's root. The hand-built
tree had fewer levels but loads of up to 0.48 pF per buffer, so it gained
nothing. We kept the two half-die buffers with the tree builder below
them. In the flow (route-b) the mean clk_core arrival at the slow corner
was 4.30 ns, against the 3.5 ns insertion limit. The plan's estimate of
two leaf levels below the trunk does not hold for 7,200 sinks over a
3.1 x 2.1 mm core.

route-a
-------

The first global route, of a placement with the root gates in the middle
of the die, with layer adjustments of 0.45, 0.35, 0.15 and 0.35 on met1 to
met4. It did not converge::

    met1       Horizontal    1212278        621598          48.72%
    met4       Vertical       529134        302440          42.84%
    [INFO GRT-0101] Running extra iterations to remove overflow.

After 90 extra iterations 393 GCells still overflowed (488 tracks), nearly
all between x = 1,250 and 2,000 um just above the south row, at the mouth
of its centre gap, where the transmit FIFOs and the read faces of the two
inner south macros meet the routes to the south pins. The run was stopped.
Fix: the adjustments went to 0.30, 0.20, 0.10 and 0.20, which keep back
less than the grid and pins already take.

route-b
-------

The same configuration as route-final, placed from the working tree before
it was committed. With the adjustments of 0.30, 0.20, 0.10 and 0.20 its
global route had no overflow, with 18.6% of the tracks used::

    met1            807104        171387           21.23%             0 /  0 /  0
    Total          2721591        506829           18.62%             0 /  0 /  0

Detailed routing had 28,354 markers after three passes, most of them met1
shorts, and it was stopped there so that route-final, built from the
committed files, had the machine. A trial with 0.50 on met1 left 30 tracks
of overflow after 30 extra iterations and was not used.

route-final
-----------

The run of ``make final`` from the committed files, and the whole sign-off
run on it (``signoff run signoff/lpm_rtb.toml``).

- Synthesis: 41,023 cells, 417,211 um2 of standard cells. The floorplan
  measured 45.06% of a 6,400,714 um2 core, on a 3,120.6 x 2,087.2 um die.
- Placement: 24 scan chains of at most 452 flops, scan_en through 312
  buffers, 196 SRAM pin-driver chains. The flow's last slack was -0.002 ns.
- Clock tree: the flow's mean clk_core arrival at the slow corner was
  4.15 ns, and 20 clkbuf_4 delayed the two ungated sinks to it. Repair after
  the tree left setup at +0.046 ns and hold at +0.05 ns with 122 hold
  buffers.
- Global route: no overflow, 18.65% of the tracks used, setup +0.021 ns
  after repair.
- Detailed route: 58 minutes and seven passes to no marker (49,030, 29,218,
  28,851, 5,197, 541, 32, 0), then two rounds of antenna repair, each
  routed again to no marker, left no antenna violation.

The whole sign-off run took 39 minutes and ended SIGNOFF FAIL, with 26
checks passed and three failed::

    FAIL  electrical   6 of 19 items passed, 344 s
    FAIL  slack        41 of 45 items passed, 345 s
        fail setup/func/ss_100C_1v60: -0.63441 ns (at least 0), u_core.u_scoreboard.exhausted[0]$_DFFE_PN0P_/Q
             to u_core.g_scheduler[1].u_scheduler.next_seq_q[1]$_DFFE_PN0P_/D; 46 of 24268 endpoints miss
        fail hold/shift/ss_100C_1v60: -1.3522 ns (at least 0), ... u_ftx_setting.request_q ... to ... u_sync_request.meta_q
    FAIL  clocks       36 of 40 items passed, 598 s
    PASS  drc          3 of 3 items passed, 2314 s
    SIGNOFF FAIL lpm_rtb (not signed off): 26 passed; failed: slack, clocks, electrical

DRC, LVS, routing, antennas, the grid, IR drop (0.040%), equivalence, the
RTL match, structure, crossings, the gate-level bench, coverage and mutants
passed. The misses and their causes:

- Setup at ss: the flow's own extraction gave +0.02 ns after global route,
  against -0.634 ns on sign-off's maximum-RC parasitics. The next step is a
  repair round on the routed database with sign-off's parasitics.
- Hold in shift mode: every failing path ran between two clocks into a
  synchronizer or held data. The shift SDC timed those crossings as
  synchronous, and the flow repairs hold only with its own SDC, where they
  carry the crossing exceptions. Each chain holds one domain, so the shift
  SDC now takes the same exceptions. A timing-only run after the change
  gave hold at least +0.011 ns in both modes at every corner.
- Electrical: test_mode reaches the ftx gates' SCE pins unbuffered (5.94 ns
  of slew at ss), because the flow holds it by case analysis, and 102 pins
  break Liberty's capacitance limit at ss, the SRAM dout1 pins (27.56 fF)
  and capture registers among them. Of the 196 SRAM address and mask pins,
  195 meet 40 ps at ss and wmask0[3] of bank 0 hi has 41.0 ps.
- Clocks: the 80 ftx_data port registers sit 0.78 ns from the clk_ftx mean,
  and 538 clock pins have more than 150 ps of slew at typical.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass: 45.06%, 24 chains of at most 452 flops
   * - ``make scan-shift``
     - pass: every chain shifts its pattern, no reset or set pin moves
   * - ``make stop-restart-netlist``
     - pass: 10 sleep/wake cycles, 371 packets, no short pulse
   * - ``make xstate-netlist``
     - pass
   * - ``make clock-tree-check``
     - fail: clk_core 4.80 ns insertion and 1.46 ns skew at ss, clk_ftx
       4.08 and 1.69 ns, hclk skew 0.96 ns
   * - ``make idle-power``
     - pass: 6.15% (4.91 mW against 79.87 mW of standard cells at tt)

The clock check reads the flow's own extraction (6_final.spef, nominal
RC) at both corners, not sign-off's.
