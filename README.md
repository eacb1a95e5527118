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

![Final layout, run route-final](runs/lpm_rtb_final.png)

*Final layout of run route-final, with the met4 and met5 grid on top: the
two rows of buffer macros with their read faces toward the centre band,
the descriptor macro in the middle, and the logic between them.*

## Status

The design is routed and streamed, and one whole `signoff run` in both modes
has been made on it (run route-final, flow at commit 21bc102, RTL frozen at
f3ad0a1). It is not signed off: the verdict was SIGNOFF FAIL, with 26 checks
passed and slack, clocks and electrical failed. Each miss now stands in
`signoff/pending` with its figure. After the whole run the shift SDC took
the crossing exceptions of func mode, which cleared the shift-mode hold
misses, and a timing-only run recorded it, with slack, clocks and
electrical open on their pending rows. The
figures below come from those runs and from the project's own checks on the
same layout, unless a row names another.

| target | limit | measured | from |
|---|---|---|---|
| ingress throughput, both links at full rate | >= 900 words per 1,000 core cycles | 900 | bench `test=workload`, sign-off run |
| idle-link latency | <= 226.66 ns | 149.62 ns | bench `test=latency`, sign-off run |
| throughput at FIFO depth 8 and 32 | >= 900 | 900 and 900 | `make bench-depths` at a7e3f04 |
| setup, func, ss_100C_1v60 | >= 0 | -0.634 ns, 46 endpoints (TNS -7.36 ns) | sign-off `slack` |
| setup and hold at the other corners, func | >= 0 | met | sign-off `slack` |
| hold, shift | >= 0 | +0.011 ns (tt); -1.35 ns at ss in the whole run, before the shift SDC took the crossing exceptions | sign-off `--only timing` after the whole run |
| recovery and removal | >= 0 | met in both modes at every corner | sign-off `slack` |
| insertion delay, clk_core and clk_ftx, ss with OCV | <= 3.5 ns | 4.80 and 4.08 ns | `make clock-tree-check` |
| skew within a domain | <= 0.6 ns | clk_core 1.46, clk_ftx 1.69, hclk 0.96 ns at ss; bcr0, bcr1, aon within | `make clock-tree-check` |
| port registers near the mean clock arrival | sign-off's | clk_ftx 0.78 ns (limit 0.5), hclk 0.74 ns (0.6) | sign-off `clocks` |
| clock-pin slew, typical | <= 150 ps | 609.6 ps, 538 of 9,359 pins over | sign-off `clocks` |
| slew and capacitance | Liberty's | 757 pins over slew and 102 over capacitance at ss | sign-off `electrical` |
| idle standard-cell power | <= 15% of full load | 6.15% (4.91 mW against 79.87 mW at tt) | `make idle-power` |
| static IR drop | <= 3% per rail | 0.040% on VPWR and VGND | sign-off `ir` |
| power on the bench workload | | 155.8 mW, 74.1 mW of it in the macros | sign-off `power` |
| DRC and LVS | clean | clean (the SRAMs are the kit's, not checked inside) | sign-off `drc`, `lvs` |
| routing and antennas | clean | clean | sign-off `routing`, `antenna` |
| equivalence, RTL match, structure, crossings | pass | pass | sign-off `equiv`, `rtl`, `structure`, `crossings` |
| gate-level bench | pass | pass on the synthesized and final netlists | sign-off `gatesim` |
| utilization at floorplan | 45% | 45.06% of 6,400,714 um2 | `make check-floorplan` |
| outline | 3:2 | die 3,120.6 x 2,087.2 um (1.495), core 1.502 | `make check-floorplan` |
| macro area | >= 2,460,000 um2 | 2,467,020 um2 | sign-off `goals` |
| synthesized cells | planned 36,000 | 41,014 | sign-off `size` |
| standard-cell area | | 0.417 mm2 synthesized, 0.591 mm2 placed | `make check-floorplan`, sign-off `placement` |
| scan chains | <= 500 flops, one domain each | 24 chains, 9,359 flops, longest 452 | `make check-floorplan` |
| scan shift through every chain | pass | pass, final netlist | `make scan-shift` |
| mutants caught | >= 85% (all), >= 70% (control) | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.45% lines, 98.27% branches | sign-off `coverage` |
| stop/restart simulation | no short pulse, no loss | pass on the RTL and on the final netlist (10 cycles, 371 packets) | `make stop-restart`, `make stop-restart-netlist` |
| four-state simulation | no unknown control output | pass, final netlist | `make xstate-netlist` |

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

It runs `signoff lock`, `signoff run signoff/lpm_rtb.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan and scan check with its
bad case. It took 25 minutes on a fresh clone at 1183402, against the 20
minutes that CI aims at.

`make signoff` builds the flow to GDS, runs the whole `signoff run` and the
project's own checks on the final layout, and fails unless every step
passes and the verdict is SIGNOFF PASS. The flow takes about 2 hours 10
minutes on 8 threads, of which detailed routing is about an hour, and the
sign-off run about 40 minutes. The block is flat, so there is no hierarchy
to time flat.

Other targets:

| target | what |
|---|---|
| `make bench` | the eleven bench runs in Verilator |
| `make bench-depths` | the workload at FIFO depths 8 and 32 |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, one database per stage in `build/lpm_rtb/results` |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets on the placed database, and the check refusing a bad floorplan |
| `make scan-shift`, `make scan-shift-bad` | shift through every chain of the final netlist, and the check failing on two faulty netlists |
| `make stop-restart`, `make stop-restart-netlist`, `make stop-restart-bad` | ten sleep/wake cycles under traffic on the RTL and the final netlist, and the check failing on a glitching gate and on a lost packet |
| `make xstate`, `make xstate-netlist`, `make xstate-bad` | the four-state Icarus run, and the check failing on an undriven output |
| `make clock-tree-check`, `make clock-tree-check-bad` | insertion and skew by mode and corner from the final layout, and the check failing on a delayed macro clock |
| `make power-activity`, `make idle-power`, `make idle-power-bad` | the bench's activity on the final netlist, idle against full-load standard-cell power, and the check failing on full-load activity given as idle |
| `make picture` | the layout picture above, from the final database |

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
- `runs/signoff.csv`: the main figures of the last whole sign-off run, with
  the timing figures renewed by the timing-only run after it, as
  `signoff run --record` writes them. Sign-off's `record` check compares
  the next run with it.
- `signoff/pending`: every check that fails now, with its figure and cause.

## Open

- Setup at ss misses by 0.634 ns on sign-off's parasitics, where the flow's
  own extraction showed +0.02 ns, and 102 pins break Liberty's capacitance
  limit (the SRAM dout1 pins and the capture registers among them). Both
  need a repair round on the routed database with sign-off's parasitics, as
  a scripted ECO stage, which is not written yet.
- test_mode reaches the ftx gates' SCE pins unbuffered (5.94 ns of slew at
  ss), because the flow holds test_mode by case analysis and its repair
  skips the net.
- The clock trees miss their limits: clk_core insertion is 4.80 ns against
  3.5 ns and its skew 1.46 ns against 0.6 ns, clk_ftx 4.08 ns and 1.69 ns,
  hclk skew 0.96 ns. The ftx_data port registers sit 0.78 ns from the
  clk_ftx mean, and 538 clock pins exceed 150 ps of slew at typical. The
  structures tried are in the runs record (cts-trials).
- The hand-off views (LEF, Liberty, SPEF and SDC for the chip top) are not
  built yet.
- Mutant survivors of the last draw: a bcr snapshot bit stuck at 0, a
  synchronizer's lost reset that no port shows, a round-robin pick bit that
  the specification leaves free, and one control mutant (the core clock not
  stopping in sleep) that shows at no port.
- The workload figure is exactly 900 with the bench's own seed and 899 with
  some other seeds, since the link rate leaves no margin.
- Synthesis merged the enable synchronizers of the two ftx gates into one,
  since both take the same sequencer level, so one synchronizer drives both
  gates.
- The gate-level runs of our own are zero or unit delay, so they show
  function, not timing. Their clock gate is a hand model of sdlclkp_4 that
  follows the kit's functional model.
