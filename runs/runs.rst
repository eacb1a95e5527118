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
   * - closing
     - 5943077 (RTL f3ad0a1)
     - ECO stage, routed; sign-off run on it
     - +0.389 (sign-off, ECO layout; +0.27 before the ECO)
     - 0.00
     - met, +0.018 (sign-off); -0.01 at ff before the ECO
     - 0
     - kit deck: clean; 75 clock nets open; about 3,200 router markers after the ECO's antenna rounds
     - 0.42 (synthesis), 0.60 routed
     - `closing`_
   * - closing-2
     - ea43d8f (flow 5943077 to the route, RTL f3ad0a1)
     - ECO stage with port buffers and electrical rounds; sign-off run on it
     - -0.352 (sign-off, ECO layout, 1 endpoint; +0.27 before the ECO)
     - -0.35
     - met, +0.046 (sign-off)
     - 0
     - kit deck: clean; no open; 1 net over the antenna ratio
     - 0.42 (synthesis), 0.60 routed
     - `closing-2`_
   * - closing-3
     - f60d35a (flow 5943077 to the route, RTL f3ad0a1)
     - ECO stage with long-route buffers and a balance per extraction, running at this record's commit
     - +0.423 (ECO's own extraction, second electrical round)
     - 
     - +0.050 (same)
     - 0
     - ECO first route, antenna rounds and first electrical round routed clean; stopped in the second electrical round
     - 0.42 (synthesis)
     - `closing-3`_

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

cts-scripted
------------

Trials of the scripted clock trees (flow/clock_tree.tcl) at the clock-tree
stage, each an ORFS clock-tree step on a placed database with the tree built
in the hook after the tree builder. Arrivals are the late rising-edge
arrivals at the register and SRAM clock pins at ss_100C_1v60 with the SDC's
derates, from the placement estimate (OpenROAD ``estimate_parasitics
-placement`` written out as SPEF) with the slow corner's maximum-RC wire
values, read by ``make clock-tree-check`` and by a per-pin listing. The
ungated synchronizer chains are left out of the gated spread below.

The first four trials ran on the placement of route-final with the
platform's single set of wire values, before the per-corner RC file:

.. list-table::
   :header-rows: 1

   * - structure
     - clk_core latest (ns)
   * - inverters, leaves to 0.12 pF, levels to 0.30 to 0.50 pF, no merging
       of stray groups (10 levels with the root)
     - 4.19
   * - the same with stray groups merged (8 levels)
     - 3.73
   * - the same, leaves to 0.18 pF
     - 3.75
   * - clkbuf_16 above inverter leaves
     - 4.60
   * - clkbuf_16 above two inverter levels
     - 5.00

On the placement of the closing run, with the per-corner RC and the sizing
of each level's drivers to a common delay, two structures were compared:

.. list-table::
   :header-rows: 1

   * - structure
     - clk_core gated sinks (ns)
     - skew
     - clk_ftx
     - hclk
   * - inverter tree, 7 levels and a clkinv_16 root (the flow's)
     - 3.43 to 4.18 (mean 3.81)
     - 0.75
     - 2.18 to 2.50
     - 1.82 to 2.00
   * - clkbuf_16 above inverter leaves, 6 levels (``LPM_TREE_MASTERS``)
     - 3.79 to 4.25 (mean 4.12)
     - 0.45
     - 2.32 to 2.70
     - 1.88 to 2.27

A clkbuf_16 stage costs about 0.2 ns more than a clkinv_16 stage at the
same load, which the one level that its lighter input saves does not repay.
The inverter tree is the earlier one, and its wider spread comes from the
upper levels, where one branch reaches the far SRAM clock pins of the
north-east and south-west macros. The ECO stage balances it (``make eco``,
flow/clock_balance.tcl): on this estimate, removing one clkbuf_4 of the
clk_core chain and three of the clk_ftx chain brought the ungated sinks from
4.13 to 3.88 ns and from 3.10 to 2.41 ns, and two passes that give a
smaller clkinv to each driver whose branch arrives more than 0.15 ns ahead
of the median (34 of 600 drivers) brought the clk_core spread to 3.58 to
4.18 ns (0.60 ns). Making late branches' drivers larger was tried and
made the spread wider (0.84 ns), since a larger inverter loads its parent
and delays its siblings, so late branches are left as they are.

Together with route-final's structure (a clkbuf_16 trunk with the tree
builder's clkbuf_16 levels below it, 4.80 ns on sign-off's extraction of
the final layout and 4.15 ns mean in the flow's estimate), three structures
miss the 3.5 ns insertion limit of clk_core. The stage that limits them is
the distribution from the gate at the north edge across the 3.1 x 2.1 mm
core: four levels of long wire with a fan-out of two or three cost 1.9 to
2.3 ns, and the gate 0.5 ns. clk_ftx meets its 3.5 ns with all of them but
route-final's.

eco-trial
---------

The ECO stage (flow/eco.tcl, ahead of fill in an ECO folder) was first run
on a copy of route-final's routed database, with the per-corner extraction
that the new final report writes (maximum rules at slow, minimum at fast).
The flow's figure before repair equalled sign-off's: setup -0.634 ns at
slow, hold -0.001 ns at fast. repair_design fixed 80 capacitance and 5
fan-out faults (230 cells resized, 148 buffers), repair_timing resized 14
cells for setup and added 36 hold buffers, and 706 nets changed.

Routing the changes went wrong twice:

- The detailed router stopped in its pin access step (DRT-1231) on a reset
  pin of an untouched register beside a changed cell. Taking off the wires
  of every net around that pin and routing again got past it.
- Once past it, the router left 2,506 shorts and spacing faults between new
  or moved cells and the wires of untouched nets over them, which it does
  not reroute (12,499 markers in the first pass, 2,506 from the fifth on).

Both have the same cause, so the stage now takes the wires off every net on
a new, resized or moved cell or on a cell within 5 um of one (on this
database 532 cells, 6,105 around them, 8,616 wires), and reroutes in up to
three rounds the nets that the router's report still names. The second
trial routed to no marker in one router run (39,543, 11,971, 9,936, ...,
30, 0 markers by pass), then needed antenna repair on 46 nets and another
route.

closing
-------

``make signoff`` in a fresh clone with an empty build folder, flow at
commit 5943077 (RTL f3ad0a1). Synthesis, floorplan, placement and the
clock-tree step ran from f8c1c04, whose flow files for those stages equal
5943077's. Global route first stopped on a held net (antenna repair could not put a
diode on the test_mode centre net, ODB-0373) and ran again from the tree
step's database after the fix of 79a9ab8; the ECO stage ran from 5943077,
after a first start on 20b43a8 was stopped for the balance rule of
5943077.

- Floorplan hooks: 196 SRAM address and mask driver chains (the farthest
  last stage 26.9 um from its pin), 279 SRAM read data drivers (at most
  13.1 um away), root gates 11.5 to 14.2 um from their pins, test_mode
  through a pin driver, a centre driver and a buf_4 at each root gate.
- Clock trees: clk_core 474 leaves and 7 levels below a clkinv_16 root;
  clk_ftx 22 and 25 leaves below each gate; hclk 73 leaves. The ungated
  chains took 18 and 9 clkbuf_4. After the tree, setup +0.01 ns and hold
  +0.05 ns on the placement estimate with the per-corner RC.
- Global route: no overflow, 18.92% of the tracks used (met1 20.7%, met2
  20.5%, met3 20.0%, met4 9.9%).
- Detailed route: 1 hour 38 minutes, 49,249, 29,685, 28,099, 4,586, 345, 43,
  5, 5 and 0 markers by pass, then two rounds of antenna repair, each routed
  again to no marker.
- Final report, with the slow corner extracted with the kit's maximum rules
  and the fast corner with its minimum rules (flow/final_extraction.tcl):
  every setup group met at slow (clk_core +0.27 ns, hclk +0.67 ns, clk_ftx
  +2.19 ns, crossings +0.71 ns), every hold group met at fast but clk_core,
  at -0.01 ns. Route-final's setup miss of -0.634 ns on sign-off's
  parasitics is gone at its cause: repair now sees the slow corner's
  maximum RC from placement on.

The project's clock-tree check on that layout (maximum RC at ss, minimum at
ff, both modes):

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 arrivals (ns)
     - skew at ss
     - skew at ff
   * - clk_core
     - 3.48 to 4.42
     - 0.94
     - 0.37
   * - clk_ftx
     - 2.12 to 3.14
     - 1.02
     - 0.44
   * - hclk
     - 1.66 to 1.88
     - 0.22
     - 0.08
   * - clk_bcr0, clk_bcr1, clk_aon
     - 2.33 to 3.10
     - 0.08, 0.10, 0.03
     - 0.04, 0.05, 0.02

The extraction gives larger tree delays than the placement estimate (4.42
against 4.18 ns latest on clk_core), as the tree review found, and the two
clk_ftx trees, which differ by one level, land 0.7 ns apart. The ECO stage's
clock balance, run on this extraction in a separate session before it ran
in the flow, gave clk_core 3.94 to 4.39 ns (0.45 ns), clk_ftx 2.63 to 3.14
ns (0.51 ns) and hclk 0.22 ns, with 9 slow leaves split, 143 drivers made
smaller and 92 clkbuf_4 delays.

The ECO stage then repaired on the extraction (setup +0.265 ns and hold
-0.010 ns before), split 9 slow clock leaves, made 82 tree drivers smaller,
put 149 clkbuf_4 delays ahead of early branches, took one clkbuf_4 off the
clk_ftx chain, took the wires off 5,757 nets around 378 changed cells, and
routed to no marker. The first antenna repair's diodes then left 3,200
shorts and spacing faults under untouched wires, which the stage's
unrouting rounds, run only after the first route and not after antenna
repair, did not reach; the stage ended with a warning that the router's
report still named 1,352 nets. ORFS's make then stopped on a log file that
the interrupted first start of the step had moved, after the database was
written, so fill, the final report, the GDS, the sign-off run and the own
checks were run by hand with the commands of make signoff.

The flow's final report on the ECO layout (maximum rules at slow, minimum
at fast) met every group: setup at ss clk_core +0.39 ns, hclk +0.69 ns,
clk_ftx +2.44 ns, crossings +0.74 ns; hold at ff clk_core +0.02 ns,
recovery +0.02 ns, clk_ftx +0.12 ns. The project's clock-tree check on it
(func mode, the same extraction):

.. list-table::
   :header-rows: 1

   * - clock
     - ss arrivals (ns)
     - skew at ss
     - skew at ff
   * - clk_core
     - 3.98 to 4.57
     - 0.59
     - 0.26
   * - clk_ftx
     - 2.53 to 3.11
     - 0.58
     - 0.22
   * - hclk
     - 1.66 to 1.88
     - 0.22
     - 0.08
   * - clk_bcr0, clk_bcr1, clk_aon
     - 2.33 to 3.11
     - 0.12, 0.11, 0.03
     - 0.06, 0.05, 0.02

It fails on its first item all the same, because 75 loaded nets have no
parasitics: 75 of the 158 nets that the clock balance created stayed
unrouted. They were made before the stage's incremental global route
started, so they got no route guide. The stage now starts that route first
(9e10492), which has not run.

The whole sign-off run on the ECO layout, in both modes at every corner::

    PASS  slack        45 of 45 items passed, 368 s
    PASS  clocks       40 of 40 items passed, 624 s
    FAIL  parasitics   0 of 3 items passed, 352 s
        fail ss_100C_1v60: 75 of 45397 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  antenna      0 of 1 items passed, 352 s
        fail nets: 2 nets break an antenna rule: u_core.u_buffer.capture_q[165] on met3 (ratio 620.43,
             at most 400.00), u_core.u_buffer.g_bank[3].read_data_lo[30] on met3 (ratio 1101.84, at most 400.00)
    FAIL  electrical   14 of 19 items passed, 352 s
        fail slew/func/ss_100C_1v60: 429 pins over; worst wire3594/A 2.45 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst clk_aon 463 fF (at most 353.4)
        fail port_buffers: 27 ports meet logic with no buffer or pad between: scan_in[13], ...
    FAIL  routing      5 of 6 items passed, 785 s
        fail opens: 75 of 45703 signal nets open: clk_tree_delay_126_net ...
    FAIL  lvs          10 of 11 items passed, 1454 s
        fail opens: 75 opens: clk_leaf_split_4_net is in 16 pieces, ...
    PASS  drc          3 of 3 items passed, 2438 s
    FAIL  record       15 of 17 items passed, 0 s
        fail excepted_endpoints: 12944, recorded as 13612 (within 0.02)
        fail setup_slack_ns: 0.38888, recorded as -0.63441 (within 0.24)
    SIGNOFF FAIL lpm_rtb (not signed off): 24 passed; failed: routing, antenna, lvs, parasitics, electrical, record

Every other check passed: design, size, structure, bench, equivalence,
crossings, coverage, placement, gate-level bench, grid, mutants (29 of 30
and 19 of 20), corners, macros, power (154.06 mW), exceptions, constrained,
SDC, IR, the RTL match, goals and the kit's DRC deck. The router's markers
that the ECO left are not faults of the GDS that the deck sees. The record
check failed because runs/signoff.csv held route-final's figures. A second
whole run with ``--record`` on the same layout ended the same way but for
record (24 passed; routing, antenna, LVS, parasitics and electrical
failed) and renewed runs/signoff.csv.

Before and after, by class:

.. list-table::
   :header-rows: 1

   * - class
     - route-final
     - closing (ECO layout)
   * - setup at ss
     - -0.634 ns, 46 endpoints
     - met in both modes
   * - hold at ff, shift hold
     - met in func; -1.35 ns in shift before the shift SDC fix
     - met in both modes
   * - clock port skew and clock-pin slew
     - clk_ftx 0.78 ns, hclk 0.74 ns, 538 pins over 150 ps
     - met
   * - skew (own check, ss)
     - clk_core 1.46, clk_ftx 1.69, hclk 0.96 ns
     - clk_core 0.59, clk_ftx 0.58, hclk 0.22 ns
   * - clk_core insertion (own check, ss)
     - 4.80 ns
     - 4.57 ns
   * - slew and capacitance at ss
     - 757 pins over slew, 102 over capacitance
     - 429 over slew, 2 over capacitance
   * - routing, LVS
     - clean
     - 75 open clock nets
   * - antennas
     - clean
     - 2 nets

A repair of this layout in a separate ECO folder (all reported nets
unrouted, a full global route, detailed route) stopped in pin access
(DRT-1231) after 11 minutes and was not continued.

The own checks on the ECO layout: check-floorplan, scan-shift, stop-restart
on the RTL (23 checks, with gated pulses in sleep counted) and on the final
netlist, xstate-netlist, power-activity, views and check-views passed.
On sign-off's extraction, ``make clock-tree-check`` read clk_core 3.98 to
4.58 ns (0.59 ns of skew), clk_ftx 2.53 to 3.11 ns (0.58 ns) and hclk 0.22
ns at ss in both modes, at most 0.26 ns of skew at ff, and ``make
idle-power`` read idle standard-cell power at 6.80% of full load at ss
(4.22 mW against 62.00 mW) and 6.20% at tt. Both fail on their first item,
the 75 loaded nets without parasitics, and the clock-tree check also on
clk_core insertion.

closing-2
---------

``make signoff`` in a fresh clone with an empty build folder, started at
a1eed2b at 17:50. The flow files up to the routed database equal those of
5943077, and the routed database came out byte for byte equal to the
closing run's (8 threads), as did the final report before the ECO. Before
the ECO stage began, the clone took ea43d8f (flow/eco.tcl and the new
flow/port_buffers.tcl only), and later 76e2c96 (the Makefile's sign-off
recipe and the specification). When make reached its sign-off step it was
stopped and ``make signoff`` started again, so that the own checks ran
beside the sign-off command as 76e2c96 has it; make found every stage up to
date and ran only the sign-off step.

The ECO stage (2 hours 5 minutes at 8 threads)::

    ECO before: setup 0.265 ns, hold -0.010 ns
    ECO: 27 data ports buffered
    ECO: clock port clk_aon, loads 2033 um away, 3 clkbuf_16 repeaters
    9 clock leaf nets over 0.22 ns of slew at the slow corner, 9 split
    Found 131 slew violations. Inserted 48 buffers in 84 nets.
    ECO: 408 cells new, resized or moved, 3815 cells around them, 5806 wires taken off
    antenna round 1: 26 nets, 84 diodes; round 2: 3 nets, 8 diodes
    ECO electrical_1: setup 0.375 ns, hold 0.004 ns
    Found 217 slew violations. Inserted 52 buffers in 78 nets.
    ECO: electrical round 1, 704 nets changed; antenna: 16 nets, 42 diodes
    ECO electrical_2: setup -1.176 ns, hold 0.052 ns
    Found 50 slew violations. Inserted 14 buffers in 43 nets.
    ECO: electrical round 2, 68 nets changed; antenna: 3 nets, 7 diodes

The antenna rounds with one repair iteration and unrouting around the new
diodes put 141 diodes in all, against over 750 in the closing run, and
each round routed clean. The first electrical round's repair made the
second's setup miss: it estimates the nets that it makes from wire load
models (EST-0027: the read extraction leaves no placement estimate), that
is with no wire, and chose clkbuf_1 for nets that routed to 170 to 220 fF;
legalization with every unchanged cell locked also moved one new buffer
203 um. The second round mended that path on its estimate, but its own
clkbuf_1 buffers did the same again, and the stage does not extract after
its last round. The flow's final report on the ECO layout: setup at ss
clk_core -0.35 ns (capture_q[140], behind wire3683, a clkbuf_1 driving
220 fF at 4.05 ns of slew), hclk +0.68, clk_ftx +2.47, crossings +0.74;
hold at ff clk_core +0.05, clk_ftx +0.12, every other group above +0.15.

The whole sign-off run on the ECO layout, both modes, every corner::

    OPEN  antenna      0 of 1 items passed, 482 s
        fail nets: 1 nets break an antenna rule: core_status[233] on met1 at
             u_regs.u_core_snapshot.hold_q[181]$_DFFE_PP_/SCD (ratio 512.81, at most 400.00)
    FAIL  parasitics   3 of 4 items passed, 720 s
        fail pending/*: nothing fails under the pending row lpm_rtb:parasitics:*: remove the row
    OPEN  electrical   7 of 19 items passed, 720 s
        fail slew/func/ss_100C_1v60: 191 pins over; worst ANTENNA_1123/DIODE 4.068 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire3683/X 219.7 fF (at most 81.49)
        fail slew/func/tt_025C_1v80: 11 pins over; fail slew/func/ff_n40C_1v95: 8 pins over
        (the same in shift mode; capacitance also at tt and ff on wire3683/X)
    FAIL  slack        44 of 45 items passed, 727 s
        fail setup/func/ss_100C_1v60: -0.35184 ns (at least 0), u_core.u_buffer.g_bank[2].u_lo.u_sram/dout1[12]
             to u_core.u_buffer.capture_q[140]$_DFFE_PN0P_/D; 1 of 23934 endpoints miss
    PASS  clocks       40 of 40 items passed, 1054 s
    FAIL  routing      6 of 7 items passed, 1269 s
        fail pending/opens: nothing fails under the pending row lpm_rtb:routing:opens: remove the row
    FAIL  lvs          11 of 12 items passed, 1908 s
        fail pending/opens: nothing fails under the pending row lpm_rtb:lvs:opens: remove the row
    PASS  drc          3 of 3 items passed, 3127 s
    FAIL  record       16 of 17 items passed, 0 s
        fail setup_slack_ns: -0.35184, recorded as 0.38888 (within 0.24)
    figures: ... power_mw=154.19 setup_slack_ns=-0.35184 hold_slack_ns=0.045953 timed_endpoints=57329
             exceptions=14 excepted_endpoints=12944
    SIGNOFF FAIL lpm_rtb (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, record;
             open: antenna, electrical

Routing, LVS and parasitics are now clean: they fail only because their
pending rows, written for the closing run's 75 unrouted clock nets, have
nothing left to cover, and the rows are removed. The port buffers item of
electrical passes (the 27 scan ports), and the clk_aon port net meets its
capacitance limit. Of the 191 slew pins at ss, 3 nets lie behind the
electrical rounds' clkbuf_1 buffers (wire3683, wire3687, wire3688); 6 are
nets with 20 to 35 antenna diodes each (four read data nets of bank 2's hi
macro at about 1.8 ns, and the two transmitter word nets that route 630 um
behind buf_16 repeaters), and 4 are other long nets. On those 10 nets
the real sinks break the limit as well as the diodes (read from the same
extraction in a separate OpenSTA session: 1.68 ns at word_q[24] of link 1's
transmitter behind a buf_16, 1.73 ns at a mux input behind a bank 2 read
data buf_8), so repair saw them. The likely reason that it left them, not
confirmed, is that it estimates the nets that it would make with no wire. Every other check
passed: lock, design, size, structure, bench, equivalence, crossings,
coverage, gate-level bench, grid, placement, mutants (29 of 30, 19 of 20),
macros, power (154.19 mW), corners, exceptions, clocks, constrained, SDC,
IR, RTL, goals and the kit's DRC deck. runs/signoff.csv was not renewed:
it keeps the closing run's figures, so record fails on setup slack.

Own checks (make signoff's logs): check-floorplan, scan-shift,
stop-restart, stop-restart-netlist, xstate-netlist, power-activity, views
and check-views passed, beside the sign-off command. On sign-off's
extraction, with every loaded net annotated, ``make idle-power`` passed
(6.82% of full load at ss, 4.234 mW against 62.105 mW; 6.21% at tt) and
``make clock-tree-check`` failed on clk_core at ss in both modes: 3.974 to
4.608 ns, so 4.61 ns of insertion against 3.5 and 0.634 ns of skew against
0.6. clk_ftx read 2.549 to 3.135 ns (0.586), hclk 0.226, clk_bcr0 0.089,
clk_bcr1 0.085 and clk_aon 0.029 ns (2.538 to 2.567 ns with its
repeaters); at ff at most 0.273 ns. The balance ran before the electrical
rounds; how their repairs moved clk_core's early end was not traced. The whole make took 5
hours 29 minutes (17:50 to 23:19).

After this run the ECO stage was changed: its repairs may not use buf_1,
buf_2, clkbuf_1 or clkbuf_2 for new buffers, and legalization was to leave
the cells within 10 um of a new or resized cell free to give way. A trial
of that stage on the same routed database at 6 threads (22:04 to 00:10)
routed its first repair and both antenna rounds clean (28 and 4 nets, 95
and 7 diodes) and read setup +0.382 ns and hold +0.010 ns at its first
extraction, with 151 electrical violators against closing-2's 185. The
pre-route repair's new buffer still moved 203 um, so the free neighbours
did not shorten that move, and in the first electrical round legalization
handled 50,151 cells and the incremental global route then stopped on
congestion (GRT-0232). The free neighbours were taken back; the buffer
sizes stay and have not run past the first electrical round.

closing-3
---------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder, started at fbdecb6 at 00:47. The flow to the routed database
is that of 5943077 again, and the clone took each ECO change below before
the stage ran, with the bench's new start-up check (01f843c). The flow
reached the ECO stage at 03:07.

What closing-2 left, read on its layout in OpenSTA sessions with sign-off's
extraction:

- The 10 long nets over slew route far round the macros. net655 has 584 um
  between its pins (a buf_8 at 1,910, 587 um driving a buf_8 at 1,798,
  119 um, across bank 3's lo macro) and 417 fF (174 fF to ground, 243 fF
  coupling) and 3.3 kohm extracted, about 2 mm of wire. With the placement
  estimate in place of the extraction, 5 nets read over the limit: the 3
  behind clkbuf_1 buffers and 2 that the extraction finds within it. Repair
  buffers a net along its Steiner tree, so it saw no cause on the others.
- The clk_core skew of 0.634 ns came from the balance itself. Its latest
  sink, a transmit FIFO flop of link 1 at 3.821 ns before the ECO, ended at
  4.608 ns behind four clkbuf_4 that three passes had stacked on its
  branch (clk_tree_delay_1 at level 5, 122 at level 1, 31 and 137 at the
  leaf). A pass read arrivals after inserting delays, when the changed
  parent nets had lost their extracted parasitics and read early.

The ECO stage changed at those causes (f6dd8a6 to f60d35a):

- flow/long_routes.tcl reads each net's detailed route from the database
  and, on every net over 1.2 ns of slew at ss whose route to its latest
  load runs 1 mm or more, puts a buf_8 halfway along that route, outside
  the macros, driving the loads beyond that point. It runs before the first
  repair (33 nets here) and in each electrical round.
- The balance steps driver sizes down on live arrivals, since a smaller
  driver keeps its nets' parasitics, then decides every delay on one
  reading, with no delay below another in the same pass. One pass runs on
  each extraction, at the start (48 size steps and 34 delays on clk_core)
  and in each electrical round.
- New buffers are buf_4 or larger, and the antenna rounds are checked again
  after the last electrical round.

Three trials of the changed stage on closing-2's routed database (6 and 7
threads, 01:21 to 03:45) and this run's first start of it (8 threads) each
stopped in their first route on one pin::

    [ERROR DRT-1231] Pin u_core.g_scheduler\[0\].u_scheduler.current_address_q\[4\]$_DFFE_PN0P_/RESET_B does not have access point
    [INFO FLW-0993] ECO: 55 wires taken off around u_core.g_scheduler\[0\].u_scheduler.current_address_q\[4\]$_DFFE_PN0P_/RESET_B

The stage then routes again in the same session, and that route started
from the stopped attempt's wires: closing-2's first route went 29,468,
9,563, 7,925, 1,214, 146, 7 and 0 violations, while the trials' went from
about 44,000 to 25,000, and the first trial's stayed at 18,230 from its
sixth iteration to its 64th. The trials differed in the long-route split
(from 300 um or from 1 mm, with insert_buffer or in the database) and in
the buffer sizes, and all stopped on the same pin. On the legalized layout
no cell near that flop was new, resized or moved: the flop's scan enable
net had lost its wires because a changed nor4 cell sat within 5 um of
another cell on that net, and the flop's reset net had kept its route. A site of padding
around moved cells (the second start, 03:48) did not change the stop, and
the third start failed at once on the padding's instance names
(STA-0127). From f60d35a a flop with a pin on a net to be routed also loses
the wires of its reset and set nets. The fourth start (04:50) took 73 such
nets off and its first route went on past that pin::

    ECO: 301 new or resized cells to legalize
    ECO: 301 cells new, resized or moved, 2939 cells around them, 4705 wires taken off
    ECO: 682 nets changed or new
    ECO: 73 reset and set nets beside pins to be routed taken off
    Number of violations = 27517.

That route reached 0 violations, and the antenna rounds took 51 nets
(124 diodes) and then 3 (5 diodes), each routed clean. The first electrical
round read the routed layout on the ECO's own extraction::

    ECO before: setup 0.265 ns, hold -0.010 ns
    ECO electrical_1: setup 0.376 ns, hold 0.046 ns
    131 pins over a slew or capacitance limit (worst 1.80 ns against 1.5, at antenna diodes)
    core: latest 4.394 ns, of 600 drivers ahead of 3.944 ns 0 size steps down and 0 delayed by a clkbuf_4
    ftx1: latest 3.167 ns, of 38 drivers ahead of 2.717 ns 4 size steps down and 11 delayed by a clkbuf_4
    ECO: 199 nets over 1.2 ns of slew at the slow corner, 7 split on their routes
    Found 203 slew violations. Inserted 44 buffers in 60 nets.
    ECO: electrical round 1, 725 nets changed

The first balance pass left no clk_core branch more than 0.45 ns ahead of
its latest sink, so the second did nothing there. The round routed clean,
and its antenna round took 20 nets (41 diodes). The second electrical
round read::

    ECO electrical_2: setup 0.423 ns, hold 0.050 ns
    107 pins over a slew or capacitance limit, 100 of them antenna diodes (worst 1.81 ns)
    ECO: 30 nets over 1.2 ns of slew at the slow corner, 3 split on their routes
    Found 28 slew violations. Inserted 6 buffers in 21 nets.
    ECO: electrical round 2, 48 nets changed

So the diode-laden nets over slew are still there after a round, at about
1.8 ns. The run was routing its second electrical round at 06:35, and the
session ended before its sign-off step. None of its figures stand in the
README.

The cause was read afterwards on closing-3's routed database. The 100
diode pins lie on four read data nets of bank 2 (read_data_hi[5] has 33
diodes and one mux input, 2.5 mm of route where its pins are 630 um
apart, and 463 fF and 3.8 kohm extracted). The split looked each net up by
the timer's name, in which the brackets are not escaped as they are in the
database, so every net with a bracketed name was skipped. The route graph
also lost loads where the router joins two wires only through a pin's
shapes, as it does along a row of diodes (read_data_hi[12] and net660
reached no load). From f99c611 the split takes the database net from the
timer's object, joins the nodes on each pin, leaves loads on dont_touch
cells on the driver's net, and the stage runs up to three electrical
rounds. On closing-3's routed database the first split then takes 75 nets,
against 33.

workload-seeds
--------------

``test=workload`` on the bench of commit b510727 (the bench takes
``+seed=N``), RTL f3ad0a1. The measuring window starts 3,000 core cycles
after the rings first fill and lasts at least 24,000 core cycles, and is
extended, up to 72,000, until the backlog is within 2 words of its value at
the start. The figure is ingress words per 1,000 core cycles.

.. list-table::
   :header-rows: 1

   * - seed
     - figure
   * - bench's own
     - 899.958
   * - 1, 2, 3, 4
     - 899.926, 900.083, 900.000, 900.093
   * - 5, 6, 7, 8
     - 900.115, 900.132, 899.909, 899.922
   * - 9, 10, 11, 12
     - 899.911, 900.103, 899.908, 900.091
   * - 13 to 40 (bench before the round-robin checks)
     - 899.900 to 900.146

Every seed rounds to 900, the target, with no idle or pad word. The links
carry 900.02 words per 1,000 core cycles at full rate, and the window's
tolerance of 2 words moves the figure by about 0.1. The figure of 899 that
some seeds gave on an earlier bench did not recur on this one.

exceptions
----------

The func and shift constraints hold 14 exception commands, counting each
command once where a loop repeats it and counting the crossing file once,
although both modes read it. We counted what each covers in OpenSTA
(OpenROAD 26Q2) on the final database of run route-final, with sign-off's
ss_100C_1v60 extraction, the ss standard-cell library and the typical SRAM
views, clocks propagated after ``set ::clock_tree_built 1``. An endpoint is
covered when at least one path that the exception names ends at it
(``find_timing_paths -from/-to`` with one path per endpoint). Setup and hold
are counted apart, and every instance of a loop is counted on its own, so an
endpoint reached from two clocks counts twice.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 10 10

   * - exception
     - serves
     - reason
     - endpoints before (setup + hold)
     - endpoints after
   * - func: ``set_case_analysis 0 test_mode``
     - test_mode
     - functional mode opens no root gate and bypasses no reset
       synchronizer (specification, Modes and test, Resets)
     - 0 + 0
     - 0 + 0
   * - func: ``set_case_analysis 0 scan_en``
     - scan_en
     - every scan flop takes its functional input (specification, Modes
       and test)
     - 0 + 0
     - 0 + 0
   * - func: ``set_max_delay -ignore_clock_latency 20.0 -from scan_in``
     - scan_in, one bound per chain
     - scan_in has a budget only in shift mode (interface, Ports), so in
       func mode its path to the first flop of a chain is bounded by the
       shift budget
     - 358 + 0
     - 24 + 0
   * - func: ``set_false_path -hold -from scan_in``
     - scan_in, one per chain
     - scan_in is static in func mode (interface, Ports)
     - 0 + 358
     - 0 + 24
   * - func: ``set_max_delay -ignore_clock_latency 250.0 -from seq_lock -to clk_aon``
     - seq_lock into the sequencer's two-flop synchronizer
     - seq_lock has no clock and a 250 ns budget (interface, Ports;
       specification, Training and rate)
     - 2 + 0
     - 2 + 0
   * - func: ``set_false_path -hold -from seq_lock``
     - seq_lock
     - asynchronous input (interface, Ports)
     - 0 + 2
     - 0 + 2
   * - func: ``set_max_delay -ignore_clock_latency PERIOD -from por_n -to CLOCK``, six clocks
     - por_n into the reset and gate-enable synchronizers
     - por_n asserts every domain asynchronously and each domain deasserts
       through its own synchronizer (specification, Resets)
     - 22 + 0
     - 22 + 0
   * - func: ``set_false_path -hold -from por_n -to CLOCK``, six clocks
     - por_n
     - no removal check on an asynchronous assertion (specification, Resets)
     - 0 + 22
     - 0 + 22
   * - func: ``set_max_delay -ignore_clock_latency MIN_PERIOD -from CLOCK -to CLOCK``, 21 pairs
     - every crossing between two clocks
     - all clocks are asynchronous, and every crossing is a two-flop
       synchronizer, a Gray pointer or held data (specification, Clocks,
       Register crossings)
     - 922 + 0
     - 922 + 0
   * - func: ``set_false_path -hold -from CLOCK -to CLOCK``, 21 pairs
     - every crossing between two clocks
     - asynchronous clocks (specification, Clocks)
     - 0 + 922
     - 0 + 922
   * - shift: ``set_case_analysis 1 test_mode``
     - test_mode
     - root gates open and resets bypassed to por_n (specification, Modes
       and test, Resets)
     - 0 + 0
     - 0 + 0
   * - shift: ``set_case_analysis 1 scan_en``
     - scan_en
     - every scan flop takes its scan input (specification, Modes and test)
     - 0 + 0
     - 0 + 0
   * - shift: ``set_max_delay -ignore_clock_latency 30.0 -from por_n -to CLOCK``, six clocks
     - por_n through the synchronizer bypass to every reset and set pin
     - the tester holds por_n still while it shifts (specification, Resets,
       Modes and test)
     - 4,599 + 0
     - 4,599 + 0
   * - shift: ``set_false_path -hold -from por_n -to CLOCK``, six clocks
     - por_n
     - por_n is held still during shift (specification, Modes and test)
     - 0 + 4,599
     - 0 + 4,599
   * - shift: crossing file, ``set_max_delay`` (same command as in func)
     - every crossing between two clocks
     - each chain holds one domain, so no shift path crosses clocks
       (specification, Modes and test)
     - 903 + 0
     - 903 + 0
   * - shift: crossing file, ``set_false_path -hold`` (same command as in func)
     - every crossing between two clocks
     - as above
     - 0 + 903
     - 0 + 903
   * - total
     -
     -
     - 13,612
     - 12,944

The total before equals the excepted_endpoints figure that sign-off recorded
(13,612), so that figure is the sum of the path exceptions alone and the
case analyses add nothing to it. Freeing scan_en changes no endpoint count
in either mode. Freeing test_mode adds 5 timed endpoints in shift mode, and
in func mode it lets por_n reach 4,599 pins in place of 22. Counted once per endpoint,
the crossings cover 893 endpoints in func mode and 874 in shift mode,
because some synchronizers and capture registers are reached from two
clocks. In shift mode the aon to bcr0 and aon to bcr1 pairs match no path,
since test mode holds the sequencer's link resets inactive. Both pairs match
in func mode.

Scan inputs:

In func mode the scan_in bound had no ``-to``. Its 358 endpoints were the
24 first flops of the chains and 334 antenna diode pins on the nets from
scan_in to the chains, which a path delay without ``-to`` turns into
endpoints of their own. Both
scan_in commands now end at the clock of the chain, one pair per chain from
the scan domain table, as the shift constraints already do. The func count
of timed setup endpoints falls from 28,989 to 28,655, which is exactly the
334 diodes. The flow constraints set ``lpm_scan_free`` and never reach these
commands.

Every other exception covers only its own port or crossing. The crossing
endpoints are the first stages of the synchronizers, the capture registers
of held settings and snapshots, the transmitter's entry register, the
scoreboard's ACK FIFO read registers and the reset synchronizers of the link
domains. In func mode por_n reaches only the 22 reset pins of the reset and
gate-enable synchronizers.

Check after the change
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ns)
     - failing setup endpoints
     - worst hold (ns)
     - failing hold endpoints
     - unconstrained endpoints
   * - func, ss_100C_1v60, before
     - -0.634
     - 46
     - +0.233
     - 0
     - 0
   * - func, ss_100C_1v60, after
     - -0.634
     - 46, the same pins
     - +0.233
     - 0
     - 0
   * - func, ff_n40C_1v95, after
     - +3.337
     - 0
     - +0.012
     - 0
     - 0
   * - shift, ss_100C_1v60
     - +17.838
     - 0
     - +0.098
     - 0
     - 0
   * - shift, ff_n40C_1v95
     - +21.197
     - 0
     - +0.012
     - 0
     - 0

The shift constraints and the files they read did not change, so one shift
run at each corner stands for both before and after. The 46 setup misses at
ss are the known scheduler and scoreboard paths of route-final, none of them
on a scan or crossing path. The hold figures at ff agree with sign-off's
(+0.012 ns in both modes).

Not checked here: the tt corner, and sign-off itself on the changed
constraints.
