# lpm_rtb

`lpm_rtb` is the link power manager and retransmit buffer of a camera and
display serializer bridge. It takes packets of eight streams from the
protocol layer on a 64-bit valid/ready port, stamps each with a per-stream
sequence number and a CRC-32, and stores it in a 16 KB buffer of eight
512x32 SRAMs until the far end acknowledges it. Two forward-channel
transmitters frame, scramble and 8b/10b-encode the packets for the PHY and
replay a stream from its oldest unacknowledged packet on a NAK or timeout.
Two back-channel receivers check the ACK/NAK frames. An always-on sequencer
takes the links to sleep when ingress is idle and wakes and retrains them,
and an AHB-Lite slave holds the configuration, status and counters. The block
is flat, in sky130hd at 83.3 MHz, with six asynchronous clocks and two modes
(func, shift).

![Cells, macros and clock drivers of run closing-2](runs/lpm_rtb_layout.png)

*Run closing-2, the ECO stage's layout (`make picture`): the two rows of
buffer macros with their read faces toward the centre band, the descriptor
macro in the middle, cell density in blue, and the drivers of each clock
tree. runs/ also holds each tree by level (lpm_rtb_clock.png,
lpm_rtb_clock_core.png) and the routed wire per tile (lpm_rtb_routing.png)
of the same layout.*

## Status

Not signed off. The last whole run, closing-2 (`make signoff` in a fresh
clone; flow to the routed database as at 5943077, ECO stage at ea43d8f,
RTL frozen at f3ad0a1), ended SIGNOFF FAIL with 23 checks passed. Routing,
LVS and parasitics were clean. It failed on one setup endpoint at ss
(-0.352 ns) and 191 slew pins on 13 nets, one net over the antenna ratio,
and record, and the own clock-tree check failed on clk_core insertion and
skew. The causes were read on its layout afterwards: 3 of the nets lie
behind clkbuf_1 buffers of the ECO's repair (the setup miss among them),
the other 10 route round the macros for about 2 mm where their pins are
600 um apart, and the skew came from the ECO's own clock balance. The ECO
stage now changes at each of those causes (long routes get a buffer
halfway, the balance decides on one reading per extraction, new buffers
are buf_4 or larger), but it has not run through sign-off. Run closing-3,
in a fresh clone, got past the router stop (DRT-1231) that the first
starts of the new stage met and read setup +0.423 ns and hold +0.050 ns on
the stage's own extraction in its second electrical round, with 107 pins
still over slew, 100 of them diodes of nets at about 1.8 ns; it was still
in its ECO stage at this commit and reached no sign-off. Every figure below names its run; runs: route-final (flow
21bc102), closing (flow 5943077), closing-2 (ECO stage ea43d8f), bench at
b510727, mutants at 01f843c.

| target | limit | measured | run |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900; 900 on each of 41 seeds, 899.90 to 900.15 unrounded (13 seeds on the bench at b510727, 28 on the bench before its new checks) | closing-2, sign-off `bench` (900); runs record workload-seeds |
| idle-link latency | <= 226.66 ns | 149.62 ns | closing-2, sign-off `bench` |
| setup and hold, both modes, every corner, with OCV | >= 0 | setup -0.352 ns at ss on 1 of 23,934 endpoints (behind an ECO clkbuf_1 at 4.05 ns of slew), 44 of 45 items met; worst hold +0.046 ns | closing-2, sign-off `slack` (closing: met, +0.389 and +0.018 ns) |
| recovery and removal | >= 0 | met | closing-2, sign-off `slack` |
| insertion, clk_core, ss with OCV | <= 3.5 ns | 4.61 ns (4.42 before the ECO); missed by three tree structures | closing-2, `make clock-tree-check` on sign-off's extraction |
| insertion, clk_ftx, ss with OCV | <= 3.5 ns | 3.14 ns | closing-2, same |
| skew within a domain | <= 0.6 ns | ss: clk_core 0.634 (missed), clk_ftx 0.586, hclk 0.226, bcr0 0.089, bcr1 0.085, aon 0.029; ff: at most 0.273; both modes; every net annotated | closing-2, same (closing: clk_core 0.59) |
| port registers near the mean clock arrival, clock-pin slew at typical | sign-off's, 150 ps | met: sign-off `clocks` 40 of 40 items | closing-2 |
| slew and capacitance, port buffers | Liberty's | 191 pins over slew at ss on 13 nets (worst 4.07 ns), 11 at tt, 8 at ff; 3 over capacitance at ss (ECO clkbuf_1 buffers); every port buffered | closing-2, sign-off `electrical` (closing: 429 pins, clk_aon port net 463 fF, 27 scan ports unbuffered) |
| static IR drop | <= 3% per rail | met (sign-off `ir`), with every met5 strap held at the supply | closing-2 |
| power on the bench workload | | 154.19 mW | closing-2, sign-off `power` |
| idle standard-cell power | <= 15% of full load | 6.82% at ss (4.234 mW against 62.105 mW), 6.21% at tt; pass | closing-2, `make idle-power` |
| routing, LVS, parasitics | clean | clean; the checks fail only on their stale pending rows, now removed | closing-2, sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | clean (the kit's deck; the SRAMs are the kit's, not checked inside) | closing-2, sign-off `drc` |
| antennas | clean | 1 net over the ratio on met1 (512.8 against 400) | closing-2, sign-off `antenna` |
| equivalence, RTL match, structure, crossings, gate-level bench | pass | pass | closing-2 |
| utilization at floorplan | 45% | 45.06% of 6,400,714 um2 | closing-2, `make check-floorplan` |
| outline | 3:2, die area <= 6,520,000 um2 | die 3,120.6 x 2,087.2 um, 6,513,160 um2 | closing-2, sign-off `goals` |
| mutants caught | >= 85% (all), >= 70% (control) | 96.7% (29 of 30), 100% of the control draw (20 of 20, one more proved equivalent) | sign-off `mutants` at 01f843c (`--only bench,mutants,coverage`); closing-2: 29 of 30, 19 of 20 |
| coverage | 90% lines and branches | 99.45% lines, 98.27% branches | closing-2, sign-off `coverage` |
| scan chains, shift through every chain | <= 500 flops, one domain each | 24 chains, longest 452; pass on the final netlist | closing-2, `make check-floorplan`, `make scan-shift` |
| stop/restart simulation | no short pulse, no gated pulse in sleep, no loss | pass on the RTL and on the ECO netlist | closing-2, `make stop-restart`, `make stop-restart-netlist` |
| four-state simulation | no unknown control output | pass on the ECO netlist | closing-2, `make xstate-netlist` |
| hand-off views | built and checked | pass: `make views`, `make check-views` | closing-2 |

## Closed

- Setup at the slow corner: the flow reads the kit's maximum-RC wire values
  at slow and minimum at fast from placement on (flow/rc_corners.tcl,
  fitted by scripts/rc_fit.tcl), and its final report extracts each corner
  with its rules. On route-final's layout that report read -0.63 ns, as
  sign-off did; on the closing layout it reads +0.27 ns before the ECO and
  sign-off's `slack` passes after it.
- Clocks: sign-off's `clocks` check passes (port registers within their
  window, clock-pin slew at typical), and skew is under 0.6 ns in every
  domain after the ECO stage's balance. The trees are designed level by
  level in the specification (Clock trees), built by script as inverter
  trees with every SRAM clock pin as a planned leaf, reviewed once (design
  review, Clock tree review) and balanced on the routed layout.
- Electrical causes of route-final: a buf_8 drives every loaded SRAM read
  data pin from within 13.1 um, and test_mode reaches the root gates
  through a pin driver, a centre driver and a buf_4 at each gate.
- Exceptions: each listed with the endpoints it covers (runs record
  exceptions); the scan_in bound now ends at each chain's clock, which took
  the excepted endpoints from 13,612 to 12,944.
- Mutant survivors got tests: the lock-loss count past 512, the round-robin
  wait bound (now stated in the specification), gated clock pulses in
  sleep in the stop/restart check, and, in the bench, pkt_ready held low
  after por_n until the aon domain has left reset, which catches a core
  gate enable stuck at 1 (mutant 104).
- Hand-off views (`make views`) and their checks, the integration notes,
  the clock latency table (`make clock-latency`) and the pictures
  (`make picture`).
- CI runs the flow through placement beside the source checks: 21.4
  minutes on a fresh clone at 9152358, on a machine that was also running
  the closing run's ECO stage.
- Routing, LVS and parasitics of the ECO layout (closing-2): the ECO
  stage's incremental global route now starts ahead of the clock balance,
  so every net that it makes is routed; its antenna rounds take one repair
  iteration each and unroute around the new diodes, and route clean (141
  diodes in all, against over 750 in the closing run).
- Port buffers: the 27 scan ports get a buf_4 beside the port and clk_aon
  gets three clkbuf_16 repeaters from its port (flow/port_buffers.tcl, in
  the ECO stage); sign-off's port buffer item passes and the clk_aon port
  net meets its capacitance limit.
- `make signoff` runs the own checks that read no sign-off result beside
  the sign-off command (closing-2's whole run took 5 hours 29 minutes).

## Open

- Setup and electrical after the ECO stage (closing-2): 3 nets behind
  clkbuf_1 buffers that the stage's electrical repair sized on wire load
  models (EST-0027), one of them the -0.352 ns setup miss, and 10 nets whose
  detailed routes run round the macros (net655: 584 um between its pins,
  417 fF and 3.3 kohm extracted). Repair buffers along Steiner trees and
  did not see the detours. The stage now keeps new buffers at buf_4 or
  larger and puts a buf_8 halfway along each route of 1 mm or more that is
  over 1.2 ns at ss (flow/long_routes.tcl); not yet through sign-off. In
  closing-3's second electrical round 100 antenna diode pins still read
  about 1.8 ns after the first round's repair; why neither the split nor
  repair mended them was not read.
- One net over the antenna ratio (core_status[233] on met1 at a scan
  flop's SCD pin, 512.8 against 400) after the last antenna round, which
  is now checked again; not yet through sign-off.
- clk_core skew 0.634 ns at ss after the ECO (closing-2). The balance had
  stacked four clkbuf_4 on one branch over three passes, reading arrivals
  on nets that had lost their parasitics, and moved it from 3.82 to
  4.61 ns. A pass now decides its delays on one reading, once per
  extraction; not yet through sign-off.
- The ECO stage's first route stopped on a pin without access point
  (DRT-1231) in three trials and in closing-3's first start, and the route
  that it tried again in the same session started from the stopped
  attempt's wires and did not converge. The flop's reset net had kept its
  route while its scan enable net was routed again; the stage now takes
  the reset and set nets of such flops off as well, and closing-3's route
  went on past that pin. Routing again in the same session after a router
  stop is still unsound, and is kept only as the last resort.
- clk_core insertion: three tree structures miss 3.5 ns (route-final's
  trunk and tree builder 4.80 ns, the scripted inverter tree 4.42 ns before
  the ECO and 4.61 ns after it in closing-2, the scripted tree with
  clkbuf_16 upper levels 4.25 ns at the tree stage). The four upper levels
  that carry the clock from the gate at the north edge across the core
  cost 1.9 to 2.3 ns and the gate 0.5 ns. It stands in signoff/pending as a
  row of the project's own check.
- runs/signoff.csv keeps the closing run's figures, so sign-off's `record`
  fails on closing-2's layout. closing-3 runs with `--record`; no
  `--release` run was made, and release 1.0 is not declared.
- The stop/restart simulation with the final layout's delays (SDF) does not
  run: Icarus cannot compile the bench's SystemVerilog, and the kit's timed
  models did not finish annotating (234,677 SDF errors on escaped names in
  half an hour).
- A synchronizer's lost reset (mutant 7) survives. The bcr0 reset leaves its
  synchronizer only after two clk_bcr0 edges, which load the unreset flop
  with its neighbour's reset value whatever its start state, so in func
  mode it changes nothing at any port. Only with test_mode at 1, where the
  reset bypasses the synchronizer, do the snapshots come one clk_bcr0 cycle
  later, and the specification sets no snapshot timing.
- The bench's start-up check on pkt_ready is armed only by a fall of por_n
  during a run, so the first power-on of each test is not checked.
- The IR figure holds every met5 strap at the supply along its length; the
  drop along a strap from its ends is estimated at about 0.45% in the
  integration notes and not measured.
- The integration notes' clock insertion, chain and IR figures are
  closing-2's, a run that is not signed off.

## Cell count by unit

`TX_FIFO_DEPTH` is 32, the deepest the plan accepts, because at the planned
16 the block synthesized to 26,078 cells and each step of 8 entries adds
about 2,400. The counts are from Yosys synthesis of each unit alone at
ss_100C_1v60, with the area script that the flow used before. The flat flow
synthesis now maps for delay and gives 41,014 cells (30,387 with the area
script).

| unit | cells |
|---|---|
| ingress (CRC-32 included) | 4,319 |
| scoreboard | 4,754 |
| schedulers (two) | 1,748 |
| buffer (arbiters, address and capture registers) | 1,376 |
| descriptor store control | 205 |
| sleep answer and core glue | 190 |
| transmit FIFOs (two, 32 entries) | 9,080 |
| transmitters (two) | 2,186 |
| receivers (two) | 1,272 |
| ACK FIFOs (two) | 346 |
| AHB slave, registers and crossings | 4,286 |
| sequencer | 611 |
| clock gates and reset synchronizers | 40 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the sky130 kit in
`$PDK_ROOT`, and Debian's `rumur` for the protocol models (installed by
`make model` when missing).

## Use

The test command, which CI runs:

    make ci

It runs `signoff lock`, then `signoff run signoff/lpm_rtb.toml --only
lock,design,bench,mutants,coverage` beside the flow through placement,
then `signoff run --early` on the placed database, and the floorplan and
scan check with its bad case. It took 25 minutes on a fresh clone at
a64e27d, when the flow and the source checks ran one after the other,
against the 20 minutes that CI aims at.

`make signoff` builds the flow to GDS, the ECO stage on the routed
database (`make eco`, in `build/lpm_rtb/eco`), runs the whole `signoff run`
on the ECO stage's layout, the project's own checks on it and the hand-off
views with their checks, and fails unless every step passes and the verdict
is SIGNOFF PASS. In the closing run the flow took about 2 hours 40 minutes
on 8 threads (detailed routing 1 hour 38 minutes) and the ECO stage more
than 1 hour 30 minutes, most of it in routing after antenna repair. The block is flat, so there is no hierarchy to time
flat.

Other targets:

| target | what |
|---|---|
| `make bench` | the eleven bench runs in Verilator |
| `make bench-depths` | the workload at FIFO depths 8 and 32 |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, one database per stage in `build/lpm_rtb/results` |
| `make eco` | repair and reroute of the routed database with its per-corner extraction, clock balance, fill, final report and GDS, in `build/lpm_rtb/eco/results` |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, SDC by mode and corner, pin order), their checks, and each check failing on its bad case |
| `make clock-latency` | mean and latest register arrival per clock and corner, for the chip top |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets on the placed database, and the check refusing a bad floorplan |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of the final netlist, and the check failing on two faulty netlists |
| `make stop-restart`, `make stop-restart-netlist`, `make stop-restart-bad` | ten sleep/wake cycles under traffic on the RTL and the final netlist, and the check failing on a glitching gate, a lost packet and a core clock left running in sleep |
| `make bench-bad` | the bench failing on a stuck lock-loss count bit, on a pick bit that breaks the round-robin wait bound and on a core gate enable stuck at 1 |
| `make xstate`, `make xstate-netlist`, `make xstate-bad` | the four-state Icarus run, and the check failing on an undriven output |
| `make clock-tree-check`, `make clock-tree-check-bad` | insertion and skew by mode and corner from the final layout with sign-off's extraction of each corner, and the check failing on a delayed macro clock |
| `make power-activity`, `make idle-power`, `make idle-power-bad` | the bench's activity on the final netlist, idle against full-load standard-cell power at ss_100C_1v60 (the target) and tt_025C_1v80, and the check failing on full-load activity given as idle |
| `make picture` | the pictures in `runs/` (layout, clock trees, routed wire per tile) from the ECO stage's database |

The SDC sets no clock-path transition limit, so no clock-path slew script of
our own stands in `make signoff`; sign-off's `clocks` check judges the slew
at the clock pins. `build/` holds every result and is rebuilt from the
committed files. `make power-activity` runs Debian's Verilator 5.032 in
`/usr/bin`, since the Verilator on the path stops with an internal error
(V3Localize) when it traces the bench.

## Documents

The documents are in `doc/` and `runs/`:

- *lpm_rtb specification*: the plan as the specification, with floorplan
  and clocking.
- *lpm_rtb interface*: ports, registers and the outcome where requests meet.
- *lpm_rtb design review*: the review findings and what covers each.
- *lpm_rtb protocol models*: the protocol models, their decisions and the
  directed cases taken from them.
- *Runs of lpm_rtb*: the table of runs and a record of each.
- *lpm_rtb integration notes*: what the chip top takes from the block and
  what it must balance.
- `runs/signoff.csv`: the main figures of the closing run's whole sign-off
  run on the ECO layout, as `signoff run --record` wrote them in a second
  whole run on the same layout (SIGNOFF FAIL on the same checks but
  record). Sign-off's `record` check compares the next run with it.
- `signoff/pending`: every check that fails now, with its figure and cause.

