===========
Flow runs
===========

Each row is a run of the flow on the full design. Setup figures are at the
slow corner in func mode with ideal clocks unless the stage says otherwise.
Hold, overflow and DRC counts exist only from the stages that produce them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - before the spill throughput rework
     - placement
     - +40.2
     - 0
     - not run
     - not run
     - not run
     - 7,113
     - 51,375 (synthesis)
   * - r02
     - as of about 15:40, uncommitted
     - placement, trial global route
     - -59.5 (-91.6 at global route)
     - -2,757 (-6,397)
     - not run
     - 0
     - not run
     - 7,845
     - 56,999 (synthesis)
   * - r03
     - c183316
     - placement
     - -65.4
     - -2,834
     - not run
     - not run
     - not run
     - 7,872
     - 56,900 (synthesis)
   * - r04
     - r02's placement
     - scan, clock tree, global route; stopped before detailed route
     - -261.8 (propagated clocks, global route)
     - -40,400
     - +6.7 SS, +5.0 FF
     - 0
     - not run
     - about 8,370
     - 72,162 (after hold repair)
   * - r05
     - 0006c25
     - placement (the CI run of the flow)
     - -85.4
     - -5,259
     - not run
     - not run
     - not run
     - 7,793
     - 56,318 (synthesis)
   * - r06
     - 92a8391
     - placement
     - +6.9
     - 0
     - not run
     - not run
     - not run
     - 7,898
     - 58,395 (synthesis)
   * - r07
     - 92a8391, r06's placement
     - scan and clock trees; stopped in setup repair
     - -121.3 (propagated clocks, placement parasitics)
     - -11,763
     - -106.5 SS, -97.0 FF (before repair)
     - not run
     - not run
     - 7,898 (placed)
     - 59,520 (before repair)
   * - r08
     - 062c466
     - placement, clock trees, global route; detailed route stopped on a deprecated option
     - -21.0 placed; -77.6 after the trees; -96.1 at global route
     - -399 placed; -7,112 after the trees
     - +6.4 SS, +4.4 FF after the trees
     - not read
     - not run
     - 7,931 (placed)
     - 58,506 (synthesis)
   * - r09
     - 062c466 with the L2 port register ungated and port buffers
     - global route; detailed route not finished at landing
     - -0.2 placed; -42.7 after the trees; -60.7 at global route
     - -0.2; -10,117 at global route
     - +10.8 SS, +5.2 FF at global route
     - 0
     - 193 after 17 router passes, unfinished
     - 8,020 (placed)
     - 58,597 (synthesis)
   * - r10
     - 062c466 with the spare register of branch spill-timing (old gather)
     - global route
     - +22.2 placed; -60.2 after the trees; -92.2 at global route
     - 0 placed; -5,645 at global route
     - +11.7 SS, -2.1 FF at global route
     - 0
     - not run
     - 8,210 (placed)
     - 59,641 (synthesis)
   * - r11
     - 062c466, SRAM pins on the M4 tracks
     - global route; stopped in its repair
     - +3.5 placed; -60.7 after the trees; -121.8 at global route
     - 0 placed; -25,677 at global route
     - +8.6 SS, +5.8 FF after the trees
     - 0
     - not run
     - 8,014 (placed, with taps)
     - 58,597 (synthesis)
   * - r12
     - 6ce3e3b (spare register, gather rows in age order), S = 179.28 um
     - GDS: ECO, final database and GDS
     - +40.7 placed; -4.0 after the trees; +8.0 at global route; -9.0 routed; +0.6 final
     - 0 placed; 0 at global route; 0 final
     - +6.8 SS, +2.7 FF at global route; final FF func 0.0, bist -25.4, shift -26.8
     - 0
     - 0 after 8 router passes
     - 8,060.7 (placed, with taps)
     - 60,060 (synthesis)
   * - r13
     - 443dca8 (spill buffer rows as registers, AXI response codes reset), S = 179.28 um
     - global route; detailed route never finished (the machine was replaced)
     - +40.0 placed; +4.6 after the trees; -12.2 at global route
     - 0 placed; -22 at global route
     - +13.0 SS, +6.1 FF after the trees; +8.6 SS, +5.0 FF at global route (every mode's paths)
     - 0
     - not finished
     - 8,040.1 (placed, with taps)
     - 59,587 (synthesis)
   * - r14
     - 443dca8, S = 179.28 um (flow of 571c4c9, as r13)
     - detailed route; stopped for r15
     - +40.0 placed; +4.6 after the trees; -12.2 at global route
     - 0 placed; -22 at global route
     - +8.6 SS, +5.0 FF at global route
     - 0
     - stopped in its first pass
     - 8,040.1 (placed, with taps)
     - 59,587 (synthesis)
   * - r15
     - 443dca8, S = 179.28 um, the grid derived from the current
     - GDS after two ECO rounds; whole sign-off after each
     - +40.4 placed; +4.9 after the trees; -17.1 at global route; -26.7 after the first ECO round; -36.0 after the second
     - 0 placed; -243 at global route; -279 and -1,231 final
     - -11.2 FF after the first round; +7.9 FF, +11.3 SS after the second
     - 0
     - 0 after 6 passes and after each ECO round
     - 9,859.7 final (56.6% of the L)
     - 59,587 (synthesis)
   * - r16
     - 443dca8, S = 179.28 um (flow of e8bde92, from a clean checkout)
     - GDS after three ECO rounds; whole sign-off (``make signoff``)
     - +40.4 placed; +4.9 after the trees; -17.1 at global route; -26.7, -36.0 and -5.7 after the three ECO rounds
     - 0 placed; -243 at global route; -12.3 final
     - +4.8 FF, +11.1 SS final
     - 0
     - 0 after 6 passes and after each ECO round
     - 9,865.6 final (56.7% of the L)
     - 59,587 (synthesis)

r01: first placement of the real design
=======================================

The first synthesis of the whole design gave 51,375 cells at P = 16, on an
outline of S = 172.8 um. Placement met 1.0 GHz at the slow corner with ideal
clocks (+40 ps). The spill engine of that time missed its throughput bound on
quad-rewritten tiles by 13 to 20 cycles each, so its gather was reworked with
two write ports per word position, one for each beat-row parity. That rework
raised the cell count to about 57,000 and brought in the gather path that r02
and r03 miss.

P stays at 16. The walk at P = 8 synthesized only about 200 cells smaller in
the refill and not smaller in the spill (both engines measured alone), so both
values sit near 57,000 and 16 is the one that meets the spill bound with room.

r02: channel blockages
======================

Global placement filled the channels between the color banks with unrelated
logic, and nets from the collars then detoured around the banks. One 28 um
refill net took 96 um at global route, giving -199 ps. Soft placement
blockages over those channels took the worst slack at global route from -199
to -92 ps and placement from 14 to 8 minutes. The collars now sit at the
channel mouths.

Flat synthesis had also merged the 24 collars' equal registers, including the
BIST select flops that carry the bist mode's case analysis, into one flop.
Keeping the collar modules' registers apart restored all 24.

r03: placement of the committed RTL
===================================

S = 177.12 um; cells with flops counted at their scan size and macros fill
51.8% of the L. The placed design reads 49.6% with the plain flops of today,
and 10.0% of its cells are SLVT. Every failing endpoint is in the spill
gather (``u_spill.u_gather``): rows, head, col_addr and col_valid. The path is
about 30 gate levels from the window state through the per-bank arbitration
into the bank request registers, already mostly SLVT, so it needs a pipeline
stage in the RTL rather than more repair.

.. code-block:: text

   u_spill.u_gather.rows[1]$_SDFF_PP0_/D  required 953.34  actual 1018.72  slack -65.38
   u_spill.u_gather.head[1]$_SDFFE_PP0P_/D  960.18  1021.14  -60.95
   u_spill.u_gather.col_addr[59]$_DFFE_PP_/D  962.81  1017.18  -54.37

The target before the first full pass is -50 ps, so r03 misses it by 15 ps.

r04: scan, clock trees and global route, stopped
================================================

This run took r02's placement through the new back-end stages in a scratch
folder: scan replacement and stitching (10,903 scan flops in 16 chains of 681
or 682, one lockup latch where chain 15 passes to the 52 rclk flops at its
end, all 160 clock gates' test enables on ``scan_en``), clock trees for clk
and rclk, hold repair at SS and FF, and global route. Global route had no
overflow (31% usage), but setup at SS was -262 ps with a TNS of -40 ns, so the
run was stopped before detailed routing.

The paths give the cause. The tree builder treats each clock gate as a sink
and clocks it about 150 ps ahead of the registers that launch its enable, and
the gate's own setup of 80 to 100 ps comes on top: 42 enable endpoints fail by
up to 231 ps. The ordinary endpoints (315, worst -200 ps) fail on the spread
of clk arrivals at the registers, 320 to 441 ps at SS. Setup repair with
propagated clocks did not finish in 16 minutes, twice. Hold repair added
11,641 buffers, mostly on shift paths between flops on different gated
subtrees.

.. code-block:: text

   clk  slow mean arrival  383.8      clk  fast mean arrival  224.2
   rclk slow mean arrival  423.1      rclk fast mean arrival  263.2
   after the trees: setup -248.9 (slow), hold -114.9 (slow), -105.3 (fast)
   after repair:    setup -250.2 (slow), hold -1.8 (slow), -4.1 (fast)

The SRAM clock pins hang on the ungated tree through their own buffers. Their
lead over the collar registers ranges from -1 to 69 ps against the planned
50 ps (runs/r04_cts.txt). Synthesis also left four clock gates whose enable is
tied high, through which the timer passes no edge; the tree stage removes
them. The next run must change the clock structure before it routes: the
gates need their tree built without insertion delay or their enables earlier,
the chains should follow the gate groups to cut the hold buffers, and the scan
swap belongs before global placement.

r05: placement after the descriptor-state rewrite
=================================================

This is the flow part of a CI run in a fresh clone of commit 9eaa958, whose RTL
is that of 0006c25. The only RTL change since r03 writes the spill descriptor
reader's entry state with constant indices, because Yosys had kept only the
first index of the variable part-select writes. The netlist now holds the logic
that r03's had lost (56,318 cells). The outline is unchanged (S = 177.12 um,
51.5% with scan-size flops; the own floorplan check reads 52.03% counting taps
and tie cells). SLVT is 9.0% of the placed cells.

Setup in func and bist is -85.4 ps with a TNS of -5.26 ns, 20 ps worse than r03,
on the same gather decision path into ``rows`` and ``col_addr``. The fix is in
the RTL: the gather's arbitration between word-position offers and banks needs
its own cycle, with the credit loop checked against the spill bound again.

.. code-block:: text

   u_spill.u_gather.rows[1]$_SDFF_PP0_/D       948.17  1033.55  -85.38
   u_spill.u_gather.col_addr[51]$_DFFE_PP_/D   962.65  1043.21  -80.56

r06: gather rows in age order
=============================

The gather's decision path in r03 and r05 began by picking each window row
through the ring pointer (``head + age``) and then picked the winning offer's
bank and address through a second index computed from it, so two chains of
muxes stood in series before the per-bank arbitration. The rework selects the
four rows into age order first, from registers only, and takes every later
field from that age-ordered copy. The offer, arbitration and request logic is
unchanged, so the choices and the stream are the same: the bench gives the same
figures (spill excess -43, refill excess -23).

Setup in func and bist at SS after placement is now +6.9 ps with no failing
endpoint; the worst endpoints are still the gather's bank address registers.
Synthesis counts 58,395 cells (5,259 buffers), the floorplan check reads
52.69% over the L with scan-size flops and taps, and SLVT is 9.4% of the
placed cells.

.. code-block:: text

   u_spill.u_gather.col_addr[12]$_DFFE_PP_/D   957.61  950.69   6.92
   u_spill.u_gather.col_addr[10]$_DFFE_PP_/D   957.16  949.49   7.67

r06 ran in a scratch copy of the tree with this gather; its clock trees and
routing are still to be run, and r04's clock-gate problem applies to it too.

r07: clock gates at the leaves
==============================

Two trial trees on r06's placement, without repair, set the structure. Gates
of up to 16 registers placed beside them, with the stock tree below each
gate, gave -294.5 ps; the same gates driving their registers directly, with
only the clock ports as tree roots, gave -249.0 ps. In both the worst
endpoints were gate enables whose nets now reached many gates without
buffers. The stage then split the gates, sized them by load (ICGx2 to ICGx4),
buffered the enables and built the trees from the two ports only. That gave
-121.3 ps after the trees, with the worst paths in the expander (cursor to
the half-group gates) and the gather. The builder puts the gates on a tree of
their own, apart from the ungated registers, and clustered them four to a
buffer over up to 84 um; a gather path was launched 55 ps after its capture
register.

.. code-block:: text

   gates split          split to 16 registers, sized by load
   gate tree vs ungated registers: gap -18.2 ps (clk), -9.9 ps (rclk), no delay needed
   after the trees: setup -121.3 (slow), hold -106.5 (slow), -97.0 (fast)
   _100275__part5/ENA  required 1129.9  arrival 1251.2  slack -121.3
     (u_spill.u_expand.cursor[1] -> 23 levels -> younger half-group gate)

Setup repair with propagated clocks took about 10 s for each move, as in r04.
With clock reconvergence pessimism removal switched off for the repair, a
move took 0.2 s and the repair reached -57 ps in two minutes on the same
database; sign-off keeps it on. The expander's shift decision was then moved
onto the older half's registers (commit 062c466).

r08: the expander fix, and the L2 ready path
============================================

The expander change removed its paths from the worst list. Placement came out
at -21 ps with ideal clocks, all in the gather (r06 had +6.9 ps on nearly the
same netlist). After the trees the worst endpoints were the clock gates of
``l2_spill_data``: ``l2_spill_ready`` arrives 500 ps into the cycle, and the
port register's gate needs its enable about 140 ps before the clock edge at
its registers (78.6 ps of setup and its own delay). The gate tree also put
some gates up to 110 ps ahead of the registers' mean, so the stage now delays
each gate whose registers are early with buffers at its clock pin (106
buffers in r08).

.. code-block:: text

   l2_spill_ready (in)            arrival  924.3
   4 levels, then 4 buffers over the south edge      1346.4
   _100472__part15/ENA   required 1136.5   slack -209.9

Setup repair reached -77.6 ps after the trees and -96.1 ps at global route,
with the gather's ``col_addr`` worst. Detailed routing stopped at once:
``detailed_route -bottom_routing_layer`` is deprecated in this OpenROAD
(DRT-0509), and the layers now come from ``set_routing_layers`` only.

r09: ungated L2 port register and port buffers
==============================================

Synthesis leaves the 256 flops of the L2 spill port register ungated
(``CLOCK_GATE_EXCLUDE``, by ``dffunmap -ce-only`` ahead of ``clockgate``),
and placement buffers every port. Placement met setup with ideal clocks
(-0.2 ps, one endpoint); after the trees and repair setup was -42.7 ps, now
on ``l2_spill_ready`` through the beat assembly's pop into the beat counter
and the gather's open flags. That led to the spare register of r10.

Global route had no overflow (30.4% of the resources, M3 44.7% at most).
Repair with its parasitics reached -60.7 ps (TNS -10.1 ns) at SS, with hold
at +10.8 ps (SS) and +5.2 ps (FF). Detailed routing then ran on 8 threads
with up to 26 GB. Its first pass took 35 minutes, and the count of violations
fell slowly after the fourth pass:

.. code-block:: text

   pass       0      1      2     3     4     5     6 ... 16
   violations 25909  5034   4209  605   340   314   255 ... 193

This landed while the router was still at 193 violations after 17 passes, each
of the later ones taking two to ten minutes, so there is
no final database, GDS, hand-off view or sign-off run of the layout from this
run. Its slow first passes are the next thing to read in the router's report:
the global route is light, so the violations are local (pin access or
spacing near the SRAM pins and the power straps is the first suspect).

r10: spare register at the L2 port
==================================

A trial of the spare register behind the L2 port register (branch
``spill-timing``), with the old gather. The 256 extra flops moved the computed
side to 179.28 um. Placement met setup with ideal clocks (+22.2 ps), and the
ready paths left the worst list, but after the trees and at global route the
gather's ``col_addr`` paths were worst (-60.2 and -92.2 ps), which the gather
rewrite on the same branch addresses. The run stopped at global route, because
detailed routing of r09 held the machine's memory, and it is not the frozen
outline.

The CI run of commit 2030b04 in a fresh clone rebuilt the flow through
placement in 23 minutes and gave r09's placement again (-0.2 ps in func and
bist), with the early sign-off passing.

r11: SRAM pins on the tracks
============================

The cause of r09's slow detailed routing was in its log: the router warned
(DRT-0419) that no track passed through the center of 459 pins of nine
pointer banks. The kit SRAMs' pins lie on M4 at 0.060 um plus a multiple of
0.048 um from the macro's origin, and the M4 tracks at 0.012 um plus a
multiple of 0.048 um from the die's, so a macro's y must be a multiple of
0.048 um. The pointer banks stood 11.34 um apart, which put every second one
between tracks. The floorplan now puts every macro origin on that grid and
stops if any macro signal pin is off its layer's tracks; on r09's floorplan
that check counts 612 such pins (12 banks: it wants the pin's center on a
track, where the router accepts a track anywhere across the pin).

r11 ran the same RTL as r09 on that floorplan. Placement met setup with
ideal clocks (+3.5 ps); after the trees and repair setup was -60.7 ps, and
-121.8 ps at global route (no overflow, 30.5% of the resources), all in the
spill gather's ``col_addr``. Repair at global route was at -94 ps when the run
was stopped in favour of r12.

r12: the freeze candidate
=========================

The RTL of commit 6ce3e3b: the spill port's spare register and the gather's
rows in age order from branch ``spill-timing``. The floorplan computed the side
for 52% (``OUTLINE_SIDE`` unset in this run's copy of the Makefile; the
committed Makefile holds the same 179.28 um): 51.9% over the L of 24,106.0
um\ :sup:`2`, bounding box 32,141.3 um\ :sup:`2`, no macro pin off its
tracks. Synthesis counted 60,060 cells (5,450 buffers, 11,166 flops, 158 clock
gates).

Placement met setup with ideal clocks (+40.7 ps). After the trees and repair
setup was -4.0 ps with hold +5.3 / +5.9 ps (SS / FF). Global route had no
overflow (29.7% of the resources, M3 43.9% at most) and read -78.7 ps before
repair; repair with its parasitics reached +8.0 ps with hold +6.8 / +2.7 ps.

.. code-block:: text

   global route           setup -78.7, tns -6171 (slow), hold -14.4 (slow), -16.9 (fast)
   after repair           setup 8.0, tns 0 (slow), hold 6.8 (slow), 2.7 (fast)

Detailed routing, with the SRAM pins on their tracks, converged in 8 passes
and 1 h 40 min on 8 threads (peak 26 GB):

.. code-block:: text

   pass       0      1     2     3    4   5   6   7
   violations 24780  4154  3274  130  6   2   2   0

Its first attempt ended on the filler placer (DPL-0050: with LVT fillers
alone it found none for the RVT implant) before the database was written;
the stage now fills with all three flavours and keeps the routed database
before fill. The second attempt gave the same passes.

With parasitics extracted from the routed database, setup at SS was -9.0 ps
(24 endpoints, TNS -39 ps), hold 0.0 ps at SS and -2.0 ps at FF. The ECO
stage resized 12 cells (9 of them to another threshold flavour), swapped the
pins of one and added 2 hold buffers, stripped the wires of the touched nets
and routed again (788 nets); the router went from 1,467 violations after its
first pass to 0 after six.

The final stage (flow/finish.tcl) wrote the database, DEF, netlist, SPEF
and GDS (the SRAMs stay empty cells, as the kit ships no layout for them)
and the layout picture (runs/r12_final.png). With 69,665 cells of 9,804
um\ :sup:`2` after repair the L is 56.4% full. The project's own timing of
each mode and corner, one session each with the extracted parasitics
(runs/r12_timing.txt):

.. code-block:: text

   mode   corner  setup WNS  hold WNS   hold TNS
   func   SS          +0.6      +9.0
   func   FF        +125.6       0.0
   bist   SS          +0.6      +9.0
   bist   FF        +125.6     -25.4     -442.5
   shift  SS       +6313.4     +14.8
   shift  FF       +6471.8     -26.8     -839.0

The hold misses are at the SRAM inputs (addr_in, we_in, ce_in, wd_in) in
bist and shift at FF: the flow repairs hold in the func view, where the
collars' BIST select is held to functional access by case analysis, so the
paths from the BIST sequencer and the shift paths into the macros were
never repaired.

The worst setup and hold path of each path group in every mode and corner
(``make worst-paths`` on this run's database, then ``make paths-excerpt
PATHS_RUN=r12``) are in runs/r12_paths.txt. At SS the worst setup path is
the input ``l2_spill_ready`` into ``u_spill.u_pack.l2_spill_data[7]``
(+0.6 ps); register to register within clk it is +4.7 ps, into the gather's
``col_addr``. Both hold misses are in the group of paths into the SRAM input
pins: in bist from ``g_ptr[7]``'s ``bist_valid_q`` to ``ce_in`` (-25.4 ps),
in shift from ``g_ptr[0]``'s ``bist_select_q`` to ``addr_in[2]`` (-26.8 ps).
In shift no path starts at an SRAM output, and the only input to output
path is ``rrst_n`` to ``axi_awready``.

The mutant check on the same RTL (commit df19d98) catches 26 of 30. The four
survivors cost cycles or nothing that the ports show: an inverted address bit
of pointer bank 15 on functional accesses only (writes and reads move
together), a refill group closed one beat later on a beat of descriptors
only, the packer's same-cycle pass lost for one word position (3 cycles more
on the dense case), and a gather priority and a row-0 conflict check that
change no cycle count on the cases or the workload. A test could catch the
slower ones only by holding one spill to a cycle count, which the interface
does not state.

r13: closure fixes, judged at global route
==========================================

Run r13 takes the classes of r12's whole sign-off run to their causes, all in
one run (flow of commit 571c4c9, RTL of 443dca8).

RTL against netlist. The rtl check found 769 registers differing, starting at
``u_buffer.row[1]``. The final netlist equalled synthesis, and synthesis had
widened the buffer's memory array (Yosys ``memory_share``) into two words of
1,024 bits, so the netlist's ``row[0][0..1023]`` and ``row[1][0..1023]`` no
longer named the RTL's eight rows. The buffer now holds each row in a
register of its own (``g_row[r].data``), proved equal to the old module by
Yosys ``equiv_induct`` with the rows paired (3,840 points). The bench passes.
The check has not been run on a final netlist since.

Reset. The new four-state simulation (``make check-reset-x``) found
``axi_bresp`` and ``axi_rresp`` unknown after every reset of the rclk domain,
since their registers were loaded only on a response. Both now reset to OKAY,
and the check passes all five cases.

Hold in bist and shift. The flow timed one view, func with ``scan_en`` free,
in which the collars' BIST select is held by case analysis, so the paths of
the March sequencer into the SRAMs and the shift paths from the select flops
were never repaired. The flow's view (``flow/view.tcl``) now leaves the BIST
select flops free as well, and hold is repaired there after the trees, at
global route and in the ECO, at SS and FF. After the trees hold read +13.0 /
+6.1 ps (SS / FF) over every mode's paths, against +5.3 / +5.9 ps over func
paths in r12. The routed figures per mode are still to come.

Slew. The 84 pins over 320 ps in r12 were the unbuffered ``scan_mode`` net
(25 pins, 1.33 ns) and nets in the cones that case analysis holds constant,
which ``repair_design`` leaves alone (tried on r12's final database: a plain
repair fixed none of 35 misses at the placement estimate; with ``scan_mode``
and the BIST select free it fixed all). Port buffering and every design repair
now run with those free, and the ECO also runs when a pin is over its limit.

Clock-pin slew. The 76 clock pins over 60 ps at typical were behind clock
gates that drive up to 16 registers spread over as much as 67 by 88 um (146
ps; even the largest gate left 100 ps), behind the builder's leaf buffers
over 50 um clusters, and behind the BUFx2 delay buffers ahead of gates. Gates
are now split also by a 20 um spread (714 parts added, against 576) and sized
up until their registers see 70 ps at SS (22 steps, none left over), leaf
clusters are held to 16 sinks within 25 um, and the delay buffers are BUFx4.
After the trees the worst clock pin read 70.0 ps at SS with the placement
estimate, none over 85 ps; the tree report now gives each clock's worst.

Skew. The spreads of insertion delay at SS, r12 against r13, after the
trees: ungated clk registers 83.4 / 73.7 ps, gated clk registers 96.3 / 62.3
ps, clock gates 41.1 / 83.5 ps, SRAMs 47.0 / 64.4 ps, rclk registers 1.9 and
13.1 / 1.2 and 13.3 ps. The gates spread more because there are more of them
and they are balanced to their own registers, which is deliberate: each
gate's registers are delayed to the clock's mean (321 delay buffers), so the
gated registers came closer together. The SRAMs lead their collars by 3 to
59 ps, set deliberately to about 50 ps for the macros' hold.

IR drop. The VSS drop (9.9% against 6.2% on VDD) came from the feed points:
VSS bumps at multiples of 50 um put a row and a column of them on the die's
edges, and each bump was one point on one M9 strap. The bumps of both rails
are now mirrored across the diagonal, and each bump is a 16 um pad that
feeds every M9 strap of its net under it. Sign-off's power and ir checks on
r12's final database with the new feed points (nothing else changed):

.. code-block:: text

   feed points             VDD     VSS
   r12 (points, VSS edge)  6.20%   9.89%
   pads, mirrored          6.68%   5.69%   (46.8 / 39.8 mV, pointer banks at x = 85.75 um)

Both rails now peak at the pointer SRAMs of the column under the notch edge,
each read at one node on M1 at the macro's position; the worst standard cell
drops 31.8 mV on VDD (4.5%). The grid is the next cause: r13 lands its M7
straps under every second M9 pair instead of every fourth (M7 usage at
global route 4.2%), and its drop has not been measured yet. The strap widths
and pitches of M5 to M7 have not yet been derived from the current in the
specification.

Global route had no overflow (29.9% of the resources) and read -53.2 ps
before repair and -12.2 ps (TNS -22 ps) after it, against +8.0 ps in r12: the
worst paths are the same family as r12's (the gather's ``col_addr`` and the
clock gates' enables there), and the view now also times the BIST paths.
Detailed routing started from this database (first pass: 25,664
violations, against 24,780 in r12) and was still running when this record
landed. The CI of commit dc257d5 (model tests, bench, coverage and mutants
through sign-off, the reset simulation, and the flow through placement and
scan with the floorplan, scan-chain, layer and early checks) passed in a
fresh clone with an empty HOME in 23 minutes.

.. code-block:: text

   global route           setup -53.2, tns -3148 (slow), hold 8.6 (slow), 0.0 (fast)
   after repair           setup -12.2, tns -22 (slow), hold 8.6 (slow), 5.0 (fast)

r14: r13 again, on a new machine
================================

The build folders of r12 and r13 were lost with the machine, so r13's
detailed route never finished. Run r14 ran the same commit's flow again
(flow of 571c4c9, RTL of 443dca8, 8 threads) from an empty build folder:
synthesis (59,587 cells), placement (+40.0 ps), the trees (+4.6 ps, hold
+13.0 / +6.1 ps) and global route (-53.2 ps before repair, -12.2 ps and TNS
-22 ps after it, hold +8.6 / +5.0 ps, 0 overflow) gave r13's figures to the
digit, so the flow repeats exactly at a fixed thread count. r14 was stopped
in its first detailed-routing pass, once the IR estimate below showed that
its power grid could not meet the drop limit, and r15 started from its
synthesis.

RTL against netlist. The sign-off's rtl check, run on r14's synthesized
netlist (``signoff run`` with the database set to ``1_synth.odb``, ``--only
rtl``), no longer finds the 769 differences of r12. It found one register,
``u_cmd.ready_q``, whose next state differed, and two registers of the
netlist without a partner. Yosys had recoded the command state machine
(``u_cmd.state``, 3 bits) to one-hot (``state[0]`` to ``state[4]``) and kept
bits 0 and 1 of the old binary code as two unnamed registers
(``$fsm$oldstate``), because the binary next state also feeds
``bist_next``, and so ``cmd_ready``. With the state machine listed under
``[[retimed]]`` the check passed (7 of 7 items; 4 of 40,169 compare points,
the gather's ``window_step`` bits, rest on 20,000 random cycles, as the
check notes).

IR estimate. An own estimator (``flow/ir_estimate.tcl``: OpenSTA power at
the typical corner, 0.1 activity, the limits' macro power added to each
SRAM, the sign-off's pad points as sources, OpenROAD's grid analysis) read
r14's placed database at 43.6 mV (6.2%) on VDD and 21.5 mV (3.1%) on VSS,
worst at the pointer SRAM ``g_ptr[0]``, near sign-off's 46.8 mV on r12's
layout. Making one layer at a time ideal showed where the drop lies: with
M6 ideal it fell to 16.4 mV, with M5 to 30.7 mV, with M4 and below to
39.3 mV. Grid variants rebuilt on a copy of the placed database, each with
a trial global route, are in ``runs/ir_grid_estimates.txt``.

r15: the grid derived from the current
======================================

Run r15 is r14 with the power grid of ``flow/pdn.tcl`` as the
specification derives it (Grid from the current; commit 4a71b05 for the
flow, RTL of 443dca8, 8 threads, started from r14's synthesis): M8 and M9
straps of 2 um at 4.4 um per rail (1.6 at 4.8 before), M7 under every M9
pair (every second before), and over each pointer SRAM its own M5 straps of
0.216 um at 1.08 um and M6 straps of 0.544 um at 2.16 um joined to M7. The
core M5 and M6 and the color SRAMs' straps are unchanged. The IR estimate of
this grid on r14's placed database is 13.1 mV (1.87%) on VDD and 7.1 mV
(1.01%) on VSS. The feed points were made again from r15's grid (``make
bumps``: 10 pads a rail, 105 VDD and 102 VSS source points) and pass the
own check.

Placement read +40.4 ps (r14: +40.0), utilization 49.1%. After the trees and
their repair: setup +4.9 ps, hold +11.7 / +6.3 ps (SS / FF); the worst
clock pin 70.0 ps at SS (clk, 12,042 pins, none over 85 ps) and 40.6 ps on
rclk, at the placement estimate.

Global route: no overflow, 31.8% of the resources (29.9% in r14), 681 mm of
wire against 658 mm. The grid took 1.1% of M5's resources, 0.9% of M6's and
16.2% of M7's, and the trial route had found about that. Timing read -227.8 ps
(TNS -7,964 ps) before repair, against -53.2 ps in r14, and -17.1 ps (TNS
-243 ps) after it, hold +10.9 ps at SS and -3.0 ps at FF: the detours
around the denser straps over the pointer SRAMs are the first suspect, not
yet read path by path. Detailed routing ended clean after six passes
(25,774, 4,299, 3,451, 137, 7 and 0 violations; 50 minutes at 8 threads;
555 mm of wire, 787,648 vias; M7 carries 12 mm of signal wire).

Skew after the trees and their repair, at SS (FF), in ps: ungated clk
registers 293 to 362, spread 69.0 (44.3); gated clk registers 329 to 383,
spread 53.9 (31.9); clock gates spread 79.5 (42.4); SRAMs 298 to 332, spread
34.2 (19.8); rclk registers spread 1.3 and 13.2 (1.0 and 5.7). r13 (before
and after its fixes, runs/r13_cts.txt) had 83.4 / 73.7 ps for the ungated and
96.3 / 62.3 ps for the gated registers. The trees are balanced by the
builder within each group; the gates lead their registers by design (each
gate's registers are delayed to the clock's mean) and the SRAMs lead their
collars by about 50 ps on purpose, for the macros' hold.

ECO, first round. The first ECO stage crashed (signal 11 in OpenSTA's fanout
check, which the stage's count of design-rule violations called on the
routed database with both corners' parasitics read); no SDC or Liberty file
sets a maximum fanout, so the count now leaves that term out (commit
26fb896), and the stage ran again. The routed, extracted database read
-23.3 ps (TNS -703 ps) at SS, hold +3.1 ps (SS) and -9.5 ps (FF), and 126
pins over a slew or capacitance limit with the mode pins free. The round
repaired them to its 5 ps margins (17 buffers for slew, 62 cells resized, 209
hold buffers) and routed 1,670 nets again with no router violation. The
final stage's extracted timing, one session a mode and corner:

.. code-block:: text

   mode    setup SS   hold SS   setup FF   hold FF    (ps, worst)
   func     -26.7       +8.1     +171.9     -11.2
   bist     -26.7       +8.1     +171.9     -11.2
   shift  +4,517.4     +29.4   +4,589.9      +5.2

The setup miss is the enable of a clock gate in the back-end port
(``u_be.request_data[75]`` to ``_102359__part1/ENA``), with 173 ps in one
NAND2 behind a buffer of 28 loads; the hold miss a scan input in a pointer
bank (``g_ptr[2]``) whose register is clocked 45 ps after the launching one.
Routing the repaired nets again moved the worst setup by about 30 ps, more
than the margin. The second ECO round (below) answers that.

Clock-pin slew of the final layout: 285.0 ps worst at SS and 221.8 ps at FF,
1,926 clk pins over 60 ps at SS and 11 at FF; rclk 41.3 ps. The worst pins
are the BIST address registers of three pointer banks (``g_ptr[8]``,
``g_ptr[13]``, ``g_ptr[14]``) on one clock-gate part (an ICGx3 with 8
registers from x = 53 to 70 um), whose clock net crosses the pointer SRAM
columns, where the grid now takes 71% of M5 and 67% of M6. After the trees
(placement estimate) the worst clock pin was 70.0 ps at SS. The split of the
gates (20 um spread) does not yet keep a part on one side of an SRAM column,
and the gates are sized before routing only.

Sign-off after the first round (``runs/r15_signoff_round1.txt``, 23
minutes): 25 checks passed, among them drc (65 of the 324 windows), lvs,
routing, structure, crossings, equivalence, gate-level simulation, power
(126.6 mW, SRAMs 107.9 mW) and the rtl check on the final netlist; ir read
2.02% (14.1 mV) on VDD and 1.21% (8.5 mV) on VSS, within 3% and the 2.5%
aim (the estimate had said 13.1 and 7.1 mV), so the rtl and ir pending rows
were removed. Open: setup (-26.7 ps) and hold (-11.2 ps FF, -0.6 ps TT, one
scan input); 31 pins over 320 ps of slew at SS; 23 clock pins over 60 ps at
TT, worst 240.8 ps. The own models check passed on the views of this
database (``make check-models``: setup and hold within 2 ps of flat timing,
clock to output within 6 ps).

ECO, second round (``flow/eco_second.tcl``, stage 5_3_eco): the cells that
the round does not change are locked while its own are legalized, margins
are 10 ps, and clock gates whose registers see more than 85 ps at SS on the
extracted wires step up in size, with a buffer beside the registers of a
gate still over (6 size steps and 1 buffer; on r15's final database the
larger gate alone had brought the two parts to 69.8 and 215.8 ps). The
first attempt of this stage was killed by the kernel, out of memory, while
the first sign-off run shared the machine; it ran again alone. The round
fixed 7 slew violations with 1 buffer, inserted 897 hold buffers and routed
1,896 nets again with no router violation. Final timing:

.. code-block:: text

   mode    setup SS    hold SS   setup FF   hold FF    (ps, worst)
   func     -36.0       +11.3     +171.4      +7.9
   bist     -36.0       +11.3     +171.4      +8.5
   shift  +4,517.2      +30.8   +4,589.8     +10.1
   setup TNS at SS -1,230.5 ps (func, bist); clock pins 84.5 ps worst at SS,
   44.3 ps at FF

Hold and the clock-pin slew are met; setup is 9 ps worse than after the
first round. The worst path is the spill gather's ``window_bank`` to
``col_addr`` logic (27 cells, and the capture register clocked 59 ps before
the launching one), the family that has bound setup since r09. The round's
hold buffers at the wider margin and the rerouted nets cost setup there. The
routed ECO has not converged in two rounds; the next step is to read those
paths against their skew before another round, not to raise margins.

Sign-off after the second round (``runs/r15_signoff.txt``, commit d6b9ab9,
18 minutes, recorded in ``runs/signoff.csv``): 27 checks passed, ir (2.02%
on VDD) and clocks (57.5 ps worst at TT, 60 allowed) among them. clocks is
listed as failed only because its pending row was still there; the row was
removed after the run. Open: setup at SS in func and bist (-36.0 ps, 68
endpoints, TNS -1,231 ps) and slew at SS (28 pins, worst 361.8 ps at
``_063520_/A``). The models, abstract and feed-point checks passed on this
database's views; ``make check-final check-faults`` as a whole was not run.
The CI of commit 1d9cbfa (the run record's text aside, the landing commit) passed in a
fresh clone with an empty HOME in 11.5 minutes.

Reading the second round's misses. Of the 68 failing endpoints, 64 were the
64 ``col_addr`` registers of the spill gather, all on one clock gate split in
four parts (``_102334_`` and its parts, ICGx4, 16 registers each). Their
clock reached them at 276 ps at SS (early-derated) against 335 ps at the
launching ``window_bank`` registers: the registers' tree and the gates' tree
part at the clock port, so the 5% derates count on the whole insertion
delay, and this gate group came out of routing ahead of the mean that the
tree stage had set. The paths that those registers launch (to the column
banks' request registers) had 640 ps or more to spare, and hold at their D
pins 52 to 64 ps at the worse corner. The other four were one gate enable (-6.3 ps) and
three ``l2_spill_data`` registers (-2.1 ps at worst). The 28 slew pins sat
on six nets: two scan flops (SDFHx1, the only scan flop size) on 40 and
44 um, a NAND2x1 on 26 um, and three buffers of 7, 15 and 28 loads on 59 to
70 um, where the slew builds up along the wire. The ECO's resizer had found
7 of them: on a routed database it has no estimate of its own (EST-0027)
and times every net that it changes without wires; its own count after
the round came from the global-routing estimate, which read about 30 ps
on these nets (tried on r15's final database: a falling slew of 286 ps on
the extracted wires read 34 ps there), so the count of 0 meant nothing.

Third ECO round, tried on r15's second-round database (``flow/eco_third.tcl``,
commit 6b80af6, 8 threads; excerpt in ``runs/r15_eco3_trial.txt``). It
delays, ahead of their clock pins, the clock gates and registers whose setup
is under 15 ps where the launched paths and the hold at the D and enable
pins allow it (one BUFx4 at a time, each expected to cost what the previous
ones did), buffers each net with a pin within 10 ps of the slew limit on the
extracted wires (beside the driver where the driver's own slew is that high,
else halfway to the late pins), then repairs setup and hold to 10 and 5 ps
with the unchanged cells locked. 18 of 52 units got 25 buffers (the four
column-address gate parts 2 or 3 each, for +45 to +68 ps at SS; the gate
enable 1); 34 were left, held by hold at their D pins (the ``l2_spill_data``
registers, 10 to 12 ps at FF). 11 slew buffers, 6 cells resized, 4 pin
swaps, 31 hold buffers; 135 nets routed again, no router violation. Final
extracted timing: setup -5.7 ps at SS in func and bist (TNS -12.3 ps, 3
endpoints: ``l2_spill_data[101]``, ``[100]``, ``[98]``), +4,517 ps in shift;
hold +4.8 ps at FF, +11.1 ps at SS; clock pins 86.1 ps worst at SS. Sign-off
on that database (``--only electrical,slack,clocks``): electrical passes in
every mode and corner (its pending row was then removed), clocks passes,
slack fails only on those three setup endpoints. The three share a select
net of the spill packer (``place5844``, BUFx12f, 107 loads, 68 fF) whose
wire reaches the far loads 71 ps after the driver with 213 ps of slew, so
that the OA211x2 behind it takes 96 ps; hold at their D pins (11 ps at FF)
left no room to delay their clock. The next step there is a repeater on that
net's far branch, judged on extracted wires; it is not written yet.

r16: the clean run of the third ECO round
=========================================

Run r16 is one ``make signoff`` from a clean checkout of commit e8bde92
(``git clone``, build/ a new empty folder, 8 threads), started at
04:59:37 UTC and ended at 08:41:55 UTC (3 h 42 min). It is r15's flow with the third
ECO round (stage ``5_4_eco``, ``flow/eco_third.tcl``) and the first round
written as settings of ``flow/eco_round.tcl``. A first start of this run at
commit 6b80af6 was stopped in its detailed route, since that commit's
pending list still held the electrical row, which the trial of the third
round had shown to pass. Every stage up to the second round gave r15's
figures again: placement +40.4 ps and 49.1%, after the trees +4.9 ps setup
and +11.7 / +6.3 ps hold, global route without overflow, detailed route
with no violation and 787,648 vias, the first round -23.3 ps read and 1,670
nets routed again, the second -26.7 ps read and 1,896 nets routed again.

The third round read -36.0 ps (TNS -1,231 ps) and 28 pins over the slew
limit, as r15 after its second round, and did what its trial on r15's
database did: 18 of 52 clock gates and registers under 15 ps got
25 delay buffers (the four column-address gate parts 2 or 3 each, the gate
enable of ``_102359__part1`` one, and 13 ``l2_spill_data`` registers one
each), 34 were left for the hold at their D pins; 11 nets got slew buffers
(3 beside the driver, 8 halfway); the resizer then sized 6 cells, swapped
pins on 4 and added 31 hold buffers; 135 nets were routed again with no
router violation. Its report and the final figures equal the trial's
(``runs/r15_eco3_trial.txt``).

Final timing, extracted, one session a mode and corner:

.. code-block:: text

   mode    setup SS    hold SS   setup FF   hold FF    (ps, worst)
   func      -5.7       +11.1     +168.0      +4.8
   bist      -5.7       +11.1     +168.0      +4.8
   shift  +4,517.4      +24.5   +4,590.0      +5.2
   setup TNS at SS -12.3 ps (func, bist; 3 endpoints); clock pins 86.1 ps
   worst at SS, 45.2 ps at FF; utilization 56.7% of the L, cell area
   9,865.6 um2, 70,167 cells without taps and fill

Worst paths of every group, mode and corner: ``runs/r16_paths.txt``
(``make worst-paths`` and ``make paths-excerpt`` on r16's final database).
Layout: ``runs/r16_final.png``.

Skew, in ps at SS (FF), from ``make final-skew`` on the final layout with
the extracted wires, against the tree stage's figures at the placement
estimate (``reports/cts.txt``, equal to r15's):

.. code-block:: text

   group                  after the trees            final layout
   clk  ungated registers  293.1 to 362.1, 69.0 (44.3)   286.4 to 389.6, 103.1 (47.2)
   clk  gated registers    328.9 to 382.8, 53.9 (31.9)   315.2 to 423.4, 108.2 (57.7)
   clk  clock gates        280.5 to 360.0, 79.5 (42.4)   267.1 to 378.5, 111.4 (58.7)
   clk  SRAMs              297.7 to 331.9, 34.2 (19.8)   286.6 to 337.7, 51.1 (32.7)
   rclk ungated registers  421.5 to 422.8, 1.3 (1.0)     396.1 to 399.1, 3.0 (2.5)
   rclk gated registers    421.3 to 434.4, 13.2 (5.7)    396.8 to 410.5, 13.7 (6.0)

The trees are balanced by the builder within each group (r15's record);
the final layout spreads wider because the routed clock wires differ from
the estimate and because the third round delays 18 clock gates and
registers on purpose (45 to 68 ps at SS on the four column-address gate
parts), trading slack of the paths that they launch (over 560 ps left) for
the setup of the gather's column addresses. That skew is deliberate.

A weakness of the third round, found in r16's logs: the delay buffers ahead
of the 13 ``l2_spill_data`` registers take their net names from the
register names, which hold brackets, and every session that reads the
extracted SPEF (the final timing, the views) warns that it does not find
those nets (74 STA-1650 warnings a session). Those 13 clock nets, each
from a buffer placed beside its register, are timed without their wires.
The names are not yet changed: that would change the stage's inputs after
this run.

Sign-off (``runs/r16_signoff.txt``): SIGNOFF FAIL (3 h 42 min for the whole ``make signoff``). 25 checks passed, among them drc, lvs, routing, electrical (no pin over a limit in any mode or corner), clocks (58.6 ps worst clock pin at TT), equivalence, rtl, gate-level simulation and faults (6 of 6). Open: slack, setup -5.7 ps at SS in func and bist on three ``l2_spill_data`` registers (TNS -12.3 ps), as in the trial. Failed: ``parasitics`` (19 clock nets without or with partial parasitics), ``power`` and ``ir`` (both stopped: "the parasitics do not fit the layout"), from the naming fault above; ``rebuilt`` (the committed views were r15's) and ``record`` (setup -5.7 ps against r15's recorded -36.0 ps, and no power figure). After the run, the views of r16 were committed by ``make views-commit VIEWS_RUN=r16`` and the record's setup and hold figures renewed from r16's build by ``signoff run --only slack --record``; its power figure stays r15's. The hand-off views of r16 carry the naming fault too: the 13 clock nets are timed there without their wires. The plain names are on the branch ``eco-long-wires``, with the drafted fourth round; neither has run on a routed database.

The CI of commit 9a169b6 (the third round's flow; later commits change
records, documents and ``make final-skew``) passed in a fresh clone with an
empty HOME in 12.4 minutes (745 s).
The CI of commit a40163f (r16's records, views and documents) passed in a
fresh clone with an empty HOME in 10.6 minutes (636 s).
