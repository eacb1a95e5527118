Runs of lpm_rtb
===============

Every run is the flat block at its real clocks on the designed floorplan,
with scan flops, clock gates, 5% derates and the specification's
uncertainty. Slack is at ss_100C_1v60 with placement parasitics and ideal
clocks, read with OpenSTA from the run's database. No run has reached clock
tree synthesis yet, so there are no hold, overflow or DRC figures.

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
