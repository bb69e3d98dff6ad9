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

![Routed design, run r19 (fourth ECO round, copies of the select nets' drivers)](runs/r19_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The committed
hand-off views (LEF abstract, SS and FF timing models) are in
[views/](views/README.md).

## Status

Release 1.0 is commit 9412b60 (tag release-1.0), whose message begins
"Release 1.0: the fourth ECO round"; its views, pending list and sign-off record come from run r19.
The first release commit, 4e063a0 (tag moved from it), failed its
clean-checkout run r18 on the LEF header (below). The release run of this
commit, one `make signoff` from a clean checkout with build/ empty, is run
r20; its verdict, duration and figures are recorded in runs/runs.rst and
in this section by the commit after it.

Run r19 is the fourth ECO round (copies of the drivers of the spill
packer's select nets, one per group of at most 32 loads by place) on a copy
of r17's third-round database, run as the round's, the final stage's and
the final timing's OpenROAD sessions (runs/runs.rst): setup at SS +0.5 ps
and hold at FF +0.2 ps in sign-off's slack check (54 of 54 items), so the
pending row for `slack` is gone. The whole sign-off on r19's build at
9412b60 ended in SIGNOFF PASS (31 checks passed; `runs/r19_signoff.txt`),
but r19 is a trial build, not a clean-checkout run: the design is signed
off when r20 repeats it. Besides, one own throughput target is still
missed on one case, and that row stays open. The worst path of every group, mode and corner is in
`runs/r19_paths.txt`. See [runs/runs.rst](runs/runs.rst).

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | sign-off bench, r16 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | sign-off bench, r16 |
| spill cycles of one command against its bound (own target) | <= 352 on every case | 374 on spill_random_order | bench, r16 |
| back-end read latency | <= 5 cycles | 5 | sign-off bench, r16 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | sign-off bench, r16 |
| no control output unknown after each reset alone and both | 0 unknown | 0 of 14 outputs in 5 cases | `make check-reset-x`, r17 |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000); at most 150,000 | 59,587 | r16 synthesis |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | r16 |
| utilization over the L | 52% before repair | 49.1% placed, 56.7% final | r16, r19 |
| setup, SS, placed (ideal clocks) | >= 0 | +40.4 ps | r16 placement |
| setup / hold SS / hold FF after the trees and repair | >= 0 | +4.9 / +11.7 / +6.3 ps | r16 clock tree stage |
| global route overflow | 0 | 0 (31.8% of the resources) | r16 global route |
| detailed route, router violations | 0 | 0 after 6 passes; 0 after each of the four ECO rounds | r16, r17, r19 |
| setup, SS, final, func / bist / shift | >= 0 | +0.5 / +0.5 / +4,517.7 ps (TNS 0) | r19 final timing and sign-off slack |
| hold, FF, final, func / bist / shift | >= 0 | +0.2 / +0.2 / +8.9 ps | r19 final timing and sign-off slack |
| clock-pin slew, final | <= 60 ps at TT | 54.2 ps (sign-off clocks); 77.6 / 41.3 ps at SS for clk / rclk (flow) | r19 |
| slew at every pin | <= 320 ps | 0 pins over in every mode and corner | sign-off electrical, r19 |
| static IR drop per rail (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.02%, VSS 1.21% | sign-off ir, r19 |
| drc (65 of 324 windows), lvs, routing | pass | pass | sign-off, r19 |
| power at the workload (estimate, SRAMs' typical view) | none | 126.7 mW, of which SRAMs 107.9 mW | sign-off power, r19 (SRAM share from r17) |
| parasitics | pass | pass | sign-off, r19 |
| hand-off models against flat timing | within 2 ps (setup, hold), 6 ps (clock to output) | pass at SS and FF | `make check-models`, r19 |
| whole sign-off run | SIGNOFF PASS | r18 (4e063a0): SIGNOFF FAIL (29 pass; slack open; rebuilt failed on the LEF header); r18b (a2afce9): SIGNOFF OPEN (30 pass; only slack open); r19's build at 9412b60: SIGNOFF PASS (31 pass, 3 not applicable; a trial build); r20 (clean checkout of 9412b60): not yet recorded | `make signoff`, r18, r20; `signoff run`, r18b, r19 |

What is closed: the RTL at full size with the testbench and the four-state
reset simulation; coverage and the mutant check; the constraints of the three
modes; the RTL against the final netlist; setup and hold in every mode and
corner in r19 (sign-off slack); slew at every pin; the clock-pin slew; the
parasitics of every net, power and the static IR drop, with the grid derived
from the current in doc/spec.rst (M8/M9 2 um at 4.4 um, M7 under every M9
pair, the pointer SRAMs' own M5/M6); every own check of `make check-final
check-faults`, each seen to fail on its planted fault; structure, crossings,
equivalence, gate-level simulation, drc, lvs and routing (r18b); the
hand-off views of r19 with their own check against flat timing; the whole
flow repeated exactly from a clean checkout at 8 threads up to r18 (r16 gave
r15's figures stage by stage, r17 gave r16's third round again, and r18
gave r17's).

What is open, each in [signoff/pending](signoff/pending) with its figure and
cause where it is a target:
- The release run r20 of this commit: r19 is a trial on a copy of r17's
  build, and its fourth round has not yet run from a clean checkout, nor
  have the sign-off checks other than slack and power run on its layout.
  Its margins (+0.5 ps setup, +0.2 ps hold at FF on two scan inputs of the
  spill packer) are thin.
- `spill_per_command` (own target): the case spill_random_order takes 374
  cycles from the command handshake against 352 for one command; the
  interface holds spills to the bound only summed over the workload, which
  passes (-43). Two more attempts are on the branch `spill-gather-2`, not
  in this release's RTL: a fifth window row gives 369; an assembly buffer
  of 16 beat rows with five rows in the choice of reads gives 346, within
  the bound, for about 2,340 flops more. Run t-spill took that RTL through
  global route in the frozen outline (53.8% placed utilization, 0 overflow,
  setup -17.4 ps after repair at global route, as the release RTL's
  -17.1 ps); it has not been routed or signed off.
- Four mutant survivors with no port effect are listed in runs/runs.rst.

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
    make final       # four ECO rounds on the routed database, then the final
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
