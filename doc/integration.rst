==================================
Realgar-MSU integration notes
==================================

Realgar-MSU is delivered as a hardened, flat ASAP7 block for the shader core.
These notes give the top-level owner what is needed to place, clock, power,
scan and test it. The figures come from run r19 (a fourth ECO round on a
copy of r17's build), from run r17 (the third round, for the static IR
drop) and, for the stages before it, from run r16, one ``make signoff``
from a clean checkout (runs/runs.rst), as the README's status table states.
Setup and hold meet sign-off's slack check in r19 (+0.5 ps and +0.2 ps);
the release run of the release commit is recorded in the README. The
committed views are r19's;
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

``clk`` runs at 1.0 GHz. ``rclk`` runs at 500 MHz for the AXI4-Lite register
port and must come from the parent's divider of ``clk``: it rises 0 to 80 ps
after every second ``clk`` edge at the slow corner and 0 to 50 ps at the fast
corner, at the block's pins. The parent must meet that window; the block's
constraints assume it (``constraints/common.tcl``). Both clocks enter at the
middle of the west edge. On the final layout of r19 (the two sessions of ``make final-skew``,
run directly on r19's build, extracted wires, late arrivals at SS with the constraints' 5% derate) the
``clk`` registers' mean insertion delay is about 335 ps and the ``rclk``
registers' about 400 ps; at FF (early arrivals) 170 and 167 ps. The third and fourth ECO rounds delay the clocks of a few clock gates and
registers on purpose, for setup (runs/runs.rst, r16 and r19), so the
``clk`` registers spread from 286 to 423 ps at SS. The port registers of ``clk`` lie
within 35 ps of their mean (50 allowed) and those of ``rclk`` within 6 ps
in sign-off's port-skew check, and the Liberty models carry these latencies
in their arcs.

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

The block has 16 scan chains of 697 or 698 flops (11,160 scan flops, one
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

1. Write 1 to CONTROL (0x004) bit 0 (``bist_start``). A start while a command
   is queued is refused (STATUS bit 3).
2. Poll STATUS (0x008) until bit 1 (``bist_done``) is set; bit 0
   (``bist_busy``) is high meanwhile, and the command port is closed.
3. STATUS bit 2 (``bist_pass``) is set if no SRAM failed. BIST_FAIL (0x00C)
   has one bit per SRAM: bits 0 to 15 for the pointer SRAMs, 16 to 23 for
   the color SRAMs. BIST_CYCLES (0x010) gives the March length in ``clk``
   cycles (2,565 in the bench).

A core reset during the March ends it and sets STATUS bit 4.

Power
=====

The block has one supply pair, VDD and VSS at 0.7 V. At the sustained
workload at the typical corner it draws 126.7 mW (sign-off's power check on
r17 and r19), 107.9 mW of it in the SRAMs, so about 180 mA per rail. The SRAM power
rests on the kit's typical SRAM view and is an estimate.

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
current), sign-off's static drop on r19's final layout is 2.02% on VDD and
1.21% on VSS, inside that share and the 2.5% aim.

The parent must route nothing over the block on M8 and M9 except its
connections to these sites, and nothing of its own over the block on M1 to
M7, which the block's signals use (M2 to M7) along with its clock trees (M4
to M7).

The 1,100 MHz grade
===================

The block is being made to sign off at a second grade, ``clk`` at 909 ps
(1.1 GHz) and ``rclk`` at 1,818 ps, on the same layout as the 1.0 GHz grade
(doc/spec.rst, The 1,100 MHz grade). Until a layout of it is signed off, the
figures here for that grade are estimates or come from the runs named.

* Clocks. The parent gives ``rclk`` the same window behind every second
  ``clk`` edge at either grade (0 to 80 ps at SS, 0 to 50 ps at FF). The
  clock trees of the grade's branch give the gated and ungated registers one
  trunk: on run g04's trees, before routing, the ``clk`` registers sit at
  357 to 366 ps on the mean at SS and the ``rclk`` registers at 450 to
  457 ps, so the parent's balance figures change with that layout and are
  given with it.
* Ports. The parent meets the same shares of the period: 318.15, 454.5,
  409.05 ps outside the block on ``be_``, ``l2_`` and ``cmd_`` and 818.1 ps
  on ``axi_`` at 1.1 GHz, against 350, 500, 450 and 900 ps at 1.0 GHz.
* Power. At 1.1 GHz the macros take 3.3 and 1.1 mW at one access per cycle
  (color and pointer SRAM) against 3.0 and 1.0 mW, and the block about
  139 mW at the workload (126.7 mW times 1.1, an estimate), about 200 mA
  per rail.
* IR drop. The static drop follows the current: about 2.2% on VDD and 1.3%
  on VSS at 1.1 GHz, from 2.02% and 1.21% at 1.0 GHz (r19), inside the 3%
  share with the same grid and feed points.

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
writer (OpenROAD's write_timing_model) writes only the latest arc; on r21's
final layout (release 1.0's flow again) ``make check-models`` measures that
it exceeds the flat earliest clock to output by up to 85.9 ps at FF
(``cmd_done_valid``) and 191.0 ps at SS, the margin that the parent's hold
check on the block's outputs must add, and that with the flat earliest arcs
the outputs still meet the output hold budget by 44.1 ps at FF and 91.4 ps
at SS. ``make
check-models`` compares every arc with flat timing of the same database and
with the port budgets. Timing figures that pass through an SRAM rest on its
typical-only view and are estimates. The port budgets of the interfaces
(doc/spec.rst) hold in every mode.
