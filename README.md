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

![Routed design, run r16 (third ECO round); r17's picture is the same file](runs/r16_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The committed
hand-off views (LEF abstract, SS and FF timing models) are in
[views/](views/README.md).

## Status

Release 1.0 is commit 4e063a0. The design is **not signed off**: setup at
SS misses by 5.4 ps on three endpoints after four ECO attempts, and one own
throughput target is missed on one case.

The release run, r18, is one `make signoff` from a clean checkout of
4e063a0 with build/ empty (8 threads, 11:31:58 to 14:45:27 UTC on
2026-12-23, 3 h 13 min; RTL of 443dca8, unchanged since r13): SIGNOFF FAIL,
29 checks passed, `slack` open on its pending row, and `rebuilt` failed
because the committed LEF abstract carried a three-line run header that a
clean checkout's abstract does not have; nothing else in it differed
(`runs/r18_signoff.txt`). Commit a2afce9 takes the header out of the
committed LEF and out of `make views-commit`. Run r18b is sign-off alone
(`signoff run`, no stage redone) at that commit on r18's build, see below
and runs/runs.rst; a clean-checkout `make signoff` at a commit after 4e063a0
has not been run. r18b ended in SIGNOFF OPEN: 30 checks passed, rebuilt
among them, and only `slack` failed, on its pending row
(`runs/r18b_signoff.txt`). r18 gave, stage by stage, the figures of run r17 (the
third ECO round run again with plain buffer names on a copy of r16's build,
which this table quotes where r18's log is not excerpted). The worst path of
every group, mode and corner is in `runs/r17_paths.txt` (r17's final
database, equal to r18's in every report compared). See
[runs/runs.rst](runs/runs.rst).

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
| utilization over the L | 52% before repair | 49.1% placed, 56.7% final | r16, r17 |
| setup, SS, placed (ideal clocks) | >= 0 | +40.4 ps | r16 placement |
| setup / hold SS / hold FF after the trees and repair | >= 0 | +4.9 / +11.7 / +6.3 ps | r16 clock tree stage |
| global route overflow | 0 | 0 (31.8% of the resources) | r16 global route |
| detailed route, router violations | 0 | 0 after 6 passes; 0 after each of the three ECO rounds | r16, r17 |
| setup, SS, final, func / bist / shift | >= 0 | -5.4 (TNS -11.3, 3 endpoints) / -5.4 / +4,517 ps | r17 final timing and sign-off slack |
| hold, FF, final, func / bist / shift | >= 0 | +3.4 / +3.4 / +3.4 ps | r17 final timing and sign-off slack |
| clock-pin slew, final | <= 60 ps at TT | 58.6 ps (sign-off, r16); 86.1 / 45.2 ps at SS / FF (flow, r17) | r16, r17 |
| slew at every pin | <= 320 ps | 0 pins over in every mode and corner | sign-off electrical, r16 |
| static IR drop per rail (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.02%, VSS 1.21% | sign-off ir, r17 |
| drc (65 of 324 windows), lvs, routing | pass | pass | sign-off, r16 |
| power at the workload (estimate, SRAMs' typical view) | none | 126.7 mW, of which SRAMs 107.9 mW | sign-off power, r17 |
| parasitics | pass | pass | sign-off, r17 |
| hand-off models against flat timing | within 2 ps (setup, hold), 6 ps (clock to output) | pass at SS and FF | `make check-models`, r17 |
| whole sign-off run | SIGNOFF PASS | r18: SIGNOFF FAIL (29 pass; slack open; rebuilt failed on the LEF header); r18b: SIGNOFF OPEN (30 pass; only slack open, on its pending row) | `make signoff`, r18 at 4e063a0; `signoff run`, r18b at a2afce9 |

What is closed: the RTL at full size with the testbench and the four-state
reset simulation; coverage and the mutant check; the constraints of the three
modes; the RTL against the final netlist; hold in every mode; slew at every
pin; the clock-pin slew; the parasitics of every net, power and the static
IR drop (r17: the third ECO round's clock delay buffers now have plain
names, which the SPEF reader matches), with the grid derived from the current
in doc/spec.rst (M8/M9 2 um at 4.4 um, M7 under every M9 pair, the pointer
SRAMs' own M5/M6); every own check of `make check-final check-faults`, each
seen to fail on its planted fault; structure, crossings, equivalence,
gate-level simulation, drc, lvs and routing; the hand-off views of r17 with
their own check against flat timing; the whole flow repeats exactly from a
clean checkout at 8 threads (r16 gave r15's figures stage by stage, r17
gave r16's third round again, and r18 gave r17's).

What is open, each in [signoff/pending](signoff/pending) with its figure and
cause:
- `slack`: setup -5.4 ps at SS in func and bist (TNS -11.3 ps) on
  `l2_spill_data[101]`, `[100]` and `[98]`, after four ECO attempts, each
  with its cause in runs/runs.rst: -26.7 ps after the first round and
  -36.0 ps after the second (r15), -5.7 ps after the third (r16; -5.4 ps
  with the plain names in r17), and a fourth round for long wires tried in
  r17 (-5.7 ps, TNS -61.6 ps) and not kept. The three endpoints sit behind a
  select net of the spill packer (107 loads in about 28 x 18 um, 68 fF)
  whose routed tree reaches the far loads about 70 ps late; hold at their
  D pins leaves no room for a clock delay, and one buffer for the far loads
  slowed other loads of the net. A round that copies the driver for each
  group of at most 32 loads by place is drafted on the branch `eco-clone`;
  its steps before the detailed route ran on r17's database (6 copies on
  four select nets, placement legal), and it has not been routed.
- The release run r18 failed `rebuilt` on the LEF header (fixed in a2afce9,
  passing in r18b); a clean-checkout `make signoff` after a2afce9 has not
  been run.
- `spill_per_command` (own target): the case spill_random_order takes 374
  cycles from the command handshake against 352 for one command; the
  interface holds spills to the bound only summed over the workload, which
  passes (-43). Two more attempts are on the branch `spill-gather-2`, not
  in this release's RTL (bench only, no layout): a fifth window row gives
  369; an assembly buffer of 16 beat rows with five rows in the choice of
  reads gives 346, within the bound, for about 2,340 flops more (generic
  count), whose area and setup are not yet measured.
- Four mutant survivors with no port effect are listed in runs/runs.rst.

The layout picture of r17's final database is byte for byte the picture of
r16's (above): the third round's names do not show in it.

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
    make eco-fourth  # the fourth ECO round (long wires) on the third's
                     # database, tried in r17 and not in the chain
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
