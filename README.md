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
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The final layout figures come from run r12
(RTL of commit 6ce3e3b, flow of ff4feef; see [runs/runs.rst](runs/runs.rst)).
Run r13 (RTL of 443dca8, flow of 571c4c9) carries the fixes for r12's open
sign-off checks and has reached global route; its detailed route was running
when this README was written, so its routed, ECO and final figures do not
exist yet. The bench, coverage and mutant figures are the sign-off command's
on commit df19d98; the bench also passes on 443dca8.

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | bench `test=workload`, P = 16, commit 443dca8 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | bench `test=workload`, commit 443dca8 |
| back-end read latency | <= 5 cycles | 5 | bench `test=workload`, commit 443dca8 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | bench `test=bist`, commit 443dca8 |
| no control output unknown after each reset alone and both | 0 unknown | 0 of 14 outputs in 5 cases | `make check-reset-x`, commit 443dca8 |
| RTL line / branch coverage | >= 90% | 99.3% / 99.2% | signoff coverage, df19d98 |
| mutants caught | 85% of 30 | 26 of 30, 86.7% (control logic 19 of 20) | signoff mutants, df19d98 |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000); at most 150,000 | 59,587 | r13 synthesis |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | r12, r13 floorplan |
| utilization over the L, before repair | 52% | 49.1% placed (r13) | r13 placement |
| setup, SS, placed (ideal clocks) | >= 0 | +40.0 ps | r13 placement |
| setup / hold SS / hold FF after the trees and repair, every mode's paths | >= 0 | +4.6 / +13.0 / +6.1 ps | r13 clock tree stage |
| clock-pin slew after the trees, SS, placement estimate | about 85 ps at SS for 60 at TT | 70.0 ps worst | r13 clock tree stage |
| setup / hold SS / hold FF at global route after repair | >= 0 | -12.2 (TNS -22) / +8.6 / +5.0 ps | r13 global route |
| global route overflow | 0 | 0 (29.9% usage, M7 4.2%) | r13 global route |
| detailed route, router violations | 0 | 0 after 8 passes | r12 detailed route |
| setup, SS, final layout, func / bist / shift | >= 0 | +0.6 / +0.6 / +6,313 ps | r12 final timing |
| hold, FF, final layout, func / bist / shift | >= 0 | 0.0 / -25.4 / -26.8 ps (SRAM inputs) | r12 final timing |
| static IR drop per rail | <= 3% | 6.7% VDD, 5.7% VSS with the mirrored bump pads (6.2% / 9.9% before) | signoff power and ir on r12's final database |
| whole sign-off run | SIGNOFF PASS | FAIL on r12: 5 pass; open structure, rtl, ir, slack, clocks, electrical | `signoff run --record` on r12 (runs/signoff.csv) |

What is closed: the RTL at full size with the testbench (twelve runs, all
passing) and the four-state reset simulation; coverage and the mutant check;
the constraints of the three modes; the flow to GDS (r12) with a scripted ECO
stage; and, since r12, the causes of its open checks as far as they are
read: the RTL-to-netlist difference was a memory array that synthesis
widened and renamed (the rows are now registers); hold in bist and shift was
never repaired because the flow timed the func view only (it now times every
mode's paths); the slew misses were nets that case analysis held constant,
which design repair skipped (repairs now run with them free); the clock-pin
slew came from clock gates over widely spread registers and wide leaf
clusters; the VSS drop came from bumps on the die's edges; the structure
check needed [[allow]] entries for the lockup latch and the constant and
unread AXI bits (added). The own floorplan check now also traces the 16 scan
chains and checks the routing layers, and each own check fails on its
planted fault.

What is open, each in [signoff/pending](signoff/pending): none of the fixes
above has been judged on a routed layout or by a whole sign-off run yet; the
static IR drop is still about 6.7% against 3%, worst at the pointer SRAMs
under the notch edge, and the grid's straps on M5 to M7 still have to be
derived from the current; the hand-off timing models and their comparison
with flat timing; four mutant survivors with no port effect (listed in
runs/runs.rst), and one spill case over the single-command bound, which the
interface holds only summed over the workload.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, the ASAP7 kit as installed
with ORFS, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: model tests, bench through signoff,
                     # four-state reset simulation, flow through placement and
                     # scan with the early sign-off and own checks
    make place       # synthesis, floorplan, power grid, placement in build/flow/
    make route       # scan, clock trees and repair, global and detailed route
    make final       # the ECO on the routed database, then the final database,
                     # GDS, parasitics, layout picture and timing of every mode
    make worst-paths # worst setup and hold path of each path group, every mode
                     # and corner (build/reports/worst_paths_*.txt); PATHS_DB and
                     # PATHS_SPEF name another run's final database and SPEF
    make paths-excerpt PATHS_RUN=rNN  # runs/rNN_paths.txt from those reports
    make views       # the hand-off views of the final database (build/views/),
                     # one target each; VIEWS_DB names another run's database
    make check-models  # the timing models against flat timing and the budgets
    make views-commit VIEWS_RUN=rNN  # the abstract and models into views/
    make signoff     # every stage to GDS, the views (build/views/), our own
                     # checks with their planted faults, then the full sign-off run
    make ir-estimate IR_DB=...   # static IR estimate of a placed or later
                     # database (flow/ir_estimate.tcl; an estimate, not sign-off)
    make -j2 ir-variants IR_DB=...  # each grid variant of flow/pdn_grid.tcl on
                     # a copy of IR_DB: estimate and routing resources, one line each
    make ir-breakdown IR_FILES=DIR  # drop by layer, largest currents and the
                     # SRAM pin nodes from an IR run's NET.voltage/current.csv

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
| checks/ | own checks (floorplan, pins, scan chains and routing layers; threshold mix, scan flush, IR feed points, IR drop by layer, abstract, timing models) and their planted faults |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table, run records and report excerpts |
| doc/ | specification, interface, design review, integration notes |
| views/ | the committed hand-off abstract and timing models (views/README.md) |
