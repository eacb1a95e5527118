lpm_rtb integration notes
=========================

``lpm_rtb`` is a flat sky130hd block of 3,120.585 x 2,087.16 um, with nine
SRAM macros, six asynchronous clocks and two modes (func and shift). These
notes are for the engineers who place it in the chip top. The clock insertion
figures are from run release-1.4-d, the layout of release 1.4, the IR and
chain figures from run closing-4, the layout of release 1.0, and the port
budgets are those of the block's SDC. clk_core insertion, which missed its
3.5 ns cap in releases 1.0 and 1.1, is within it in release 1.2 (*Runs of
lpm_rtb*, sections release-1.2 and tree-trials). The ports and registers are specified in the *lpm_rtb
interface* document, and the behaviour in the *lpm_rtb specification*.

Release 1.4
-----------

Release 1.4 is a new layout of the repaired RTL, with ECO 1's lock-loss
interrupt (IRQ_STATUS[5:4] and IRQ_ENABLE[5:4]) part of it. Ports, pins,
outline, clocks, modes and registers are as in release 1.3. Two rules of
the interface are new to integrators: ``seq_wake`` must be held high for at
least 1 us, and a CMD write made while the same command is still in
transfer waits behind it (interface, Registers, CMD). The insertion figures
below are run release-1.4-d's (``make clock-latency`` on its build; the
same as run release-1.4-c's), and the IR and chain figures are from the
earlier runs that they name (*Runs of lpm_rtb*, release-1.4-d).

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed
database named by ``VIEWS_DB``, by default the final database of the ECO
stage. We hand over these files:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lpm_rtb.gds``
     - byte copy of the GDS written beside the database
   * - ``lpm_rtb.lef``
     - abstract with every pin, and obstructions over the whole die on every
       occupied layer except met5, where only the supply straps are drawn
   * - ``lpm_rtb.v``, ``lpm_rtb.pg.v``
     - netlist, and the same with supply connections; tap, decap, fill and
       antenna cells are left out of both
   * - ``lpm_rtb.pins``
     - pin order: one row for each pin shape on the die edge, by edge and
       position from the south or west end, with its layer and width
   * - ``lpm_rtb.min.spef``, ``nom``, ``max``
     - extraction of the routed database with the kit's OpenRCX rules
   * - ``lpm_rtb_func.<corner>.sdc``, ``lpm_rtb_shift.<corner>.sdc``
     - the block's constraints for each mode and corner, without the block's
       derates, with the clocks ideal and ``set_clock_latency`` added
   * - ``lpm_rtb.<corner>.lib``
     - timing model of the block in func mode, with VPWR and VGND as
       ``pg_pin``

The corners are ss_100C_1v60 (maximum RC), tt_025C_1v80 (nominal RC) and
ff_n40C_1v95 (minimum RC). ``make check-views`` runs four checks, and
``make check-views-bad`` shows each of them failing on a planted fault:

.. list-table::
   :header-rows: 1

   * - target
     - what it compares
   * - ``check-views-pins``
     - the RTL port list against the LEF and each Liberty model: every port
       present once, with its direction, and VPWR and VGND as supplies
   * - ``check-views-lef-gds``
     - the LEF size and every LEF pin rectangle against the shapes and
       labels in the GDS, layer by layer
   * - ``check-views-liberty``
     - at each corner, setup and clock-to-output of sample ports of every
       clock in the model against the database timed with its SPEF, within
       50 ps or 2%
   * - ``check-views-pin-order``
     - the pin table against the pin shapes of the database, one to one, in
       order along each edge

Clocks
------

Every clock enters on its own pin and all six are asynchronous to each other.
In shift mode each clock pin carries the 20 MHz test clock.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - func period (ns)
     - shift period (ns)
     - root gate
     - tree
   * - clk_core
     - north
     - 12.0
     - 50
     - ``u_clocks.u_core_gate`` (sdlclkp_4) at the pin
     - our inverter tree of seven levels to 468 leaves, with its own leaf
       at each of the 18 SRAM clock pins
   * - clk_ftx
     - south
     - 13.333 (26.667 at half rate)
     - 50
     - ``u_clocks.u_ftx0_gate`` and ``u_ftx1_gate`` at the pin
     - below each gate a clkbuf_16 root and four inverter levels
   * - clk_bcr0, clk_bcr1
     - south
     - 80
     - 50
     - none
     - the tree builder's clkbuf_16 tree, three levels
   * - hclk
     - west
     - 20
     - 50
     - none
     - our inverter tree, the same depth as clk_ftx, 73 leaves
   * - clk_aon
     - east
     - 500
     - 50
     - none
     - the tree builder's clkbuf_16 tree, three levels

The enable synchronizers of the root gates are clocked ahead of the gate, and
a clkbuf_4 chain brings them to the mean arrival of their clock at
ss_100C_1v60.

Insertion delay
~~~~~~~~~~~~~~~

``make clock-latency`` measures the insertion delay of the routed database
at each corner, in func mode, and writes
``build/own_checks/latency/clock_latency.rst``. The run reads sign-off's
extraction at ss_100C_1v60 and ff_n40C_1v95, and a nominal-RC extraction of
the same database at tt_025C_1v80, since sign-off extracts no typical corner.
Arrivals are counted from the clock edge at the port, which the block's SDC
drives with a buf_4. The mean is taken over the register clock pins, each at
the midpoint of its early and late arrival. The latest is the latest late
arrival, with the 5% derate. The figures below are from run release-1.4-d.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - ss mean (ns)
     - ss latest (ns)
     - tt mean (ns)
     - tt latest (ns)
     - ff mean (ns)
     - ff latest (ns)
   * - clk_core
     - 7,497
     - 2.597
     - 2.952
     - 1.489
     - 1.703
     - 1.028
     - 1.169
   * - clk_core, SRAM clock pins
     - 18
     - 2.570
     - 2.868
     - 1.471
     - 1.645
     - 1.010
     - 1.126
   * - clk_ftx
     - 470
     - 2.303
     - 2.649
     - 1.280
     - 1.474
     - 0.856
     - 0.990
   * - clk_bcr0
     - 259
     - 2.091
     - 2.238
     - 1.201
     - 1.287
     - 0.805
     - 0.863
   * - clk_bcr1
     - 259
     - 1.944
     - 2.070
     - 1.110
     - 1.186
     - 0.743
     - 0.796
   * - hclk
     - 1,022
     - 1.674
     - 1.865
     - 0.970
     - 1.080
     - 0.666
     - 0.739
   * - clk_aon
     - 180
     - 2.633
     - 2.772
     - 1.508
     - 1.589
     - 0.990
     - 1.043

The gated output of the clk_core gate is reached at 0.487 ns at ss, that of
the ftx0 gate at 0.384 ns and that of the ftx1 gate at 0.508 ns. clk_aon
includes three clkbuf_16 repeaters from its port, and clk_bcr0 and clk_bcr1
two each, which the ECO stage adds because each tree's root sits 1.4 to
2.1 mm from its port. The specification's cap of 3.5 ns is met on clk_core
(2.952 ns) and on clk_ftx (2.649 ns).

The top must balance against the mean. The SDC views carry it as
``set_clock_latency`` for each clock and corner, and every port budget below
counts from it. The top should therefore clock the registers that talk to
the block at the block's mean arrival, which means feeding the block's clock
pin earlier by that figure. Note that the mean includes the delay of the
buf_4 that the block's SDC assumes at each clock pin. The Liberty models give
the tree from an undriven pin as ``min_clock_tree_path`` and
``max_clock_tree_path``, for example 2.14 to 2.34 ns for clk_aon at ss in
closing-4's views, against a mean of 2.396 ns with the buf_4 (in route-final,
before the repeaters, 1.07 to 1.11 ns against 2.908 ns). We have not measured
the mean without that driver, so the top's own driver must be timed in its
place.

Port budgets
------------

Each budget is an external delay against the clock of its interface, so the
outside may use that much of the period on each path. Every input is driven
by ``sky130_fd_sc_hd__buf_4`` and every output carries 10 fF. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. Minimum
external delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - func budget
     - shift budget
   * - north
     - ``pkt_valid``, ``pkt_data``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_stream`` in, ``pkt_ready``, ``pkt_space`` out
     - clk_core
     - 5.4 ns in and out
     - 20 ns
   * - south
     - ``ftx0_data``, ``ftx1_data`` out
     - clk_ftx
     - 6.0 ns out
     - 20 ns
   * - south
     - ``bcr0_sym``, ``bcr1_sym`` in
     - clk_bcr0, clk_bcr1
     - 40 ns in
     - 20 ns
   * - west
     - AHB-Lite inputs, ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` out
     - hclk
     - 9 ns in and out
     - 20 ns
   * - east
     - ``seq_wake`` in, ``seq_lane_en``, ``seq_half_rate``, ``seq_asleep``
       out
     - clk_aon
     - 250 ns in and out
     - 20 ns
   * - east
     - ``seq_lock``
     - none
     - at most 250 ns to the clk_aon registers, no hold check
     - 20 ns on clk_aon
   * - east
     - ``por_n``
     - none
     - at most one period of each clock to its reset synchronizers, no
       removal check
     - at most 30 ns
   * - east
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - ``scan_in`` at most 20 ns, no hold check
     - 20 ns

The block's SDC places every budget at the register nearest the clock's mean
arrival. The outside is assumed to launch and capture on the same clock,
arriving at the mean insertion delay, with its own clock-to-output, wire and
setup inside the budget. ``seq_wake``, ``seq_lock`` and ``por_n`` are
synchronized in the block and may change at any time. The budgets in shift
mode assume a tester clock of 50 ns on every clock pin and ``por_n`` held
still while the chains shift.

Reset, power-up and sleep
-------------------------

The sequencer runs on clk_aon and drives the block's clock gates and link
resets. The rules are in the specification's sections *Resets*, *Power
states and the sequencer* and *Training and rate*. Its pins, all on the east
edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``por_n``
     - in
     - power-on reset, low active, asynchronous assertion
   * - ``seq_wake``
     - in
     - wake request, a high level held for at least 1 us wakes the block
   * - ``seq_lock[1:0]``
     - in
     - PHY lock of each link
   * - ``seq_lane_en[1:0]``
     - out
     - PHY lane enable of each link
   * - ``seq_half_rate``
     - out
     - asks the PHY for clk_ftx at half rate
   * - ``seq_asleep``
     - out
     - the core clock is stopped and both links are off

Power-up:

- ``por_n`` is held low for at least 1,000 ns (two clk_aon periods), with
  clk_core, hclk and clk_aon running (clk_ftx and clk_bcr may be stopped).
- After ``por_n`` rises, the ahb domain leaves reset after two hclk edges and
  the aon domain after two clk_aon edges.
- The sequencer then runs the wake sequence: it opens the core gate, raises
  ``seq_lane_en``, releases the link resets, opens the ftx gates and starts
  training. The first packet word can transfer in the second core cycle
  after the core leaves reset, at the earliest.
- A link is up when its receiver has lock, a training reply has arrived and
  its ``seq_lock`` bit is high.

Sleep entry starts when ingress has been idle for ``IDLE_TIME`` aon cycles
(2,000 after reset) and ``CTRL.sleep_enable`` is 1. The core holds
``pkt_ready`` low at the next packet boundary and answers go or abort. On go
the sequencer closes both ftx gates, resets the links, lowers
``seq_lane_en`` and closes the core gate, then raises ``seq_asleep``. A wake
comes from ``pkt_valid``, from ``CMD.wake`` or from ``seq_wake``. The
sequencer lowers ``seq_asleep``, opens the core gate, raises
``seq_lane_en``, releases the link resets, opens the ftx gates and trains.
A wake source that fires before the ftx gates close aborts the entry (the
*Collisions* section of the interface document gives the other cases).

The chip may stop clk_core while ``seq_asleep`` is high, and the PHY may stop
clk_ftx while both lanes are off. Each must run again within 5 us of
``seq_asleep`` falling or a lane turning on.

After a wake both links train at full rate first. When no link has trained
after ``TRAIN_CFG.full_tries`` attempts, or a far end cannot take full rate,
the sequencer closes both ftx gates, raises ``seq_half_rate`` and waits
``TRAIN_CFG.settle`` aon cycles (8 after reset) before training again, so
the PHY must change clk_ftx within that time. clk_ftx runs only behind
closed gates while it changes.

Scan
----

``test_mode`` is static. At 1 it opens the root gates, bypasses every reset
synchronizer to ``por_n`` and holds the sequencer's reset and gate requests
inactive. ``scan_en`` selects shift. Both are on the east edge, as are the 24
chain ends ``scan_in[23:0]`` and ``scan_out[23:0]``. ``scan_out`` is 0 while
``scan_en`` is 0. Each chain holds the flops of one domain only, at most 452
in run closing-4:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - shift clock pin
   * - 0 to 15
     - core
     - clk_core
   * - 16
     - ftx0
     - clk_ftx
   * - 17
     - ftx1
     - clk_ftx
   * - 18
     - bcr0
     - clk_bcr0
   * - 19
     - bcr1
     - clk_bcr1
   * - 20 to 22
     - ahb
     - hclk
   * - 23
     - aon
     - clk_aon

In shift mode every one of the six clock pins must carry the 50 ns test
clock, since no chain crosses a domain and no lockup latch is placed between
domains.

Supplies
--------

VPWR and VGND are met5 straps across the whole die width, 1.6 um wide, in
alternation every 13.6 um (27.2 um between straps of one net), 75 for VPWR
and 76 for VGND, from y = 23.68 um to 2,065.28 um. The LEF gives each strap
as a pin, with a pin shape at its west and east ends as well. The block has
no ring. The top must feed every strap at its west and east ends, which is
where the block's IR analysis placed its sources, and must keep its own met5
off the straps. Between the straps the LEF leaves met5 free for the top.

Sign-off's static IR analysis gave 0.040% on each rail (0.718 mV on VPWR,
0.716 mV on VGND, at 1.8 V, with the bench workload's 153.89 mW), in run
closing-4, as in closing-2 and route-final. It held every met5 pin shape of the rail at the ideal supply, and
each strap is a pin along its whole length, so the figure leaves out the drop
along the straps from their ends. The block therefore claims 0.040% of the
3% static budget for its met4 grid, rails and vias, and the top must count
the straps with its own grid. By hand, with met5 at 0.0285 ohm/sq, a strap
of 1.6 um fed at both ends and loaded evenly with 1/75 of 86.6 mA drops
about 8 mV (0.45%) at the middle. This is an estimate, not an analysis.

SRAM views
----------

The eight 512x32 and one 256x32 macros are the kit's
``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``, which have a typical Liberty view only
(TT, 1.8 V, 25 C). That view is used at every corner, so every timing
figure that passes through a macro is an estimate. The block's SDC gives the
macros a derate of 10% (0.90 early, 1.10 late) against 5% for the cells. The
hand-off Liberty models are written without derates, so they hold neither.

What was not checked
--------------------

- The Liberty models carry no OCV, and their clock-to-output tables are
  shifted to the latest arrival at the port, so no early clock-to-output is
  given and the top's hold checks on block outputs are optimistic.
- The Liberty models are for func mode only. Shift mode has SDC views and
  no model.
- ``check-views-liberty`` compares setup and clock-to-output on sample ports
  only, and no hold arc.
- The timed stop/restart simulation (SDF from the layout at ss and ff) covers
  the root gates and ten clock pins behind them through ten sleep and wake
  cycles, with no packet traffic. Icarus skips the SDF's timing checks, so
  setup and hold at the cells were not simulated, and the SRAMs keep their
  behavioural delays. The other gate-level runs are zero or unit delay.
- The views have not been loaded in a chip top, and no top-level timing or
  physical check has been run with them.
- The insertion delays without the buf_4 at the clock pins were not
  measured.
