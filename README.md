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

![Cells, macros and clock drivers of the closing run](runs/lpm_rtb_layout.png)

*Closing run, the ECO stage's layout (`make picture`): the two rows of
buffer macros with their read faces toward the centre band, the descriptor
macro in the middle, cell density in blue, and the drivers of each clock
tree. runs/ also holds each tree by level (lpm_rtb_clock.png,
lpm_rtb_clock_core.png) and the routed wire per tile (lpm_rtb_routing.png)
of the same layout.*

## Status

Not signed off. The closing run (`make signoff` in a fresh clone, flow at
commit 5943077, RTL frozen at f3ad0a1) built the flow to GDS with the
scripted clock trees and per-corner RC, ran its ECO stage, and the whole
sign-off run on the ECO layout ended SIGNOFF FAIL: slack, clocks, power,
IR, equivalence, gate-level bench, crossings, mutants, coverage and the
rest passed, DRC included, and parasitics, routing, LVS, antenna,
electrical and record failed (record because runs/signoff.csv held
route-final's figures).
Routing, LVS and parasitics fail on one cause: 75 clock nets that the ECO
stage's clock balance created got no route guide and stayed unrouted. The
make target itself stopped after the ECO step on a log file that an
interrupted first start of that step had moved, so the ECO stage's last
ORFS steps, the sign-off run and the own checks were run by hand with
make signoff's commands. The ECO stage has been changed twice since (at
9152358 and 9e10492) and has not run again. Every figure below names its
run; runs: route-final (flow 21bc102), closing (flow 5943077), bench at
b510727.

| target | limit | measured | run |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900; 900 on each of 41 seeds, 899.90 to 900.15 unrounded (13 seeds on the bench at b510727, 28 on the bench before its new checks) | closing, sign-off `bench`; runs record workload-seeds |
| idle-link latency | <= 226.66 ns | 149.62 ns | closing, sign-off `bench` |
| setup and hold, both modes, every corner, with OCV | >= 0 | met: sign-off `slack` 45 of 45 items, worst setup +0.389 ns, worst hold +0.018 ns | closing (ECO layout) |
| recovery and removal | >= 0 | met | closing, sign-off `slack` |
| insertion, clk_core, ss with OCV | <= 3.5 ns | 4.58 ns (4.42 before the ECO); missed by three tree structures | closing, `make clock-tree-check` on sign-off's extraction |
| insertion, clk_ftx, ss with OCV | <= 3.5 ns | 3.11 ns | closing, same |
| skew within a domain | <= 0.6 ns | ss: clk_core 0.59, clk_ftx 0.58, hclk 0.22, bcr0 0.12, bcr1 0.11, aon 0.03; ff: at most 0.26; both modes; the check fails on the 75 unannotated nets | closing, same |
| port registers near the mean clock arrival, clock-pin slew at typical | sign-off's, 150 ps | met: sign-off `clocks` 40 of 40 items | closing |
| slew and capacitance | Liberty's | 429 pins over slew at ss (worst 2.45 ns), 2 over capacitance (the clk_aon port net 463 fF); 27 scan ports without a buffer | closing, sign-off `electrical` |
| static IR drop | <= 3% per rail | met (sign-off `ir`), with every met5 strap held at the supply | closing |
| power on the bench workload | | 154.06 mW | closing, sign-off `power` |
| idle standard-cell power | <= 15% of full load | 6.80% at ss (4.22 mW against 62.00 mW), 6.20% at tt; the check fails on the 75 unannotated nets | closing, `make idle-power` |
| routing, LVS | clean | 75 open clock nets; no short seen by LVS | closing, sign-off `routing`, `lvs` |
| DRC | clean | clean (the kit's deck; the SRAMs are the kit's, not checked inside) | closing, sign-off `drc` |
| antennas | clean | 2 nets over the ratio on met3 | closing, sign-off `antenna` |
| equivalence, RTL match, structure, crossings, gate-level bench | pass | pass | closing |
| utilization at floorplan | 45% | 45.06% of 6,400,714 um2 | closing, `make check-floorplan` |
| outline | 3:2, die area <= 6,520,000 um2 | die 3,120.6 x 2,087.2 um, 6,513,160 um2 | closing, sign-off `goals` |
| mutants caught | >= 85% (all), >= 70% (control) | 96.7% (29 of 30), 95% (19 of 20) | closing, sign-off `mutants` |
| coverage | 90% lines and branches | 99.45% lines, 98.27% branches | closing, sign-off `coverage` |
| scan chains, shift through every chain | <= 500 flops, one domain each | 24 chains, longest 452; pass on the final netlist | closing, `make check-floorplan`, `make scan-shift` |
| stop/restart simulation | no short pulse, no gated pulse in sleep, no loss | pass on the RTL and on the ECO netlist | closing, `make stop-restart`, `make stop-restart-netlist` |
| four-state simulation | no unknown control output | pass on the ECO netlist | closing, `make xstate-netlist` |
| hand-off views | built and checked | pass: `make views`, `make check-views` | closing |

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
  wait bound (now stated in the specification), and gated clock pulses in
  sleep in the stop/restart check.
- Hand-off views (`make views`) and their checks, the integration notes,
  the clock latency table (`make clock-latency`) and the pictures
  (`make picture`).
- CI runs the flow through placement beside the source checks: 21.4
  minutes on a fresh clone at 9152358, on a machine that was also running
  the closing run's ECO stage.

## Open

- The ECO stage's layout is not clean: 75 clock nets from its clock balance
  are unrouted, antenna repair left router markers under untouched wires,
  and 2 nets break the antenna ratio. The stage now routes every antenna
  round clean (9152358) and starts its incremental global route ahead of
  the balance (9e10492); neither change has run. A repair of the closing
  layout by a full global route and a detailed route of the reported nets
  stopped on a pin without access point (DRT-1231) and was not continued.
- Electrical at ss: 429 pins over the slew limit and the clk_aon port net
  over its capacitance limit, and 27 scan ports without a port buffer. The
  ECO's repair estimates changed nets from global routes, which read low
  here (on route-final's layout it read +0.038 ns after repair where the
  re-extraction gave -0.59 ns).
- clk_core insertion: three tree structures miss 3.5 ns (route-final's
  trunk and tree builder 4.80 ns, the scripted inverter tree 4.42 ns on the
  closing layout and 4.57 ns after the balance, the scripted tree with
  clkbuf_16 upper levels 4.25 ns at the tree stage). The four upper levels
  that carry the clock from the gate at the north edge across the core
  cost 1.9 to 2.3 ns and the gate 0.5 ns. It stands in signoff/pending as a
  row of the project's own check.
- The 538 slow clock pins of route-final were mostly on the tree builder's
  30-sink clkbuf_16 leaves (508 of 547 pins at tt, on 33 leaves without an
  SRAM pin), not on the SRAM pins alone; the closing layout passes the
  clock-pin slew check.
- No `--release` run was made, and release 1.0 is not declared.
- The stop/restart simulation with the final layout's delays (SDF) does not
  run: Icarus cannot compile the bench's SystemVerilog, and the kit's timed
  models did not finish annotating (234,677 SDF errors on escaped names in
  half an hour).
- A synchronizer's lost reset (mutant 7) survives: the first two clk_bcr0
  edges load the unreset flop with its neighbour's reset value, so it shows
  at no port.
- The IR figure holds every met5 strap at the supply along its length; the
  drop along a strap from its ends is estimated at about 0.45% in the
  integration notes and not measured.
- The integration notes' figures are still route-final's.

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
| `make bench-bad` | the bench failing on a stuck lock-loss count bit and on a pick bit that breaks the round-robin wait bound |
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

