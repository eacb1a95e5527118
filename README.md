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

*Closing run, final layout before the ECO stage (`make picture`): the two
rows of buffer macros with their read faces toward the centre band, the
descriptor macro in the middle, cell density in blue, and the drivers of
each clock tree. runs/ also holds each tree by level (lpm_rtb_clock.png,
lpm_rtb_clock_core.png) and the routed wire per tile (lpm_rtb_routing.png)
of the same layout.*

## Status

Not signed off. The closing run (`make signoff` in a fresh clone, flow at
commit 5943077, RTL frozen at f3ad0a1) built the flow to GDS with the
scripted clock trees and per-corner RC: on the final layout, with the slow
corner extracted by the kit's maximum rules and the fast one by its minimum
rules, every setup group meets at ss_100C_1v60 (clk_core +0.27 ns, where
route-final missed by 0.634 ns) and every hold group at ff_n40C_1v95 but
clk_core at -0.01 ns. Its ECO stage repaired and rerouted the layout, but
antenna repair's diodes then left about 3,200 router markers that the
stage's unrouting rounds did not reach, so that layout cannot pass DRC; the
stage has been changed and not yet rerun. The whole sign-off run on the ECO
layout was still running when this README was written; the runs record
(closing) has what it reached.

The table gives each target with its figure, the run that made it and the
commit of that run's flow. Runs: route-final (flow 21bc102), closing (flow
5943077), bench at b510727.

| target | limit | measured | run |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900 on each of 41 seeds, 899.90 to 900.15 unrounded (13 seeds on the bench at b510727, 28 on the bench before its new checks) | bench `test=workload` (runs record workload-seeds) |
| idle-link latency | <= 226.66 ns | 149.62 ns | bench `test=latency`, sign-off `bench` at b510727 |
| setup, func, ss_100C_1v60 | >= 0 | +0.27 ns (clk_core), every group met | closing, flow's final report on maximum-RC extraction |
| hold, ff_n40C_1v95 | >= 0 | -0.01 ns on clk_core before the ECO, every other group met | closing, same report |
| insertion, clk_core, ss with OCV | <= 3.5 ns | 4.42 ns (3.94 to 4.39 after the ECO balance, estimated) | closing, `make clock-tree-check` |
| insertion, clk_ftx, ss with OCV | <= 3.5 ns | 3.14 ns | closing, `make clock-tree-check` |
| skew within a domain | <= 0.6 ns | ss: clk_core 0.94, clk_ftx 1.02 before the ECO balance (0.45 and 0.51 estimated after), hclk 0.22, bcr0 0.08, bcr1 0.10, aon 0.03; ff: at most 0.44 | closing, `make clock-tree-check` |
| static IR drop | <= 3% per rail | 0.040% on VPWR and VGND (fed over every met5 strap) | route-final, sign-off `ir` |
| idle standard-cell power | <= 15% of full load | 6.15% at tt; not yet read at ss | route-final, `make idle-power` |
| DRC and LVS | clean | clean on route-final; the closing ECO layout has about 3,200 router markers | route-final, sign-off `drc`, `lvs` |
| utilization at floorplan | 45% | 45.06% of 6,400,714 um2 | route-final, `make check-floorplan` |
| outline | 3:2, die area <= 6,520,000 um2 | die 3,120.6 x 2,087.2 um, 6,513,160 um2 | route-final, sign-off `goals` |
| mutants caught | >= 85% (all), >= 70% (control) | 96.7% (29 of 30), 95% (19 of 20) | sign-off `mutants` at b510727 |
| coverage | 90% lines and branches | 99.45% lines, 98.27% branches | sign-off `coverage` at b510727 |
| scan chains | <= 500 flops, one domain each | 24 chains, longest 452 | route-final, `make check-floorplan` |
| stop/restart simulation | no short pulse, no gated pulse in sleep, no loss | pass on the RTL (23 checks); on the final netlist: route-final passed before the sleep-pulse check was added | `make stop-restart` at b510727 |

## Closed

- Setup at the slow corner: the flow reads the kit's maximum-RC wire values
  at slow and minimum at fast from placement on (flow/rc_corners.tcl,
  fitted by scripts/rc_fit.tcl), and its final report extracts each corner
  with its rules. On route-final's layout that report read -0.63 ns, as
  sign-off did; on the closing layout it reads +0.27 ns.
- Electrical causes of route-final: a buf_8 drives every loaded SRAM read
  data pin from within 13.1 um, and test_mode reaches the root gates
  through a pin driver, a centre driver and a buf_4 at each gate.
- Clock trees: designed level by level in the specification (Clock trees)
  and built by script as inverter trees with every SRAM clock pin as a
  planned leaf; reviewed once (design review, Clock tree review).
- Exceptions: each listed with the endpoints it covers (runs record
  exceptions); the scan_in bound now ends at each chain's clock, which took
  the excepted endpoints from 13,612 to 12,944.
- Mutant survivors got tests: the lock-loss count past 512, the round-robin
  wait bound (now stated in the specification), and gated clock pulses in
  sleep in the stop/restart check.
- Hand-off views (`make views`) and their checks, the integration notes,
  the clock latency table (`make clock-latency`) and the pictures
  (`make picture`).

## Open

- The closing ECO layout has about 3,200 router markers left by antenna
  repair; flow/eco.tcl now routes every antenna round clean like the first
  route, and that has not run.
- clk_core insertion: three tree structures miss 3.5 ns (route-final's
  trunk and tree builder 4.80 ns, the scripted inverter tree 4.42 ns on the
  closing layout, the scripted tree with clkbuf_16 upper levels 4.25 ns at
  the tree stage). The four upper levels that carry the clock from the gate
  at the north edge across the core cost 1.9 to 2.3 ns and the gate 0.5 ns.
  It stands in signoff/pending as a row of the project's own check.
- Skew: the ECO balance brings clk_core and clk_ftx under 0.6 ns at ss on
  the extraction it starts from; the rerouted layout has not been read.
- The 538 slow clock pins of route-final were mostly on the tree builder's
  30-sink clkbuf_16 leaves (508 pins on 33 leaves without an SRAM pin, 39 on
  8 leaves with one), not on the SRAM pins alone. The scripted leaves are
  held to 0.12 pF and the ECO splits leaves over 0.22 ns at ss, including
  the tree builder's leaves of clk_bcr0, clk_bcr1 and clk_aon.
- The ECO's repair estimates changed nets from global routes, which were
  optimistic here: on route-final's layout the ECO read +0.038 ns after
  repair and the re-extraction -0.59 ns on another path.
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
- CI: the flow through placement now runs beside the source checks; its
  time on a fresh clone has not been measured since.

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
- `runs/signoff.csv`: the main figures of route-final's whole sign-off run,
  with its timing figures renewed by the timing-only run after it, as
  `signoff run --record` writes them. Sign-off's `record` check compares
  the next run with it.
- `signoff/pending`: every check that fails now, with its figure and cause.

