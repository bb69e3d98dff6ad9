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

![Placed design, run r09](runs/r09_place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The figures come from run r09 (see [runs/runs.rst](runs/runs.rst)), made from the files of commit 7ff0d8c, whose RTL is that of 062c466; the bench, coverage and mutant figures are the sign-off command's on that commit.

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | bench `test=workload`, P = 16 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | bench `test=workload` |
| back-end read latency | <= 5 cycles | 5 | bench `test=workload` |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | bench `test=bist` |
| RTL line / branch coverage | >= 90% | 99.3% / 99.2% | signoff coverage |
| mutants caught | 85% of 30 | 26 of 30, 86.7% (control logic 19 of 20) | signoff mutants on commit 1f21ac5 |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 58,000) | 58,597 | r09 synthesis |
| utilization over the L, scan flops, before repair | 52% | 52.4% (S = 177.12 um, bounding box 31,371.5 um2) | r09 floorplan |
| SLVT share of cells | <= 35% | 8.9% | r09 placement |
| setup, func, SS, placed (ideal clocks) | >= 0 | -0.2 ps (one endpoint) | r09 placement |
| setup, func, SS, after the clock trees and repair | >= 0 | -42.7 ps | r09 clock tree stage |
| hold, SS / FF, after the clock trees and repair | >= 0 | +10.4 / +4.1 ps | r09 clock tree stage |
| setup, func, SS, at global route after repair | >= 0 | -60.7 ps, TNS -10.1 ns | r09 global route |
| global route overflow | 0 | 0 (30% usage) | r09 global route |
| detailed route, router violations | 0 | 193 after 17 passes, not finished at landing | r09 |
| setup and hold, all modes, SS and FF, extracted | >= 0 | not run (no final database) | |
| static IR drop per rail | <= 3% | not run | |

What is closed: the RTL at full size with every unit and the testbench (twelve runs, all
passing, throughput, latency and March figures inside their limits) with
coverage; the constraints of the three modes; the flow through synthesis,
floorplan, power grid, placement, scan (16 chains of 681 or 682 flops, checked
by a shift flush through every chain), clock trees with repair, and global
route without overflow, on the outline of the RTL freeze candidate (S = 177.12
um, 52.4%, bounding box 31,371.5 um2, RTL of 062c466). The own checks of the
floorplan and pins, the SLVT share, the IR feed points and the scan flush pass
on run r09's databases, and each is shown to fail on a planted fault.

What is open, each listed in [signoff/pending](signoff/pending): detailed routing of r09 had not converged when
this landed (193 violations after 17 passes), so there is no GDS, no final database, no
hand-off view from it and no sign-off run of the layout; setup misses 1 ns by
60.7 ps at global route, in the spill gather and on the L2 ready path, for
which branch `spill-timing` holds RTL changes not yet run at the frozen
outline; the clock arrivals at the port registers spread far beyond the 30 ps
that sign-off allows.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, the ASAP7 kit as installed
with ORFS, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: model tests, bench through signoff,
                     # flow through placement with the early sign-off and own checks
    make place       # synthesis, floorplan, power grid, placement in build/flow/
    make route       # scan, clock trees and repair, global and detailed route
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
| checks/ | own checks (floorplan and pins, threshold mix, scan flush, IR feed points, abstract) and their planted faults |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table, run records and report excerpts |
| doc/ | specification, interface, design review |
