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

![Routed design, run r15 (second ECO round)](runs/r15_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The committed
hand-off views (LEF abstract, SS and FF timing models) are in
[views/](views/README.md).

## Status

The design is **not signed off**. The layout figures come from run r15 (RTL
of 443dca8; flow of commit 5aec7b9, whose stages up to the first ECO round
equal those of 4a71b05 and 26fb896; see [runs/runs.rst](runs/runs.rst)),
after its second ECO round; its whole sign-off run is recorded in
runs/signoff.csv (commit d6b9ab9, branch r15b, merged here). The bench,
coverage and mutant figures are the sign-off command's in that run.

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | sign-off bench, r15 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | sign-off bench, r15 |
| back-end read latency | <= 5 cycles | 5 | sign-off bench, r15 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | sign-off bench, r15 |
| no control output unknown after each reset alone and both | 0 unknown | 0 of 14 outputs in 5 cases | `make check-reset-x`, CI of faad4fc |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000); at most 150,000 | 59,587 | r15 synthesis |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | r15 |
| utilization over the L | 52% before repair | 49.1% placed, 56.6% final | r15 |
| setup, SS, placed (ideal clocks) | >= 0 | +40.4 ps | r15 placement |
| setup / hold SS / hold FF after the trees and repair | >= 0 | +4.9 / +11.7 / +6.3 ps | r15 clock tree stage |
| global route overflow | 0 | 0 (31.8% of the resources) | r15 global route |
| detailed route, router violations | 0 | 0 after 6 passes; 0 after each ECO round | r15 |
| setup, SS, final, func / bist / shift | >= 0 | -36.0 (TNS -1,231) / -36.0 / +4,517 ps | r15 final timing, second ECO round |
| hold, FF, final, func / bist / shift | >= 0 | +7.9 / +8.5 / +10.1 ps | r15 final timing, second ECO round |
| clock-pin slew, final | <= 60 ps at TT | 57.5 ps (sign-off); 84.5 / 44.3 ps at SS / FF (flow) | r15, second ECO round |
| slew at every pin | <= 320 ps | 28 pins over at SS, worst 361.8 ps; none at TT or FF | sign-off electrical, r15 |
| static IR drop per rail (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.02% (14.1 mV); VSS 1.21% (8.5 mV) after the first round | sign-off ir on r15 |
| drc (65 of 324 windows), lvs, routing | pass | pass | sign-off on r15, both rounds |
| power at the workload (estimate, SRAMs' typical view) | none | 126.6 mW, of which SRAMs 107.9 mW | sign-off power, r15 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; open slack and electrical; clocks passed but failed on its pending row, which the run said to remove (removed after it) | `signoff run --record` on r15 (runs/signoff.csv) |

What is closed: the RTL at full size with the testbench and the four-state
reset simulation; coverage and the mutant check; the constraints of the three
modes; the RTL against the final netlist (the spill buffer's rows are
registers; the recoded command state machine is listed under `[[retimed]]`);
hold in every mode, repaired in the flow's view of all modes' paths; the
static IR drop, with the grid derived from the current in doc/spec.rst (M8/M9
2 um at 4.4 um, M7 under every M9 pair, the pointer SRAMs' own M5/M6); the
clock-pin slew of the two clock-gate parts whose wires cross the pointer SRAM
columns, repaired by the second ECO round; structure, crossings, equivalence,
gate-level simulation, drc, lvs and routing; the hand-off views with their
own check against flat timing (`make check-models`, within 2 ps).

What is open, each in [signoff/pending](signoff/pending): setup at SS in func
and bist, -36.0 ps after the second ECO round (-26.7 ps after the first), on
the spill gather's `col_addr` logic, the family that has bound every run
since r09; the second round's 897 hold buffers at a 10 ps margin and the
rerouting of 1,896 nets cost setup, and the routed ECO has not yet converged
(each round moves the worst setup path by about 30 ps). Slew: 28 pins over
320 ps at SS in sign-off (worst 361.8 ps), where the ECO's own count, with
the mode pins free, read none after its repair; those nets are not yet
read. The own checks of the final database that ran on it are the models
check, the abstract check and the IR feed points (all pass), and the sign-off
ran each own check's planted fault (6 of 6); `make check-final
check-faults` as a whole was not run on r15. Four mutant
survivors with no port effect (listed in runs/runs.rst), and one spill case
over the single-command bound, which the interface holds only summed over the
workload. Release 1.0 is not made: it needs a signed-off run.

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
