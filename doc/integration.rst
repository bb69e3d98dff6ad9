==================================
Realgar-MSU integration notes
==================================

Realgar-MSU is delivered as a hardened, flat ASAP7 block for the shader core.
These notes give the top-level owner what is needed to place, clock, power,
scan and test it. The figures come from run r24, the release run of
release 1.1: one ``make signoff`` from a clean checkout, whose one layout
sign-off passes under the 1.0 GHz grade (``signoff/realgar_msu.toml``) and
the 1,100 MHz grade (``signoff/realgar_msu_1100.toml``), as the README's
status table states (runs/runs.rst, r24). Setup and hold meet sign-off's
slack check on r24 at 909 ps (setup +8.6 ps at SS, hold +7.5 ps at FF) and
at 1.0 ns (setup +62.6 ps). The committed views are r24's;
``make views`` rebuilds them from the final database of any run.

Outline
=======

The block is an L: a square of side S = 179.28 um whose northeast quarter
(x > S/2 and y > S/2) is left to the texture unit. The bounding box is
32,141.3 um\ :sup:`2`, the L itself 24,106.0 um\ :sup:`2`. The notch holds
nothing of the block on any layer, from M1 to M9: no cell, wire, pin or
obstruction, so the texture unit can be placed and routed into it. The LEF
abstract (``build/views/realgar_msu.lef``, committed as
``views/realgar_msu.lef``) has the L outline, obstructions over the L only,
the signal pins with their layers, and VDD and VSS on their M9 straps.

Pins
====

Every signal pin lies on the die edge, 0.4 um long. Pins on the west and east
edges alternate between M4 and M6, pins on the south and north edges between
M5 and M7. No pin is placed on the two edges of the notch.

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - Interface
     - Edge
     - Pins
     - Order
   * - ``be_`` (pixel back-end)
     - West, whole edge
     - 516
     - South to north: lanes 0 and 1 (request bits, then response bits of
       each lane), the port's controls, then lanes 2 and 3
   * - ``clk``, ``rclk``, ``rst_n``, ``rrst_n``
     - West, at 5S/12 from the south edge
     - 4
     - Between lanes 1 and 2
   * - ``l2_`` (L2 slice)
     - South, whole edge
     - 516
     - West to east: each bit of the spill word beside the same bit of the
       fill word, bits 0 to 127, the valids and readies, then bits 128 to 255
   * - ``axi_`` (AXI4-Lite registers)
     - North edge of the west leg
     - part of 212
     - West to east, ahead of the command port
   * - ``cmd_`` (commands and completions)
     - North edge of the west leg
     - part of 212
     - East of the AXI pins
   * - ``scan_``
     - East edge of the south leg, below the color SRAM row
     - 34
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``

The exact position and layer of each pin is in the LEF abstract; the pin
functions and protocols are in doc/interface.rst.

Clocks
======

``clk`` runs at 1.0 GHz, or at 1.1 GHz in the 1,100 MHz grade (below).
``rclk`` runs at half of ``clk`` (500 or 550 MHz) for the AXI4-Lite register
port and must come from the parent's divider of ``clk``: it rises 0 to 80 ps
after every second ``clk`` edge at the slow corner and 0 to 50 ps at the fast
corner, at the block's pins, at either grade. The parent must meet that
window; the block's constraints assume it (``constraints/common.tcl``).
Both clocks enter at the middle of the west edge. The gated and ungated
registers share one trunk from the port to where their subtrees part near
the registers. On the final layout of r24 (the two sessions of ``make
final-skew``, run directly on r24's build, extracted wires, late arrivals
at SS and early ones at FF with the constraints' 5% derate;
``runs/r24_final_skew.txt``) the mean insertion delay at SS is 353.0 ps for
the ungated and 364.1 ps for the gated ``clk`` registers, 327.5 ps for the
SRAMs, and 434.6 and 441.7 ps for the ``rclk`` registers; at FF 182.6,
185.0, 171.7, 184.3 and 184.9 ps. The ECO rounds delay the clocks of a few
clock gates and registers on purpose, for setup, so the ``clk`` registers
spread from 310.6 to 401.4 ps at SS. Sign-off's port-skew check puts the
``clk`` port registers within 31.7 ps of their mean at SS (50 allowed,
mean 337.7 ps) and the ``rclk`` ones within 7.5 ps (mean
377.6 ps), and the Liberty models carry these latencies in their arcs.

Resets
======

``rst_n`` and ``rrst_n`` are asynchronous, active low, and each enters a
three-flop synchronizer on its own clock. ``rst_n`` resets the core (the
back-end, L2 and command ports, the spill and refill engines and the BIST);
``rrst_n`` resets the register block. Each can be asserted alone: the ports
of the domain in reset close one cycle before its logic enters reset, and
the other domain keeps working and sees the core as in reset (STATUS bit 8).
No valid, ready or response output is unknown after either reset, alone or
together (``make check-reset-x``). The reset rules are in doc/spec.rst.

Scan
====

The block has 16 scan chains of 717 or 718 flops (11,474 scan flops, one
lockup latch in chain 15 where it passes between ``rclk`` and ``clk``
registers). ``scan_mode`` high bypasses the reset synchronizers, holds the
SRAMs idle and gives the tester direct control of the logic resets;
``scan_en`` high shifts. In scan both ``clk`` and ``rclk`` must be driven from
the same 100 MHz test clock. The chain order is written by the flow to
``build/flow/scan_chains.txt``. The ASAP7 scan flop has only an inverting
output, so a chain inverts its data at every flop; ``make check-scan-flush``
shifts patterns through every chain of the final netlist.

Memory test
===========

A March C- over all 24 SRAMs runs from the register port:

1. Write 1 to CONTROL (0x004) bit 0 (``bist_start``). The start is refused
   (STATUS bit 3) if a command is queued when it is handled.
2. Poll STATUS (0x008) until bit 1 (``bist_done``) is set; bit 0
   (``bist_busy``) is high meanwhile. The command port is closed from the
   moment the start is handled (after a running command has written its
   completion) until the March ends or the start is refused.
3. STATUS bit 2 (``bist_pass``) is set if no SRAM failed. BIST_FAIL (0x00C)
   has one bit per SRAM: bits 0 to 15 for the pointer SRAMs, 16 to 23 for
   the color SRAMs. BIST_CYCLES (0x010) gives the March length in ``clk``
   cycles (2,565 in the bench).

A core reset during the March ends it and sets STATUS bit 4.

Power
=====

The block has one supply pair, VDD and VSS at 0.7 V. At the sustained
workload at the typical corner it draws 129.1 mW at 1.0 GHz, 107.9 mW of it
in the SRAMs, so about 185 mA per rail, and 141.6 mW at 1.1 GHz, about
202 mA per rail (sign-off's power check of each grade on r24). The SRAM
power rests on the kit's typical SRAM view and is an estimate.

The block's mesh fills M8 and M9 over the whole L, each rail taking 45% of
each layer in 2 um straps at a 4.4 um pitch per rail, with 0.2 um between the
two rails' straps. The parent's grid
must feed it only at the bump sites that the block's IR analysis assumes,
one per rail every 50 um in each axis, as 16 um pads on the block's M9
straps of their own net:

* VDD at x = 12.5 + 50i um, y = 37.5 + 50j um
* VSS at x = 37.5 + 50i um, y = 12.5 + 50j um

from the block's lower left corner, ten of each on the L and none over the
notch. ``signoff/realgar_msu.bumps.toml`` lists the feed points. The block's
static drop from bump to cell is its whole share of the IR budget, 3% per
rail. With the grid derived from the current (specification, Grid from the
current), sign-off's static drop on r24's final layout is 2.04% on VDD and
1.57% on VSS at 1.0 GHz, and 2.23% on VDD and 1.72% on VSS at 1.1 GHz, inside that share and
the 2.5% aim.

The parent must route nothing over the block on M8 and M9 except its
connections to these sites, and nothing of its own over the block on M1 to
M7, which the block's signals use (M2 to M7) along with its clock trees (M4
to M7).

The 1,100 MHz grade
===================

The block signs off at a second grade, ``clk`` at 909 ps (1.1 GHz) and
``rclk`` at 1,818 ps, on the same layout as the 1.0 GHz grade (doc/spec.rst,
The 1,100 MHz grade; run r24, both sign-offs passed). What the parent must
meet at each grade:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` / ``rclk`` period
     - 1,000 / 2,000 ps
     - 909 / 1,818 ps
   * - ``rclk`` window behind every second ``clk`` edge
     - 0 to 80 ps at SS, 0 to 50 ps at FF
     - the same
   * - time outside the block on ``be_``, ``l2_``, ``cmd_`` (``clk``) and
       ``axi_`` (``rclk``)
     - 350, 500, 450 and 900 ps
     - 318.15, 454.5, 409.05 and 818.1 ps
   * - setup / hold slack inside the block (sign-off, r24)
     - +62.6 ps at SS / +7.5 ps at FF
     - +8.6 ps at SS / +7.5 ps at FF
   * - power at the workload, TT (estimate)
     - 129.1 mW
     - 141.6 mW
   * - static IR drop, VDD / VSS (estimate)
     - 2.04% / 1.57%
     - 2.23% / 1.72%

The clock insertion delays above are the same layout's at either grade.
The committed timing models serve both grades: their arcs are delays and
setup and hold times, which do not depend on the period; the parent
applies its own period and uncertainty.

Timing views
============

``make views`` writes the hand-off views of the final database into
``build/views/``, one target each: the GDS, the LEF abstract, the netlist
with and without supply pins, the parasitics extracted at SS and at FF (the
kit has one set of extraction rules, so both hold the same figures), the
Liberty timing models at SS and FF (each written in an OpenROAD session of
its own, from constraints without driving cells or loads), and the SDC of
each mode. The abstract and the two models are committed in ``views/`` by
``make views-commit``; views/README.md says which run they come from and
what the models leave out: on-chip-variation derates, the ``rclk`` window,
clock uncertainty, the input slew, and an early clock-to-output arc, so a
hold check at the top against the block's outputs is optimistic. The model
writer (OpenROAD's write_timing_model) writes only the latest arc; on r24's
final layout ``make check-models`` measures that it exceeds the flat
earliest clock to output by up to 173.0 ps at FF and 216.2 ps at SS
(``l2_spill_data[90]``), the margin that the parent's hold check on the
block's outputs must add, and that with the flat earliest arcs the outputs
still meet the output hold budget by 41.0 ps at FF and 89.7 ps at SS. ``make
check-models`` compares every arc with flat timing of the same database and
with the port budgets. Timing figures that pass through an SRAM rest on its
typical-only view and are estimates. The port budgets of the interfaces
(doc/spec.rst) hold in every mode.
