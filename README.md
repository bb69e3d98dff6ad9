# Realgar-MSU

Realgar-MSU is the multisample fragment store and spill/refill unit of a mobile
GPU shader core. It holds one 32x32-pixel tile at 4x MSAA in compressed form
(a 21-bit entry per pixel in 16 SRAMs of 64x21, unique RGBA8 colors in a pool
of 2,048 slots in 8 SRAMs of 256x32), serves the pixel back-end four pixels a
cycle with a fixed 5-cycle read latency, and spills and refills the tile to and
from the L2 slice as a packed stream of 256-bit beats. A March C- BIST tests
all 24 macros at once, and an AXI4-Lite register file on the 500 MHz register
clock reads its results. The block is built flat in ASAP7 on an L outline
whose northeast quarter is left to the texture unit, and one layout signs off
at 1.0 GHz, the requirements' grade, and at a 1,100 MHz grade.

![Routed design of release 1.1, run r24](runs/r24_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The committed
hand-off views (LEF abstract, SS and FF timing models) are in
[views/](views/README.md).

## Status

### Main after release 1.1: BIST start at the end of a March (sign-off open on one 'tool:' item)

This section's figures come from runs r26 (of commit 4da4599) and r27 (of
commit f44ee79, its layout, views and record), whose RTL and flow main
still has.

Main's RTL, from commit 4da4599, differs from release 1.1's in one place:
how the BIST start and its end cross between the register clock and the
core clock. In release 1.1's RTL, after `rrst_n` alone, a start written at
the end of a March that kept running was taken by the register block as
answered by that March's end, while the core, which saw the start in the
March's last `clk` cycle or in its first idle one, ran a second March:
STATUS read 0x206 with BIST_CYCLES 11 at bist_done, and the ports stayed
closed for another 2,568 cycles. Now the core sends, with its done toggle,
the value of the start toggle that the end answers, and the register block
takes only an end with its own value as its answer (doc/spec.rst,
Crossings).

- Closed on main's RTL: the bench's case `start_at_orphaned_march_end`
  (run `reset_regs`) fails on release 1.1's RTL (STATUS 00000206 and
  BIST_CYCLES 11 at bist_done, `cmd_ready` low 100 cycles later, at start
  offsets -7, -6 and -5 in one phase of `rclk` and -6 in the other) and
  passes on main's; `signoff run signoff/realgar_msu.toml --only
  lock,design,bench,coverage,mutants` passes on 4da4599 (16 of 16 bench
  items; lines 99.4%, branches 99.3%; mutants 26 of 30 and 20 of 20
  control mutants caught, the same four survivors as release 1.1's).
- The refusal path, which flips the same done toggle and which the bench
  does not cover, was probed by a short simulation outside the repository
  (a copy of the bench with one added test, Verilator): a start refused
  after `rrst_n` because a refill was queued, and a new start written at 19
  clk offsets from 13 before to 5 after the refusal. Main's RTL gave one
  outcome at each (the refusal answered the new start up to the cycle
  before it; from the refusal's own edge on, the new start got a request
  and a March of its own, after which nothing ran). Release 1.1's RTL
  disagreed at two offsets: at one it took the refusal as the answer while
  the core ran a March after bist_done, at the other the core handled a
  second request that it also refused. Not probed there: other queued
  commands, other `rrst_n` lengths, AXI channel delays, and the refusal in
  the other phase of `rclk`.
- Main's layout, run r27: `make signoff` of f44ee79 (the RTL and flow of
  4da4599) from a clean checkout at 8 threads, resumed once from its stage
  databases after a session's end, repeated run r26 stage for stage and
  reached the final database and GDS with r26's figures (74,213 cells,
  59.9% of the L, 0 router markers; at 909 ps setup +9.7 ps, hold +9.2 ps
  at SS and +6.2 ps at FF, the flow's own readings; runs/r27_route.txt,
  picture runs/r27_final.png). Its views are committed (views/, run r27;
  the LEF abstract is unchanged from r24's), and every own check of `make
  check-final check-faults` passed and failed on its planted fault; the
  lockstep check below, added after make had read the Makefile, was run by
  hand on the same build and did the same (runs/r27_signoff.txt). make was stopped
  as its first sign-off run began, and `signoff run CONFIG --record`
  under both configurations renewed runs/signoff.csv from r27's layout.
- Main is **not signed off**: under both configurations sign-off reads
  SIGNOFF OPEN on r27's layout (see the table below and
  runs/r27_signoff.txt), with the rtl check's random item, the 'tool:' row
  below, as the one open item; every other check passes or has nothing to
  judge. A release needs SIGNOFF PASS, so none was made from main.
- Open, on the pending list with a reason that starts with 'tool:':
  sign-off's rtl check fails its random item on run r27's global-route
  database of this RTL (372 differences in 64 random runs of 20,000
  cycles, the first at the address pins of `g_ptr[9]`'s SRAM in cycle
  17842), while every proof of the same check passes (all 547 outputs
  and 824 macro inputs, and the next states of 11,520 of 11,526
  registers, proved equal to the RTL's; the other 6, in the spill expand
  and gather, rest on the random runs). On run r27's
  databases (runs/r27_rtl_random.txt, written by
  runs/probes/rtl_random.sh) the check passes from synthesis to the
  repaired clock trees and fails from global route on, whose netlist
  differs from the trees' only by buffers, two gate clones and 24 pairs of
  like pins exchanged. Sign-off's own equiv proves the two netlists equal,
  and copies of the global-route database with some of those exchanges
  undone, or with other like pins exchanged, pass or fail by which pins
  they exchange: the verdict follows the netlist's structure, not its
  logic. With register writes held off in the random runs (no BIST start)
  both failing databases pass, so the differences come with BIST runs.
  Release 1.1's RTL, built to global route on the same machine, shows
  the same pattern (its database passes, and 2 of 4 copies of it with
  like pins exchanged fail;
  runs/r27_rtl_random_release_1_1.txt), so the BIST start mend did not
  bring the failure, and r24's pass of the item was one passing structure.
  These runs do not settle whether some start state exists from
  which the RTL and the netlist part. Two RTL changes and a synthesis
  change tried against it (runs/runs.rst, r27) left the same pattern, and
  none is on main. The list of points that the check leaves to its random
  runs is the same six registers on a passing copy and on a failing one.
  On r27's final layout the item fails with the same 372 differences.
  Standing in is an own check, `make check-rtl-lockstep`
  (checks/rtl_lockstep.sh, bench tb/rtl_lockstep_tb.sv): the final
  netlist, written by Yosys as gates from the kit's Liberty functions, runs
  beside the RTL in four-state Icarus Verilog from reset, with random
  inputs, windows without commands in which BIST runs start, and the same
  SRAM contents in both, for four seeds of 20,000 cycles; every output bit
  that the RTL knows must match (data outputs while their valid is high;
  `scan_out` is not compared). It compares ports only, not the macro
  inputs and registers that the sign-off item compares, and it starts from
  reset, not from random states. On r27's global-route netlist and on its
  final netlist it passes (4 of 4 seeds, 2 to 4 BIST runs in each;
  runs/r27_rtl_lockstep.txt), and with an inverter planted
  for the output buffer of `l2_spill_data[0]` it fails in cycle 27
  (`make check-rtl-lockstep-fault`). Beside it stand sign-off's own rtl on
  the synthesized netlist (it passes on r27's), its equiv from the
  synthesized to the final netlist (a complete proof, run with the full
  sign-off) and its gatesim, the bench on the final netlist (both pass on
  r27's final layout, gatesim 24 of 24 items).
- Closed: the record. runs/signoff.csv now holds r27's figures (written
  by `signoff run CONFIG --record` under both configurations), whose
  excepted endpoints (2,390 against release 1.1's 2,500) moved with main's
  RTL; the pending row for it is gone.

Figures of r27's final layout (sign-off's figures from its `--record`
runs, the flow's own from its reports):

| target | required | 1.0 GHz (realgar_msu) | 1,100 MHz (realgar_msu_1100) | run |
|---|---|---|---|---|
| refill / summed spill cycles over their bounds | <= 0 | -23 / -43 | the same RTL | sign-off bench, r27 |
| back-end read latency; March C- over all 24 macros | <= 5; <= 6,000 cycles | 5; 2,565 | the same RTL | sign-off bench, r27 |
| cells (synthesis, with buffers) | at most 150,000 | 64,442 | the same netlist | sign-off size, r27 |
| utilization over the L | 52% before repair | 52.9% placed, 59.9% final | the same layout | r27 |
| setup, SS, placed (ideal clocks, 909 ps) | >= 15.5 ps (the gate) | +28.8 ps | | r27 placement gate |
| global route overflow; router violations | 0; 0 | 0; 0 after the detailed route and each of the four ECO rounds | | r27 |
| setup, SS, final, func and bist / shift | >= 0 | +60.7 / +4,502.9 ps | +9.7 / +4,502.9 ps | sign-off slack, r27 |
| hold, final, FF / SS | >= 0 | +6.2 / +9.2 ps | +6.2 / +9.2 ps | sign-off slack, r27 |
| clock-pin slew, final | <= 60 ps at TT | 51.5 ps | 51.5 ps | sign-off clocks, r27 |
| static IR drop (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.06%, VSS 1.73% | VDD 2.26%, VSS 1.90% | sign-off ir, r27 |
| power at the workload (estimate, SRAMs' typical view) | none | 129.2 mW, of which SRAMs 107.9 mW | 141.7 mW | sign-off power, r27 |
| drc, lvs, routing, equiv, gatesim, mutants | pass | pass (drc on the full run's 65 of the die's 324 windows, no further draws made on r27; mutants 26 of 30, the same four survivors) | pass | sign-off, r27 |
| rtl | pass | open: the random item fails ('tool:' row); the own lockstep check passes | the same | sign-off rtl, r27; `make check-rtl-lockstep`, r27 |
| hand-off models against flat timing | within 2 ps (setup, hold), 6 ps (clock to output) | pass at SS and FF | the same models | `make check-models`, r27 |
| whole sign-off run | SIGNOFF PASS | **OPEN** (rtl random, 'tool:') | **OPEN** (rtl random, 'tool:') | r27 |

### Release 1.1: the 1,100 MHz grade

Release 1.1 is the commit whose message begins "Release 1.1" (tag
release-1.1; a clone without the tag makes it with `git tag release-1.1`
and that commit's hash). One layout signs off under both configurations:
`signoff/realgar_msu.toml`, the requirements' 1.0 GHz grade, and
`signoff/realgar_msu_1100.toml`, the 1,100 MHz grade (clk 909 ps, rclk
1,818 ps; `constraints/grade_1100/`, which the flow builds with). Both
are **signed off** on run r24's layout:

- r24 is one `make signoff` of commit 0eb1c46 from a clean checkout,
  build/ empty, 8 threads, from 22:06 UTC on 2026-12-24. It built every
  stage to GDS (final database at 02:12 UTC on 2026-12-25), the views, and
  ran every own check of `make check-final check-faults`, each passing and
  each failing on its planted fault (`runs/r24_route_eco.txt`,
  `runs/r24_signoff.txt`). Its views were committed (5905b53; the LEF
  abstract came out equal to release 1.0's). make was then stopped as its
  first sign-off run began, since a sign-off that writes the record must
  be a run of its own.
- On r24's build, `signoff run CONFIG --record` under each configuration
  gave **SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and record not applicable), and wrote runs/signoff.csv's rows for both
  names; with those rows committed, `signoff run CONFIG --release` under
  each gave **SIGNOFF PASS** (31 checks passed, the record included; frozen, antenna and levels not applicable), 03:25 to 04:06 UTC on 2026-12-25 (`runs/r24_signoff.txt`).
- The release commit differs from 0eb1c46 only in views/, runs/, doc/,
  README.md and signoff/pending's text, none of which the flow reads. Run
  r25, a clean-checkout `make signoff` of the release commit itself on a
  new, slower machine, repeated r24's reports through the first of the
  four ECO rounds and was stopped in the second, before the session's end
  (runs/runs.rst, r25). No complete run of the release
  commit itself exists.

Figures of r24's final layout (sign-off's figures from its runs, the
flow's own from its reports):

| target | required | 1.0 GHz (realgar_msu) | 1,100 MHz (realgar_msu_1100) | run |
|---|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | the same RTL | sign-off bench, r24 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | the same RTL | sign-off bench, r24 |
| spill cycles of one command against its bound (own target) | <= 352 on every case | 374 on spill_random_order (320 beats, from the command handshake) | the same RTL | sign-off bench of r24 (its spill_cases log) |
| back-end read latency | <= 5 cycles | 5 | 5 | sign-off bench, r24 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | 2,565 | sign-off bench, r24 |
| cells (synthesis, with buffers) | at most 150,000 | 63,942 | the same netlist | sign-off size, r24 |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | the same | r24 |
| utilization over the L | 52% before repair (the grade's RTL: 55.1% planned) | 52.6% placed, 59.6% final | the same | r24 |
| SLVT share of the cells | <= 35% | 6.12% final (4,498 of 73,473 cells) | the same layout | `checks/vt_share.tcl` on r24's final layout |
| setup, SS, placed (ideal clocks, 909 ps) | >= 15.5 ps (the gate, G3) | +21.8 ps | | r24 placement gate |
| setup / hold SS / hold FF after the trees and repair (909 ps) | >= 0 | +16.3 / +10.5 / +7.5 ps | | r24 clock tree stage |
| global route overflow | 0 | 0 | | r24 global route |
| detailed route, router violations | 0 | 2, then 0 after each of the four ECO rounds | | r24 |
| setup, SS, final, func / bist / shift | >= 0 | +62.6 / +62.6 / +4,531.5 ps (TNS 0) | +8.6 / +8.6 / +4,531.5 ps (TNS 0) | sign-off slack, r24 |
| hold, FF, final, func / bist / shift | >= 0 | +7.5 / +7.5 / +7.5 ps | +7.5 / +7.5 / +7.5 ps | sign-off slack, r24 |
| clock-pin slew, final | <= 60 ps at TT | 49.6 ps | 49.6 ps | sign-off clocks, r24 |
| slew at every pin | <= 320 ps | 0 pins over | 0 pins over | sign-off electrical, r24 |
| static IR drop (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.04%, VSS 1.57% | VDD 2.23%, VSS 1.72% | sign-off ir, r24 |
| power at the workload (estimate, SRAMs' typical view) | none | 129.1 mW, of which SRAMs 107.9 mW | 141.6 mW | sign-off power, r24 |
| drc, lvs, routing, equiv, gatesim | pass | pass | pass | sign-off, r24 |
| drc windows drawn (full run and further seeds) | the die's 324 | 178 of 324: the full run (65) and seeds 1 to 7, each passed | the same layout | `make drc-seeds`' commands, r24 |
| hand-off models against flat timing | within 2 ps (setup, hold), 6 ps (clock to output) | pass at SS and FF (clock to output -4.97 ps at SS) | the same models | `make check-models`, r24 |
| whole sign-off run | SIGNOFF PASS | **PASS** (--record, then --release) | **PASS** (--record, then --release) | r24 |

The worst setup path at 909 ps is in the spill gather
(`u_spill.u_gather.window_bank[39]` to `col_addr[6]`, +8.6 ps at SS); the
worst path of every group, mode and corner is in `runs/r24_paths.txt`, the
clock insertion delay by kind of sink in `runs/r24_final_skew.txt`, the
layout in `runs/r24_final.png`, and the grade's runs (g01 to g04, r22 to
r24) in [runs/runs.rst](runs/runs.rst).

What is closed in release 1.1: everything that sign-off judges, under both
configurations, on one layout; the grade's findings G1 to G3 of the design
review (doc/design_review.rst); the hand-off views of that layout with
their own check; every own check with its planted fault.

What is open, in [signoff/pending](signoff/pending) with its figure and
cause:
- `spill_per_command` (own target): 374 cycles on spill_random_order against
  352, the same figure on release 1.1's RTL as on release 1.0's (below).
- `model_early_arcs` (a 'tool:' row): OpenROAD's model writer gives each
  output only its latest clock-to-output arc, so the parent's hold check on
  the block's outputs is optimistic; on r24's layout `make check-models`
  measures the gap, up to 173.0 ps at FF and 216.2 ps at SS
  (`l2_spill_data[90]`), which the integration notes give the parent to
  add; with the flat earliest arcs the outputs meet the output hold budget
  by 41.0 ps at FF. The check of the models against flat timing
  (`checks/model_vs_flat.py`) is the own check that stands in.
- The mutant check on release 1.1's RTL leaves 4 of its 30 mutants alive
  and none of its 20 control mutants (86.7% and 100% caught, over the bars
  of 85% and 70%; r24): the pointer bank's BIST address bit and the refill
  color writer's constant, as in release 1.0, a packer finish flag stuck
  at 0 (it only stalls one cycle) and a gather same-bank compare bit
  (runs/runs.rst, g03). The bench is locked for this release, so no test
  was added for them. The spill gather's further
  arbitration steps, which failed the mutant check (24 and 25 of 30), are
  kept as patches in branches/unmerged/, not in this RTL.
- Weaknesses, not failures: setup at 909 ps is +8.6 ps and hold at FF
  +7.5 ps, margins that another thread count, tool version or flow
  change can lose; the flow repeats exactly at 8 threads (r24 repeated
  r22 to detailed routing line for line). The ECO rounds' routing met
  DRT-1231 again in the third round on the same pin as r22 and routed
  clean after clearing that net, as the flow provides.
- DRC coverage: sign-off's drc drew 178 of the die's 324 windows over the
  full run and seven further seeds, all passing; the last two seeds added
  9 and 2 new windows, and the other 146 were not drawn (the notch, which
  holds nothing of the block, is 81 of the 324).
- Sign-off's equivalence check with the RTL passed with a note that 6 of
  its 35,916 compare points (among them `u_spill.u_expand.older_prefix[41]`
  and `u_spill.u_gather.window_step[0]`) rest on 20,000 random cycles, not
  on a proof. Its random item passed on r24's layout, but copies of this
  RTL's global-route database with like pins exchanged (the same logic)
  pass or fail that item (runs/r27_rtl_random_release_1_1.txt; see main's status
  above).

### Release 1.0

Release 1.0 is commit 9412b60 (tag release-1.0; a clone without the tag
makes it with `git tag release-1.0 9412b60`), whose message begins
"Release 1.0: the fourth ECO round". A checkout of the tag rebuilds and
signs off as before once the locked files are copied into it: the lock
has since gained the 1,100 MHz grade's limits
(signoff/realgar_msu_1100.limits.toml, on main from eec64e5), which the
tag's tree lacks, so sign-off's lock check fails on a bare checkout of the
tag. The design is **signed off**: run r20,
one `make signoff` from a clean checkout of 9412b60 with build/ empty
(8 threads, 16:55:50 to 21:11:22 UTC on 2026-12-23, 4 h 15 min, exit
status 0), ended in **SIGNOFF PASS** (31 checks passed; frozen, antenna
and levels not applicable), and every own check of `make check-final
check-faults` passed and failed on its planted fault
(`runs/r20_signoff.txt`). `signoff run --release` on r20's build passed as well (SIGNOFF PASS under the release bars), and the CI of ca5d6cb passed in 803 s with an empty HOME.
On a new machine, run r21 (`make signoff` of eec64e5, which is 9412b60's
RTL and flow with the 1,100 MHz grade's locked limits beside the unchanged
ones, build/ empty, 8 threads, 02:50:06 to 07:41:42 UTC on 2026-12-24,
exit status 0) repeated r20's figures (the same cells, area and slacks,
a final picture equal byte for byte to r19's, the record check 19 of 19)
and ended in **SIGNOFF PASS**
(31 checks passed, the same three not applicable; every own check and its
planted fault passed; `runs/r21_signoff.txt`), and the CI of a04a1a0
passed in 861 s with an empty HOME. One own throughput target,
which sign-off does not measure, stays open (below). The figures below are
r20's, which equal those of r19, the trial of the fourth ECO round on a
copy of r17's build that the release commit's views and record come from;
earlier runs are named where a figure comes from a stage that r20 repeated
line for line. The first release commit, 4e063a0 (the tag has moved from
it), failed its clean-checkout run r18 on a header in the committed LEF.
The worst path of every group, mode and corner is in `runs/r19_paths.txt`
(r19's final database, equal to r20's in every report compared). See
[runs/runs.rst](runs/runs.rst).

| target | required | measured | run |
|---|---|---|---|
| refill cycles over floor(1024/P + F/8 + 32), worst | <= 0 | -23 | sign-off bench, r16 |
| spill cycles over the bound, summed over the workload | <= 0 | -43 | sign-off bench, r16 |
| spill cycles of one command against its bound (own target) | <= 352 on every case | 374 on spill_random_order | bench, r16 |
| back-end read latency | <= 5 cycles | 5 | sign-off bench, r16 |
| March C- over all 24 macros | <= 6,000 cycles | 2,565 | sign-off bench, r16 |
| no control output unknown after each reset alone and both | 0 unknown | 0 of 14 outputs in 5 cases | `make check-reset-x`, r20 |
| cells (synthesis, with buffers) | about 50,000 (estimate, corrected to 60,000); at most 150,000 | 59,587 | r16 synthesis |
| die area (bounding box of the L) | <= 32,142 um2 | 32,141.3 um2 (S = 179.28 um) | r16 |
| utilization over the L | 52% before repair | 49.1% placed, 56.7% final | r20 |
| SLVT share of the cells | <= 35% | 8.17% final (5,736 of 70,186 cells) | `checks/vt_share.tcl` on r21's final layout (release 1.0's RTL and flow again; its figures equal r20's) |
| setup, SS, placed (ideal clocks) | >= 0 | +40.4 ps | r20 placement |
| setup / hold SS / hold FF after the trees and repair | >= 0 | +4.9 / +11.7 / +6.3 ps | r20 clock tree stage |
| global route overflow | 0 | 0 (31.8% of the resources) | r20 global route |
| detailed route, router violations | 0 | 0 after 6 passes; 0 after each of the four ECO rounds | r20 |
| setup, SS, final, func / bist / shift | >= 0 | +0.5 / +0.5 / +4,517.7 ps (TNS 0) | r20 final timing and sign-off slack |
| hold, FF, final, func / bist / shift | >= 0 | +0.2 / +0.2 / +8.9 ps | r20 final timing and sign-off slack |
| clock-pin slew, final | <= 60 ps at TT | 54.2 ps (sign-off clocks, r19); 77.6 / 41.3 ps at SS for clk / rclk (flow) | r19, r20 |
| slew at every pin | <= 320 ps | 0 pins over in every mode and corner | sign-off electrical, r20 |
| static IR drop per rail (estimate: SRAMs have a typical view only) | <= 3% (aim 2.5%) | VDD 2.02%, VSS 1.21% | sign-off ir, r19 |
| drc (65 of 324 windows), lvs, routing | pass | pass | sign-off, r20 |
| power at the workload (estimate, SRAMs' typical view) | none | 126.7 mW, of which SRAMs 107.9 mW | sign-off power, r20 (SRAM share from r17) |
| parasitics | pass | pass | sign-off, r20 |
| hand-off models against flat timing | within 2 ps (setup, hold), 6 ps (clock to output) | pass at SS and FF | `make check-models`, r19, r20 |
| whole sign-off run | SIGNOFF PASS | r18 (4e063a0): SIGNOFF FAIL (29 pass; slack open; rebuilt failed on the LEF header); r18b (a2afce9): SIGNOFF OPEN (30 pass; only slack open); r19's build at 9412b60: SIGNOFF PASS (31 pass; a trial build); **r20 (clean checkout of 9412b60, the release commit): SIGNOFF PASS (31 pass, 3 not applicable)** | `make signoff`, r18, r20; `signoff run`, r18b, r19 |

What is closed: everything that sign-off judges, in r20 from a clean
checkout: the RTL at full size with the testbench and the four-state reset
simulation; coverage and the mutant check; the constraints of the three
modes; the RTL against the final netlist; setup and hold in every mode and
corner (after four ECO rounds, the fourth copying the drivers of the spill
packer's select nets); slew at every pin; the clock-pin slew; the
parasitics of every net, power and the static IR drop, with the grid
derived from the current in doc/spec.rst (M8/M9 2 um at 4.4 um, M7 under
every M9 pair, the pointer SRAMs' own M5/M6); structure, crossings,
equivalence, gate-level simulation, drc, lvs and routing; the hand-off
views (r19's, rebuilt equal in r20) with their own check against flat
timing; every own check of `make check-final check-faults`, each seen to
fail on its planted fault. The whole flow repeats exactly from a clean
checkout at 8 threads (r16 gave r15's figures stage by stage, r18 gave
r17's, r20 gave r18's first three rounds and r19's fourth, and r21, on a
new machine, gave r20's figures).

What is open, in [signoff/pending](signoff/pending) with its figure and
cause:
- `spill_per_command` (own target): the case spill_random_order takes 374
  cycles from the command handshake against 352 for one command; the
  interface holds spills to the bound only summed over the workload, which
  passes (-43). Two more attempts are on the branch `spill-gather-2`, not
  in this release's RTL: a fifth window row gives 369; an assembly buffer
  of 16 beat rows with five rows in the choice of reads gives 346, within
  the bound, for about 2,340 flops more. Run t-spill took that RTL through
  global route in the frozen outline (53.8% placed utilization, 0 overflow,
  setup -17.4 ps after repair at global route, as the release RTL's
  -17.1 ps); it has not been routed or signed off. That branch was lost
  with the machine that held it (a session keeps only main); its figures
  stay in runs/runs.rst.
- `model_early_arcs` (a 'tool:' row): OpenROAD's model writer gives each
  output only its latest clock-to-output arc, so the parent's hold check on
  the block's outputs is optimistic; `make check-models` on r21's final
  layout measures the gap, up to 85.9 ps at FF and 191.0 ps at SS, which the
  integration notes give the parent to add. The check of the models against
  flat timing (`checks/model_vs_flat.py`) is the own check that stands in.
- The 1,100 MHz grade was not in release 1.0; release 1.1 (above) signs it
  off.
- The mutant check leaves 4 of its 30 mutants and 1 of its 20 control
  mutants alive (86.7% and 95% caught, over the bars of 85% and 70%); the
  five survivors, which change no port behaviour that the bench can hold
  to, are described in runs/runs.rst.
- A weakness, not a failure: the final margins are thin (setup +0.5 ps at
  SS on the spill packer's output registers, hold +0.2 ps at FF on two of
  their scan inputs, which the clock delay step of the ECO rounds delays
  for setup and bounds for hold at the D pins only). The flow repeats them
  exactly at 8 threads; another thread count, tool version or any flow
  change can lose them.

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
    make check-rtl-lockstep  # the final netlist beside the RTL in a lockstep
                     # simulation from reset (four seeds of 20,000 cycles)
    make signoff     # every stage to GDS, the views (build/views/), our own
                     # checks with their planted faults, then the full sign-off
                     # run of each grade (realgar_msu, realgar_msu_1100)
    make -j 2 drc-seeds DRC_SEEDS="1 2"  # sign-off's drc on further draws of
                     # windows, and the windows that all draws cover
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
| tb/ | the top-level testbench, the four-state reset bench, the scan flush bench, the lockstep bench of the RTL against a netlist, and the simulation models of the SRAMs and the clock gate |
| model/ | the Python reference model and the case generator |
| tests/ | model tests and the generated cases (tests/cases/) |
| constraints/ | one SDC per mode (func, bist, shift) |
| flow/ | ORFS synthesis settings and our OpenROAD stages |
| checks/ | own checks (floorplan, pins, scan chains and routing layers; threshold mix, scan flush, IR feed points, IR drop by layer, abstract, timing models, four-state reset, lockstep of the final netlist against the RTL) and their planted faults |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table, run records and report excerpts, and the probes that wrote some of them (runs/probes/) |
| doc/ | specification, interface, design review, integration notes |
| views/ | the committed hand-off abstract and timing models (views/README.md) |
