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

![Routed design, run r16 (third ECO round)](runs/r16_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The committed
hand-off views (LEF abstract, SS and FF timing models) are in
[views/](views/README.md).

## Status

The design is **not signed off**. The figures below come from run r16: one
`make signoff` from a clean checkout of commit e8bde92 with build/ empty
(8 threads, 3 h 42 min; RTL of 443dca8, unchanged since r13; see
[runs/runs.rst](runs/runs.rst) and `runs/r16_signoff.txt`). The bench,
coverage and mutant figures are the sign-off command's in that run. Later
commits change the records, the documents and `make final-skew`, not the
stages that r16 ran.

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | sign-off bench, r16 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | sign-off bench, r16 |
| back-end read latency | <= 5 cycles | 5 | sign-off bench, r16 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | sign-off bench, r16 |
| no control output unknown after each reset alone and both | 0 unknown | 0 of 14 outputs in 5 cases | `make check-reset-x` in r16's `make signoff` |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000); at most 150,000 | 59,587 | r16 synthesis |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | r16 |
| utilization over the L | 52% before repair | 49.1% placed, 56.7% final | r16 |
| setup, SS, placed (ideal clocks) | >= 0 | +40.4 ps | r16 placement |
| setup / hold SS / hold FF after the trees and repair | >= 0 | +4.9 / +11.7 / +6.3 ps | r16 clock tree stage |
| global route overflow | 0 | 0 (31.8% of the resources) | r16 global route |
| detailed route, router violations | 0 | 0 after 6 passes; 0 after each of the three ECO rounds | r16 |
| setup, SS, final, func / bist / shift | >= 0 | -5.7 (TNS -12.3, 3 endpoints) / -5.7 / +4,517 ps | r16 final timing, third ECO round |
| hold, FF, final, func / bist / shift | >= 0 | +4.8 / +4.8 / +5.2 ps | r16 final timing, third ECO round |
| clock-pin slew, final | <= 60 ps at TT | 58.6 ps (sign-off); 86.1 / 45.2 ps at SS / FF (flow) | r16 |
| slew at every pin | <= 320 ps | 0 pins over in every mode and corner | sign-off electrical, r16 |
| static IR drop per rail (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | not measured in r16: the check stopped on the parasitics (below); VDD 2.02%, VSS 1.21% on r15 | sign-off ir, r16 |
| drc (65 of 324 windows), lvs, routing | pass | pass | sign-off, r16 |
| power at the workload (estimate, SRAMs' typical view) | none | not measured in r16 (below); 126.6 mW on r15, of which SRAMs 107.9 mW | sign-off power, r16 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; open: slack; failed: parasitics, power, ir (one naming fault of the third round), rebuilt, record (committed views and record of r15, renewed after the run) | `make signoff`, r16 |

What is closed: the RTL at full size with the testbench and the four-state
reset simulation; coverage and the mutant check; the constraints of the three
modes; the RTL against the final netlist (the spill buffer's rows are
registers; the recoded command state machine is listed under `[[retimed]]`);
hold in every mode; slew at every pin, closed by the third ECO round's
buffers on the nets that extraction shows within 10 ps of the limit; the
clock-pin slew; the static IR drop on r15's layout (r16's check stopped,
below), with the grid derived from the current in doc/spec.rst (M8/M9 2 um
at 4.4 um, M7 under every M9 pair, the pointer SRAMs' own M5/M6); every own
check of `make check-final check-faults` in r16, each seen to fail on its
planted fault; structure, crossings, equivalence, gate-level
simulation, drc, lvs and routing; the hand-off views with their own check
against flat timing (`make check-models`, within 5.3 ps on r16; the 13 clock
nets named below are timed there without their wires); the whole flow repeats exactly
from a clean checkout (r16 gave r15's figures stage by stage up to the
second ECO round).

What is open, each in [signoff/pending](signoff/pending) or below: setup at
SS in func and bist, -5.7 ps (TNS -12.3 ps, 3 endpoints), after three ECO rounds, each with its
cause in runs/runs.rst: -26.7 ps after the first (r15), -36.0 ps after the
second (r15), and -5.7 ps after the third (r16), whose clock delays
took the spill gather's column addresses from -36 ps to over +20 ps; the
three endpoints left sit behind select nets of the spill packer whose wires
reach their far loads about 70 ps late, and hold at their D pins leaves no
room for a clock delay. A fourth round that buffers such wires is drafted on
the branch `eco-long-wires` and has not been tried on a routed database.
The sign-off of r16 also failed three checks on one fault of the third round: the delay buffers ahead of the 13 `l2_spill_data` registers and their nets take their names from the register names, brackets and all, and the SPEF reader matches none of them, so `parasitics` finds 19 clock nets without or with partial parasitics and `power` and `ir` stop on "the parasitics do not fit the layout" (no power or IR figure for r16; r15 read 126.6 mW and 2.02% / 1.21%). Plain names are on the branch `eco-long-wires`, not yet run; the three rows are in signoff/pending. `rebuilt` and `record` failed because the committed views and record were r15's: the views are now r16's (`make views-commit VIEWS_RUN=r16`) and the record's timing figures were renewed from r16's build by `signoff run --only slack --record` (power_mw stays r15's). One spill case is over the single-command bound, which the
interface holds only summed over the workload (`spill_per_command`, one
attempt); four mutant survivors with no port effect are listed in
runs/runs.rst. Release 1.0 is not made: it needs a run that signs off, or
one whose open rows the README states, from a clean checkout at the
release commit.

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
    make final       # three ECO rounds on the routed database, then the final
                     # database, GDS, parasitics, layout picture and timing of
                     # every mode
    make final-skew  # clock insertion delay of the final layout by kind of
                     # sink, one session per corner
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
