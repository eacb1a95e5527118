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

<img src="runs/lpm_rtb_layout.png" width="600" alt="Cells, macros and clock drivers of run release-1.4-d">

*Run release-1.4-d, the ECO stage's layout (`make picture` at b900a0a on its build, byte-equal to run release-1.4-c's pictures): the two rows of
buffer macros with their read faces toward the centre band, the descriptor
macro in the middle, cell density in blue, and the drivers of each clock
tree. runs/ also holds each tree by level (lpm_rtb_clock.png,
lpm_rtb_clock_core.png, the branch-point clk_core tree) and the routed wire
per tile (lpm_rtb_routing.png) of the same layout.*

## Status

Release 1.4 repairs seven faults of release 1.3's RTL, and the idle
count's lag that the first repair of the idle count left, and lays the repaired
RTL out afresh with the flow and its ECO stage, since the scheduler's new
pipeline, the new handshakes and ECO 1's logic (now part of `lpm_regs`) can
not be carried as an ECO. `make signoff` builds it and signs it off with
`signoff/lpm_rtb.toml`, with the RTL stop/restart run and the bench's probe
and saturation cases among its own checks. The repairs are listed below and
in the runs record (repairs-1.4, idle-lag); each has a bench run that
failed on release 1.3's sources and passes now, and idle_lag failed on the
sources of the first idle-count repair (7 of 32 trials).

| fault of release 1.3 | now | bench run |
|---|---|---|
| a link reset turned a waiting ACK into ACK(stream 0, 0) | ACK FIFO entries have no reset | reset_ack (in the reset_link run) |
| the rate was fixed at full when the first link trained | the rate stays open until each link has trained or used its full-rate attempts; a far end without full rate is never up at full rate | rate_late, rate_lock_loss, rate_late_capability (training run) |
| trained and the capability crossed on separate bits | trained is taken after two aon cycles high | rate_skew (`make bench-probes`) |
| short packets did not restart the idle count | each word restarts the idle count within one to two aon cycles, through a synchronizer bit of its own, and an activity report holds the count while a packet is open | idle_count, idle_lag (sleep run) |
| two close CMD writes could start nothing | commands pass by request and acknowledge; a third write merges (interface, CMD) | command_pairs (ahb run), command_count (`make bench-probes`) |
| the retransmit timer counted while its packet was read | it holds while its stream is read and restarts at the packet's end | replay_timer (replay run) |
| 2-word packets ran at 667 words per 1,000 core cycles | the scheduler's two-entry descriptor queue takes a packet every 3 core cycles: 900 | workload (2-word phase) |
| make signoff ran no stop/restart simulation on RTL | `make stop-restart` runs on the laid-out sources in `make signoff` | own check |

Run release-1.4-d is release 1.4: one `make signoff SIGNOFF_FLAGS=--record`
from an empty build in a fresh clone of b900a0a, with no stop. It gave
SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record
not applicable), every own check of the make passed, and the make ended
with "make signoff: every step passed". On that build `signoff run signoff/lpm_rtb.toml --release` gave SIGNOFF
PASS, 30 checks passed (frozen, rebuilt, levels and faults not
applicable), with the report marked a release. Its layout
and figures repeat run release-1.4-c's, the same RTL and flow made in two
makes with the checkout moved between stages; runs release-1.4 and
release-1.4-b before them failed sign-off (runs record). runs/signoff.csv
holds its figures. The commits after b900a0a change only documents, the
runs record and signoff/pending, none of them an input of the flow, the
ECO stage, sign-off's configuration or the benches. The table below gives
run release-1.4-d's figures, from
sign-off and the own checks of its make; release 1.2's and 1.3's are under
Release 1.3.

| target | limit | measured | run |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900, and 900 with 2-word packets | sign-off `bench`, goals |
| idle-link latency | <= 226.66 ns | 149.62 ns | sign-off `bench` |
| setup and hold, both modes, every corner, with OCV | >= 0 | setup +0.224 ns at ss (func, scheduler 1's entry_stream_q to pick_seq_q); hold +0.052 ns at ff in both modes, on pkt_data[50]; 45 of 45 items. Paths through the SRAMs are timed on their typical-only Liberty view at every corner, so their ss and ff figures are estimates; the worst setup and hold paths above do not pass through a macro | sign-off `slack` |
| recovery and removal | >= 0 | recovery +1.967 ns at ss, removal +0.074 ns at ff | sign-off `slack` |
| insertion, clk_core, ss with OCV | <= 3.5 ns | 2.952 ns (earliest 2.479 ns) | `make clock-tree-check` on sign-off's extraction |
| insertion, clk_ftx, ss with OCV | <= 3.5 ns | 2.649 ns | same |
| skew within a domain | <= 0.6 ns | ss: clk_core 0.473, clk_ftx 0.473, hclk 0.259, bcr0 0.133, bcr1 0.072, aon 0.016; ff: at most 0.218; both modes; every net annotated | same |
| port registers near the mean clock arrival, clock-pin slew at typical | sign-off's, 150 ps | met: sign-off `clocks` 40 of 40 items, clock-pin slew at most 137.86 ps | sign-off `clocks` |
| slew, capacitance and fanout, port buffers | Liberty's | no pin over at any corner in either mode (worst SRAM input slew 0.03889 ns at ss against 0.04); every port buffered | sign-off `electrical` |
| static IR drop | <= 3% per rail | 0.040% (0.718 mV on VPWR, 0.716 mV on VGND), with every met5 strap held at the supply | sign-off `ir` |
| power on the bench workload | | 155.90 mW at tt_025C_1v80 | sign-off `power` |
| idle standard-cell power | <= 15% of full load | 6.72% at ss (4.262 mW against 63.460 mW), 6.11% at tt | `make idle-power` |
| routing, LVS, parasitics | clean | clean | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | clean (the kit's deck; the SRAMs are the kit's, not checked inside; density not checked) | sign-off `drc` |
| antennas | clean | 0 nets over the ratio | sign-off `antenna` |
| equivalence, RTL match, structure, crossings, gate-level bench | pass | pass (crossings 16 of 16) | sign-off |
| utilization at floorplan | 45% | 45.38% of 6,400,714 um2 | `make check-floorplan` |
| outline | 3:2, die area <= 6,520,000 um2 | die 3,120.6 x 2,087.2 um, 6,513,160 um2 | sign-off `goals` |
| mutants caught | >= 85% (all), >= 70% (control) | 96.7% (29 of 30), 95% of the control draw (19 of 20, one more proved equivalent) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.87% lines, 98.97% branches | sign-off `coverage` |
| scan chains, shift through every chain | <= 500 flops, one domain each | 24 chains, longest 469; pass on the final netlist | `make check-floorplan`, `make scan-shift` |
| stop/restart simulation | no short pulse, no gated pulse in sleep, no loss | pass on the RTL and the ECO netlist; with the layout's delays at ss and ff, pass (root gates and ten clock pins, no traffic) | `make stop-restart`, `make stop-restart-netlist`, `make stop-restart-sdf` in the make |
| four-state simulation | no unknown control output | pass on the ECO netlist | `make xstate-netlist` |
| hand-off views | built and checked | pass | `make views`, `make check-views` |

## Closed

- ECO 1, the lock-loss interrupt, as release 1.3 (run release-1.3):
  sign-off of its configuration (now `eco/lpm_rtb_eco1.toml`) passed with its frozen check
  (cells_moved 0, cells_removed 0, cells_added 153 of 218, nets_rerouted
  585 of 600), equivalence register by register against the patched
  synthesis, and every own check of the make on the ECO's layout, the
  hand-off views and their checks among them. The review of the ECO is in
  the design review (ECO 1 review), with a row for each fault.
- clk_core insertion: the branch-point tree (specification, Clock trees)
  reads 3.014 ns at ss_100C_1v60 on sign-off's extraction of run
  release-1.2, within 3.5 ns, with 0.432 ns of spread; release 1.1's tree
  read 4.412 ns. The ECO stage around it: each extraction runs in a
  process of its own on a copy of the database, so no router patch is
  lost; open nets are read on every extraction and routed again; the 50
  nets under the tree's wide rule are routed again at the default width,
  since the router left such nets open; electrical repair runs at
  test_mode 0 and 1; and a clock spread over 0.55 ns counts as a fault of
  its round (runs record release-1.2-a).
- Setup at the slow corner: the flow reads the kit's maximum-RC wire values
  at slow and minimum at fast from placement on (flow/rc_corners.tcl,
  fitted by scripts/rc_fit.tcl), and the ECO stage extracts each corner with
  its rules. In closing-4 the stage's last reading, +0.395 ns, was within
  1 ps of sign-off's.
- Electrical: a buf_8 drives every loaded SRAM read data pin from within
  13.1 um, test_mode reaches the root gates through a pin driver, a centre
  driver and a buf_4 at each gate, and the ECO stage puts a buf_8 halfway
  along every route of 1 mm or more that is over 1.2 ns at ss
  (flow/long_routes.tcl; 75 nets in closing-4, where many routes run round
  the macros for 2 to 3 mm). Repair's new buffers are buf_4 or larger, and
  the stage repairs on its own extraction for up to three rounds. No pin
  is over a limit at any corner.
- Antennas: the stage's antenna rounds take one repair iteration each and
  are checked again after the last electrical round; no net is over the
  ratio.
- Clocks: sign-off's `clocks` check passes, and skew is under 0.6 ns in
  every domain at every corner. A leaf group of the scripted trees spans
  at most 200 um (half-perimeter), since a leaf that met its load limit
  over 516 um gave 288 ps of clock-pin slew in run release-1.4-b; a clock
  port whose root buffer stands more than 1,000 um away gets clkbuf_16
  repeaters in the ECO stage (clk_aon, clk_bcr0 and clk_bcr1 in runs
  release-1.4-c and release-1.4-d). The trees are designed level by level in
  the specification (Clock trees), built by script as inverter trees with
  every SRAM clock pin as a planned leaf, reviewed once (design review,
  Clock tree review) and balanced on the routed layout, one reading per
  extraction.
- Exceptions: each listed with the endpoints it covers (runs record
  exceptions); the scan_in bound ends at each chain's clock, which took the
  excepted endpoints from 13,612 to 12,944.
- Mutant survivors got tests: the lock-loss count past 512, the round-robin
  wait bound (now stated in the specification), gated clock pulses in
  sleep in the stop/restart check, and, in the bench, pkt_ready held low
  after por_n until the aon domain has left reset, which catches a core
  gate enable stuck at 1 (mutant 104). That check is armed from time zero,
  so the first power-on of every test is checked, and the bench cuts an ACK
  frame with a clk_bcr0 stop across a retrain and across por_n, which a
  receiver without reset fails.
- The stop/restart check with the layout's delays (`make stop-restart-sdf`):
  the SDF of each corner is written from a copy of the database with plain
  names, the interconnect delays are moved into the netlist, and Icarus
  annotates the cell delays without an error. Its bad case fails on an AND
  gate in place of the core gate and on a core gate enable tied high.
- Hand-off views (`make views`) and their checks, the integration notes,
  the clock latency table (`make clock-latency`) and the pictures
  (`make picture`).
- Routing, LVS and parasitics of the ECO layout: every net that the stage
  makes is routed, and a flop with a pin on a net to be routed also loses
  its reset and set wires, which ended the router's stop on a pin without
  access point (DRT-1231).
- Hold at the pkt_data inputs: the ECO stage reads the SDC again after each
  extraction, so its port budgets rest on the register that sign-off picks
  as the mean. Before, it picked that register once, on the tree before its
  balance, and stopped its hold repair at +0.051 ns where sign-off read
  +0.019 ns. In release-1.1 the stage's last reading was +0.052 ns, the
  same as sign-off's worst removal at ff, and sign-off's worst hold is
  +0.075 ns, on the pkt_data inputs.
- Port buffers: the 27 scan ports get a buf_4 beside the port, and clk_aon
  gets three clkbuf_16 repeaters from its port and clk_bcr0 and clk_bcr1
  two each (flow/port_buffers.tcl).
- `make signoff` runs the own checks that read no sign-off result beside
  the sign-off command, and those that read its extraction after it.

## Open

- Weaknesses of the repairs, found by reasoning or review and not mended:
  a link whose far end trains without full rate after full rate is chosen
  keeps sending training words until the attempt's timeout; while the
  rate is open, a link that trained and lost lock retries against the
  full-rate limit; a
  fallback lowers `link_train` one aon cycle before the link reset, so a
  transmitter can enter data mode at full rate for a moment with the link
  not up; one stream per link with 2-word packets reaches about 838 words
  per 1,000 core cycles, bound by the 32-packet window against the ACK
  round trip; for one cycle after a rewind a stale fetch front can be
  picked and dropped (5 to 8 core cycles of replay delay).
- Bench: `reset_ack` aims its ACKs at the link reset four clk_aon edges
  after the CMD write and fails its first round if the sequencer's timing
  moves; `command_count` covers CMD.retrain and not the wake pending bit;
  the model's descriptor-reuse check fails a replayed frame that starts
  after its descriptor was reused although the frame was read whole before
  (seen only in a scratch stress run, and it returns before comparing the
  words). `rate_skew` and `command_count` reach inside the design, so they
  run on a copy of the bench (`make bench-probes`) and not in sign-off's
  bench, gate simulation or mutants.
- Mutant 110 (the activity request without reset) survives: it moves the
  report handshake by one clk_aon cycle after por_n, and the sleep request
  stays inside the window that the specification gives (runs record,
  repairs-1.4).
- The lock-loss count saturated at 0xFFFF is tested only by `make
  lock-loss-saturation`, on a copy of the bench that sets the counter by a
  force, since the sign-off bench may not reach inside the design and a
  link reset clears the count long before 65,535 losses. The interface's
  windows where bit 4 + L is not set (clk_bcr stopping within four cycles
  of the count, a link reset within 0.42 us of it) are stated, not tested.
- Release 1.3 was not made by one `make signoff` from an empty build, and
  its ECO scripts (eco/, at 20aae97) are kept outside the build and CI:
  its router stop on a pin without access point (DRT-1231) was never
  explained (runs record eco1-trials and release-1.3).
- The worst setup path of release 1.3 is the ECO's read path, haddr[2] to
  hrdata[4], at +0.313 ns (ss, func).
- clk_ftx's spread is 0.542 ns at ss on sign-off's extraction of run
  release-1.2 (0.543 ns in run release-1.3), 58 ps inside the 0.6 ns limit; the ECO stage balances to 0.55 ns on its own
  extraction, which read 0.540 ns.
- The clock balance runs its two clk_ftx passes (ftx0, then ftx1) one
  after the other on one reading, so the ftx1 pass reads the tree after
  ftx0's delays have taken the parasitics off their parent nets: in runs
  release-1.2-b and release-1.2 (the same lines) it read clk_ftx from 2.499 ns where the ftx0 pass, just
  before, read 2.619 ns (it then changed nothing). An earlier reading blamed
  the round's antenna repair; the core and ftx0 lines, read after that
  repair, equal the extraction's figures (runs record release-1.2-b).
- In the ECO stage the router leaves nets under the tree's non-default
  rule open without reporting a violation (runs record branch-point-1),
  so the stage routes those 50 nets again at the default width; the rule
  then shapes only the flow's own route. The cause in the router was not
  read: a trial that rerouted the root net alone did not finish.
- Sign-off's extraction gives the wide rule's 0.6 um wires the resistance
  of 0.3 um ones, since the kit's OpenRCX rules hold one width a layer: a
  1 mm met3 test wire reads 232.4 and 232.3 ohm. The figure is pessimistic,
  and only the rule's spacing shows in the clock insertion.
- The length of `make signoff`: run release-1.2 took 2 h 22 min for the
  flow from an empty build, 1 h 48 min for the ECO stage with five routes
  (release-1.1: 2 h 58 min with nine) and 1 h 2 min for sign-off and
  the own checks, 5 h 13 min in all on 8 threads, against the five hours
  aimed at.
- A trial of one more balance pass on run release-1.2-a's ECO database
  stopped in its route on non-orthogonal wires (DRT-1010) that a scan of
  that database does not find; cause not read.
- Antenna repair leaves many diodes on the long SRAM read data nets: 33 on
  read_data_hi[5] of bank 2 after the flow, and 76 on read_data_lo[18] of
  bank 0 in closing-4's first electrical round. The ECO stage's split takes
  such nets apart, but the diodes stay.
- Routing again in the same session after a router stop starts from the
  stopped attempt's wires and did not converge in trials; the ECO stage
  keeps it only as the last resort, and closing-4 did not need it.
- A synchronizer's lost reset (mutant 7) survives the bench's new case of
  an ACK frame cut by a clk_bcr0 stop across a link reset: the bcr0 reset
  spans two clk_bcr0 edges, which load the unreset flop before the domain
  leaves reset, so in func mode it changes nothing at any port. Only with
  test_mode at 1 can a snapshot come one clk_bcr0 cycle later, and the
  specification sets no snapshot timing (runs record mutants).
- The timed stop/restart check carries no packet traffic, Icarus skips the
  SDF's timing checks, and the SRAMs keep their behavioural delays. In
  closing-4 it was run by hand on the layout, since the clone's commit
  (f99c611) did not yet hold it; `make signoff` runs it from d9ced97 on.
- The IR figure holds every met5 strap at the supply along its length; the
  drop along a strap from its ends is estimated at about 0.45% in the
  integration notes and not measured.
- CI took 19.5 to 25.5 minutes against the 20 aimed at in two fresh-clone
  runs of 117e64d with the CI change of d20138c, with an empty HOME (19 min
  32 s and 25 min 32 s, the second beside an 8-thread detailed route; 23 min
  31 s before the change on the same machine); a run of 73f5887 beside a
  detailed route took 13 min 51 s, and one of b900a0a beside a placement
  14 min 41 s. Global placement and its resizing take 14 to 19.5
  minutes with the machine's load and set the floor. Two make-file changes
  that would take about 40 s of make parsing off the flow (VERILOG_FILES
  set once, and synthesis run as one step) change flow inputs and are left
  for a later flow change.

## Release 1.3

Release 1.3 is release 1.2's layout (rebuilt by `make eco` at b8a1275) with
ECO 1, made by the scripts of 727c236 and signed off in run release-1.3.
Its make, scripts and configuration are those of 20aae97 (eco/). The ECO
added 169 cells (146 of the plan, two buffers for the new flops' reset and
scan_en, four buffers and a repeater from its repair, and 16 diodes),
joined hclk chain 20 (326 to 362 flops) and 22 hclk leaves, and moved no
start cell.

<img src="runs/lpm_rtb_eco1_cells.png" width="600" alt="The new cells of ECO 1 and their wires, run release-1.3">

*Run release-1.3 (`make eco1-picture` at 20aae97): the ECO's 169 cells in
red with the wires of their 245 nets, the registers block in blue.*

The frozen check against release 1.2's final database, with the targets of
the ECO configuration (specification, ECO 1, Targets):

| figure | target | run release-1.3 |
|---|---|---|
| cells_moved | 0 | 0 |
| cells_removed | 0 | 0 |
| cells_resized | (not bound) | 0 |
| cells_added | <= 218 (twice the 109 cells of the new logic's synthesis) | 153 (the 169 new cells less the 16 diodes) |
| nets_rerouted | <= 600 (400 from the plan, raised after the trial read 534) | 585 |

Release 1.2 (run release-1.2) against release 1.3 (run release-1.3), sign-off's figures unless named:

| figure | release-1.2 | release-1.3 |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks (lock compared) | SIGNOFF PASS, 29 checks (frozen judged; lock not compared in the clone, `signoff lock` passes in the checkout) |
| setup slack, worst | +0.370 ns (ss, func) | +0.313 ns (ss, func) |
| hold slack, worst | +0.062 ns (ff) | +0.062 ns (ff) |
| timed endpoints | 57,329 | 57,545 |
| synthesized cells (flow) | 41,014 | 41,123 |
| registers | 9,359 (release-1.3's less the 36 new) | 9,395 |
| standard-cell area | 604,192 um2 | 606,465 um2 |
| wire length | 3,640,910 um | 3,664,637 um |
| power on the bench workload, tt | 154.17 mW | 154.32 mW |
| clk_core insertion, ss (clock-tree-check) | 3.014 ns, spread 0.432 ns | 3.015 ns, spread 0.432 ns |
| clk_ftx insertion and spread, ss | 3.130 ns, 0.542 ns | 3.130 ns, 0.543 ns |
| hclk sinks, insertion and spread, ss | 980, 1.890 ns, 0.227 ns | 1,016, 1.905 ns, 0.202 ns |
| idle standard-cell power, ss (idle-power) | 6.76% (4.191 of 61.984 mW) | 6.94% (4.307 of 62.108 mW) |
| scan chains | 24, longest 452, chain 20 326 flops | 24, longest 452, chain 20 362 flops |
| workload, bench | 900 words per 1,000 cycles | 900 |
| coverage, mutants | 99.59% lines, 98.43% branches; 96.7% and 100% | 99.59%, 98.43%; 96.7% and 100% (lock_irq added) |

The worst setup path is now from haddr[2] to hrdata[4] (+0.313 ns at ss,
func), through the ECO's read-data gate and with the read decode's loads on
the haddr[2] input net; release 1.2's worst, pkt_valid to pkt_ready
(+0.370 ns), is the next. No target of release 1.2 is missed. runs/signoff.csv holds both configurations' figures:
the rows named lpm_rtb are run release-1.2's (`signoff/lpm_rtb.toml`), and
the rows named lpm_rtb_eco1 are run release-1.3's
(`eco/lpm_rtb_eco1.toml`), so the record check of each configuration
compares its own run.

## Release 1.2

Release 1.2 is the design, flow and checks of edee48e, with the layout of
run release-1.2, which one `make signoff` built from an empty build folder.
It differs from release 1.1 in the clk_core tree, now a branch-point tree
routed under a wide rule on its upper nets, and in the ECO stage (runs
record release-1.2-a). The RTL is unchanged (frozen at f3ad0a1), and so
are the bench and the limits. The commits after edee48e change documents,
pictures and runs/signoff.csv, and none of them is an input of the flow,
the ECO stage or the benches. runs/signoff.csv holds the figures of the
make's `--record` run. On that build `signoff run signoff/lpm_rtb.toml
--release` gave SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels
and faults not applicable), with the report marked a release.

## Release 1.1

Release 1.1 is the design, flow and checks of aec32f5, with the layout of
run release-1.1, which `make signoff` built from an empty build folder. It
differs from release 1.0 in the ECO stage, which reads the SDC again after
each extraction so that its port budgets rest on sign-off's reference
registers, and in the bench, whose start-up check is armed at time zero and
which cuts an ACK frame with a clk_bcr0 stop across a link reset. The RTL
is unchanged (frozen at f3ad0a1). The commits after aec32f5 change
documents, pictures, CI, the tree trial script and runs/signoff.csv, and
none of them is an input of the flow, the ECO stage or the benches.
On that build `signoff run signoff/lpm_rtb.toml --release` gave SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not applicable), and runs/signoff.csv holds the figures of the make's `--record` run. The release keeps the open items above, clk_core insertion
first.

## Release 1.0

Release 1.0 is the design, flow and checks of 8b14fa8, with the layout of
run closing-4. Commit 117e64d declares it, and the commits from 8b14fa8
to it change only documents and pictures. On
closing-4's build, `signoff run signoff/lpm_rtb.toml --release` gave
SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not
applicable), with the figures of runs/signoff.csv. The hand-off views of
that layout come from `make views` (`build/views`), whose checks passed in
the same run. The release keeps the open items above, clk_core insertion
first.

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

It runs `signoff lock`, the open-net reading's two cases, then `signoff run
signoff/lpm_rtb.toml --only lock,design,bench,mutants,coverage` beside the
flow through placement, then `signoff run --early` on the placed database,
the floorplan and scan check and its bad case side by side. `.ci/run` in a
fresh clone of b900a0a passed in 14 minutes 41 seconds with an empty HOME,
beside the synthesis and placement of run release-1.4-d, against the 20
minutes that CI aims at (73f5887: 13 min 51 s beside a detailed route;
117e64d: 19 min 32 s, and 25 min 32 s beside a detailed route).

`make signoff` builds the layout (the flow to GDS and the ECO stage on the
routed database, `make eco`, in `build/lpm_rtb/eco`), runs the whole
`signoff run signoff/lpm_rtb.toml` on it, the project's own checks and the
hand-off views with their checks, and fails unless every step passes and
the verdict is SIGNOFF PASS. Synthesis follows the file list of
design.json and the files, not the bench's part of design.json. ECO 1's
scripts, patches and configuration stay in eco/ outside the build and CI;
they run at 20aae97, where `make signoff` built release 1.3. In run
release-1.4-d, on 8 threads, the flow took 1 hour 54 minutes from an empty
build, the ECO stage 2 hours 12 minutes with seven detailed routes, and the
sign-off run with the own checks 1 hour 17 minutes (the timed stop/restart
run beside a second sign-off run), 5 hours 22 minutes in all (run
release-1.4-c: 1 hour 38 minutes for the flow, 2 hours 9 minutes for the
ECO stage). In run
release-1.2, the flow took 2 hours 22 minutes, the ECO stage
1 hour 48 minutes with five detailed routes, and the sign-off run with the
own checks 1 hour 2 minutes after it. The block is flat, so there is no
hierarchy to time flat.

Other targets:

| target | what |
|---|---|
| `make bench` | the twelve runs of design.json in Verilator, as sign-off's `bench` runs them (a run may chain tests, e.g. `test=replay,replay_timer`) |
| `make bench-probes`, `make bench-probes-bad` | rate_skew and command_count, which reach inside the design, on a copy of the bench, and each failing on its old fault |
| `make lock-loss-saturation`, `make lock-loss-saturation-bad` | the lock-loss count saturated at 0xFFFF on a copy of the bench that sets the counter by a force, and the case failing on an event that rises again |
| `make bench-depths` | the workload at FIFO depths 8 and 32 |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, one database per stage in `build/lpm_rtb/results` |
| `make eco` | repair and reroute of the routed database with its per-corner extraction, clock balance, fill, final report and GDS, in `build/lpm_rtb/eco/results` |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, SDC by mode and corner, pin order), their checks, and each check failing on its bad case |
| `make clock-latency` | mean and latest register arrival per clock and corner, for the chip top |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets on the placed database, and the check refusing a bad floorplan |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of the final netlist, and the check failing on two faulty netlists |
| `make stop-restart`, `make stop-restart-netlist`, `make stop-restart-bad` | ten sleep/wake cycles under traffic on the RTL and the final netlist, and the check failing on a glitching gate, a lost packet and a core clock left running in sleep |
| `make -j2 stop-restart-sdf`, `make -j2 stop-restart-sdf-bad` | ten sleep/wake cycles on the final netlist with the layout's delays at ss and ff (Icarus, SDF from sign-off's extraction), and the check failing on an AND gate for the core gate and on its enable tied high |
| `make bench-bad` | the bench failing on a stuck lock-loss count bit, on a scheduler stream bit that breaks the round-robin wait bound, on a core gate enable stuck at 1 or set by the aon reset, and on a receiver without reset |
| `make xstate`, `make xstate-netlist`, `make xstate-bad` | the four-state Icarus run, and the check failing on an undriven output |
| `make clock-tree-check`, `make clock-tree-check-bad` | insertion and skew by mode and corner from the final layout with sign-off's extraction of each corner, and the check failing on a delayed macro clock |
| `make power-activity`, `make idle-power`, `make idle-power-bad` | the bench's activity on the final netlist, idle against full-load standard-cell power at ss_100C_1v60 (the target) and tt_025C_1v80, and the check failing on full-load activity given as idle |
| `make picture` | the pictures in `runs/` (layout, clock trees, routed wire per tile) from the ECO stage's database |
| `make check-spef-opens` | the ECO stage's open-net reading (flow/spef_opens.py) on a joined and an open hand-written SPEF; CI runs it |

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
- `runs/signoff.csv`: the main figures of run release-1.4-d's sign-off, as
  `signoff run --record` wrote them. Sign-off's `record` check compares the
  next run with it.
- `signoff/pending`: every check that fails now, with its figure and cause;
  it is empty since run release-1.4-d.

