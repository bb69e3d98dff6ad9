# Realgar-MSU

Realgar-MSU is the multisample fragment store and spill/refill unit of a mobile
GPU shader core. It holds one 32x32-pixel tile at 4x MSAA in compressed form
(a 21-bit entry per pixel in 16 SRAMs of 64x21, unique RGBA8 colors in a pool
of 2,048 slots in 8 SRAMs of 256x32), serves the pixel back-end four pixels a
cycle with a fixed 5-cycle read latency, and spills and refills the tile to and
from the L2 slice as a packed stream of 256-bit beats. A March C- BIST tests
all 24 macros at once, and an AXI4-Lite register file on the 500 MHz register
clock reads its results. The block is built flat in ASAP7 at 1.0 GHz on an L
outline whose northeast quarter is left to the texture unit.

![Routed design, run r12](runs/r12_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The layout figures come from run r12 (see
[runs/runs.rst](runs/runs.rst)): RTL of commit 6ce3e3b, the RTL freeze
candidate, with the flow of commit ff4feef. The bench, coverage and mutant
figures are the sign-off command's on commit df19d98 (same RTL).

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | bench `test=workload`, P = 16 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | bench `test=workload` |
| back-end read latency | <= 5 cycles | 5 | bench `test=workload` |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | bench `test=bist` |
| RTL line / branch coverage | >= 90% | 99.3% / 99.2% | signoff coverage |
| mutants caught | 85% of 30 | 26 of 30, 86.7% (control logic 19 of 20) | signoff mutants on commit df19d98 |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000) | 60,060 | r12 synthesis |
| utilization over the L, scan flops, before repair | 52% | 51.9% (S = 179.28 um, bounding box 32,141.3 um2) | r12 floorplan |
| macro pins off their tracks | 0 | 0 | r12 floorplan |
| SLVT share of cells | <= 35% | 7.4% | r12 placement |
| setup, func, SS, placed (ideal clocks) | >= 0 | +40.7 ps | r12 placement, and the CI run of df19d98 |
| setup, func, SS, after the clock trees and repair | >= 0 | -4.0 ps | r12 clock tree stage |
| hold, SS / FF, after the clock trees and repair | >= 0 | +5.3 / +5.9 ps | r12 clock tree stage |
| setup, func, SS, at global route after repair | >= 0 | +8.0 ps | r12 global route |
| global route overflow | 0 | 0 (29.7% usage) | r12 global route |
| detailed route, router violations | 0 | 0 after 8 passes | r12 detailed route |
| setup / hold, func, routed, extracted, before the ECO | >= 0 | -9.0 ps (TNS -39 ps) / 0.0 ps SS, -2.0 ps FF | r12 ECO stage |
| ECO on the routed database | | 12 cells resized, 2 hold buffers, 788 nets routed again, 0 router violations | r12 ECO stage |
| utilization over the L, final (after repair, without taps and fill) | | 56.4% (69,665 cells, 9,804 um2) | r12 final |
| setup, SS, final layout, func / bist / shift | >= 0 | +0.6 / +0.6 / +6,313 ps | r12 final timing (project's report) |
| hold, FF, final layout, func / bist / shift | >= 0 | 0.0 / -25.4 / -26.8 ps (SRAM inputs) | r12 final timing (project's report) |
| hold, SS, final layout, all modes | >= 0 | +9.0 ps at least | r12 final timing (project's report) |
| static IR drop per rail | <= 3% | 6.2% VDD, 9.9% VSS | signoff ir, whole run of r12 |
| whole sign-off run, r12 layout | SIGNOFF PASS | FAIL: 5 pass; open structure, rtl, ir, slack, clocks, electrical; the other failures were pending rows that no longer fail (removed after the run) | `signoff run --record` on r12 (runs/signoff.csv) |

What is closed: the RTL at full size with every unit and the testbench
(twelve runs, all passing, throughput, latency and March figures inside their
limits) with coverage and the mutant check; the constraints of the three modes;
the flow through synthesis, floorplan, power grid, placement, scan (16 chains
of 697 or 698 flops), clock trees with repair, global route without overflow
and detailed route with no router violation, on the outline of the RTL freeze
candidate (S = 179.28 um, 51.9%, bounding box 32,141.3 um2, RTL of 6ce3e3b).
The cause of the earlier runs' unfinished routing was the SRAMs' pins between
M4 tracks; the floorplan now places the macros on the track grid and stops if
a pin is off it.

The ECO stage (flow/eco.tcl) repaired the routed design's setup (-9.0 ps)
and func hold on the routed database, and the final stage wrote the database,
DEF, netlist, SPEF and GDS of r12.

What is open, each listed in [signoff/pending](signoff/pending): hold at the
fast corner in the bist and shift modes misses by up to 26.8 ps at the SRAM
inputs (the flow repairs hold in the func view only, where scan_en is free
but the BIST select is not); the hand-off views and the full sign-off run of
this layout then ran (runs/signoff.csv). Its open checks, each in signoff/pending with
its reason: hold in bist and shift, IR drop 6.2% / 9.9%, clock-pin slew at TT,
84 pins over the slew limit, the RTL-to-netlist register comparison (769
registers, not yet read), and [[allow]] entries for the lockup latch and the
constant and unread AXI bits. Four mutants survive that the bench cannot
see at the ports (listed in runs/runs.rst), and one spill case exceeds the
single-command bound, which the interface holds only summed over the
workload.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, the ASAP7 kit as installed
with ORFS, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: model tests, bench through signoff,
                     # four-state reset simulation, flow through placement with
                     # the early sign-off and own checks
    make place       # synthesis, floorplan, power grid, placement in build/flow/
    make route       # scan, clock trees and repair, global and detailed route
    make final       # the ECO on the routed database, then the final database,
                     # GDS, parasitics, layout picture and timing of every mode
    make worst-paths # worst setup and hold path of each path group, every mode
                     # and corner (build/reports/worst_paths_*.txt); PATHS_DB and
                     # PATHS_SPEF name another run's final database and SPEF
    make paths-excerpt PATHS_RUN=rNN  # runs/rNN_paths.txt from those reports
    make signoff     # every stage to GDS, the views (build/views/), our own
                     # checks with their planted faults, then the full sign-off run

`build/` is a scratch folder; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; top `realgar_msu` |
| tb/ | the top-level testbench and the SRAM simulation models |
| model/ | the Python reference model and the case generator |
| tests/ | model tests and the generated cases (tests/cases/) |
| constraints/ | one SDC per mode (func, bist, shift) |
| flow/ | ORFS synthesis settings and our OpenROAD stages |
| checks/ | own checks (floorplan, pins, scan chains and routing layers; threshold mix, scan flush, IR feed points, abstract) and their planted faults |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table, run records and report excerpts |
| doc/ | specification, interface, design review |
