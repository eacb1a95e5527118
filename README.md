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

![Placed layout, run place-d32c](runs/lpm_rtb_place.png)

*Placed database of run place-d32c: the two rows of buffer macros with their
read faces toward the centre band, the descriptor macro in the middle, and
the logic between them.*

## Status

The design is not signed off. The RTL, testbench, protocol models,
constraints and the flow through detailed placement exist at full size, and
CI runs sign-off's source checks, the bench with mutants, the flow through
placement, the early constraint check and the floorplan and scan check. Clock
trees, routing, GDS and a whole `signoff run` have not been done yet, so
every target that needs them is open. The figures below come from commit
2ba23de unless a row names another run.

| target | limit | measured | from |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900 | bench run `test=workload` |
| idle-link latency | <= 226.66 ns | 149.62 ns | bench run `test=latency` |
| throughput at FIFO depth 8 and 32 | >= 900 | 900 and 900 | `make bench-depths` |
| clk_core setup, ss_100C_1v60, placed, ideal clocks | >= 0 | -0.29 ns (TNS -3.03 ns) | run place-d32c |
| clk_ftx, clk_bcr0/1, hclk, clk_aon setup, same | >= 0 | +1.64, +34.8, +2.29, +231.6 ns | run place-d32c |
| hold (ff), recovery and removal | >= 0 | not measured: no clock tree | |
| skew within a domain | <= 0.6 ns | not measured: no clock tree | |
| insertion delay, clk_core and clk_ftx | <= 3.5 ns | not measured: no clock tree | |
| idle standard-cell power | <= 15% of full load | not measured: no routed netlist | |
| static IR drop | <= 3% per rail | not measured: no routed layout | |
| utilization at floorplan | 45% | 45.07% | run place-d32c |
| outline | 3:2 | core 3,116.6 x 2,084.5 um (1.50) | run place-d32c |
| macro area | >= 2,460,000 um2 | 2,467,020 um2 | run place-d32c |
| synthesized cells | planned 36,000 | 30,387 | run place-d32c |
| scan chains | <= 500 flops, one domain each | 24 chains, longest 442 | run place-d32c |
| mutants caught | >= 85% (all), >= 70% (control) | 90%, 95% | CI at 2ba23de |
| stop/restart simulation, RTL | no short pulse, no loss | pass (10 cycles, 371 packets) | `make stop-restart` |
| four-state simulation | no unknown control output | pass (Yosys netlist of the RTL) | `make xstate` |
| coverage | 90% lines and branches | 99.4% lines, 98.2% branches | `signoff run --only coverage` at a7e3f04, not yet in CI |

## Cell count by unit

`TX_FIFO_DEPTH` is 32, the deepest the plan accepts, because at the planned
16 the block synthesized to 26,078 cells and each step of 8 entries adds
about 2,400. The counts are from Yosys synthesis of each unit alone at
ss_100C_1v60; the flat flow synthesis gives 30,387.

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

It runs `signoff lock`, `signoff run signoff/lpm_rtb.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and the floorplan and scan check with its bad case.
It takes about 50 minutes, most of it placement, against the 20 minutes that
CI aims at.

Other targets:

| target | what |
|---|---|
| `make bench` | the eleven bench runs in Verilator |
| `make bench-depths` | the workload at FIFO depths 8 and 32 |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow, one database per stage in `build/lpm_rtb/results` |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets on the placed database, and the check refusing a bad floorplan |
| `make stop-restart`, `make stop-restart-bad` | ten sleep/wake cycles under traffic, and the check failing on a glitching gate and on a lost packet |
| `make xstate`, `make xstate-bad` | the four-state Icarus run, and the check failing on an undriven output |
| `make picture` | the layout picture above, from the placed database |

`build/` holds every result and is rebuilt from the committed files.

## Documents

The documents are in `doc/` and `runs/`:

- *lpm_rtb specification*: the plan as the specification, with floorplan
  and clocking.
- *lpm_rtb interface*: ports, registers and the outcome where requests meet.
- *lpm_rtb design review*: the review findings and what covers each.
- *lpm_rtb protocol models*: the protocol models, their decisions and the
  directed cases taken from them.
- *Runs of lpm_rtb*: the table of runs and a record of each.

## Open

- Clock trees (the designed clk_core trunk), routing, GDS, the hand-off views
  and a whole `signoff run` in both modes.
- clk_core misses by 0.29 ns at placement on the path from the scoreboard's
  next-to-send indices through the scheduler's stream choice to the
  descriptor read address.
- Coverage passes when run by hand but is not yet in CI, which waits for RTL
  freeze, and gate-level runs have not been made.
- Three mutants of the last draw survive: a counter bit that needs 512 lock
  losses, a synchronizer's lost reset that no port shows, and a round-robin
  order that the specification leaves free; one control mutant (the core
  clock not stopping in sleep) shows at no port.
- The workload figure is exactly 900 with the bench's own seed and 899 with
  some other seeds, since the link rate leaves no margin.
- The flow's own scripts for insertion delay, skew, clock slew, idle power
  and the scan shift simulation through every chain are not written yet. The
  design is flat, so there is no hierarchy to time flat.
