=========================
Realgar-MSU design review
=========================

Before design work the plan was reviewed by reviewers who had no part in it and
saw only the requirements and the plan. They worked concrete cases through it
and reported only faults they could show. R1 to R16 come from the first review
and S1 to S3 from a second review of the revised plan. Every fix below is in the
specification. The runs in the last column are testbench runs (``+test``),
the model tests, or sign-off and flow checks where no simulation can show the
fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads rewritten in raster order by a bump allocator take slots 8q to
       8q + 7 when every pixel has two colors. With the color bank s[2:0],
       every even row of the tile holds its colors in banks 0 to 3, and the
       gather needs two cycles for each beat of such a row. The reference
       model estimates 390 cycles for that tile (F = 2,048) against a bound
       of 352.
     - Serious
     - Color bank s[2:0] ^ {s[3], 2'b00} and a gather window of 32 colors.
       The model estimate is then 323 cycles. The workload rewrites quads
       from a bump allocator.
     - ``test=workload`` (spill excess), ``test=spill_cases``
       (spill_quad_order), model test of the quad-order tile
   * - R2
     - On a dense tile the reads started in the first three cycles already
       reach beats 1 to 4, while beat 1 leaves only five cycles after the
       first read. With three beats of buffer and a credit per beat the spill
       takes 321 cycles against a bound of 224 (F = 1,024). Without credits a
       low ``l2_spill_ready`` loses beats.
     - Serious
     - A read starts only into a beat for which the gather holds a credit,
       and the assembly buffer and queue hold 8 beats
     - ``test=backpressure``, ``test=workload``
   * - R3
     - ``rst_n`` falls between two edges while the registered
       ``be_req_ready`` is still high. The request is taken at the next edge
       while the input register is cleared, the read never answers and every
       later response is one off. The same holds for ``cmd_ready``,
       ``l2_fill_ready`` and the AXI readies.
     - Serious
     - Every ready and valid output is gated by its domain's port close,
       which rises one cycle before the logic enters reset (see S1)
     - ``test=reset_core``, ``test=reset_regs`` (reset asserted with valid
       high)
   * - R4
     - ``rrst_n`` alone clears the BIST start toggle while the core's copy is
       1, and a March starts that nobody asked for. ``rst_n`` during a March
       clears the done toggle, and software reads done and pass for a March
       that never finished.
     - Serious
     - Receivers ignore toggle events while either domain's port close or
       logic reset is high and for one cycle after, so events in flight are
       dropped and none is invented
     - ``test=reset_core``, ``test=reset_regs`` (toggles at 1, BIST cut by
       ``rst_n``)
   * - R5
     - A refill command with F = 1,024 (192 beats) whose descriptors add up to
       1,032 waits for beat 193 forever. With descriptors adding up to 1,016
       it leaves beat 192 to the next refill, which is then off by one beat.
     - Serious
     - The refill takes exactly 64 + ceil(F / 8) beats with F from the
       command, checks the sum at the end and always completes. The L2 slice
       discards the rest of a stream cut by a core reset.
     - ``test=refill_cases`` (both mismatch cases, each followed by a good
       refill)
   * - R6
     - ``rclk`` comes from the parent's divider. With ``clk`` at 100 MHz in
       shift, a chain that passes into ``rclk`` flops shifts one bit every
       two cycles, yet constraints and a flush that assume equal clocks pass.
     - Serious
     - The parent drives ``rclk`` with the test clock while ``scan_mode`` is
       high. The shift constraints and the flush state this.
     - Scan shift simulation through every chain, sign-off timing in
       ``shift``
   * - R7
     - The first cell area (11,000 um\ :sup:`2` for 43,000 cells) implies
       over 20,000 flops. A flop count gives about 9,500 flops and S of 163
       to 178 um, and then a row of eight color SRAMs with channels (91 um)
       is wider than the notch edge and a column of eight pointer SRAMs
       (89.6 um) is taller.
     - Serious
     - Cell area estimate of 7,000 um\ :sup:`2` and S about 166 um. The color
       row runs west past the inside corner and the pointer SRAMs stand in
       three columns.
     - Floorplan check at the frozen outline (utilization over the L, notch
       keep-out, pin edges)
   * - R8
     - ``rclk`` leaves a divider flop and lags ``clk`` by 30 to 35 ps at FF.
       A ``clk`` to ``rclk`` path then needs about 58 ps of hold and a
       flop-to-flop path gives about 33, so the chip fails where the block
       (lag 0) passes.
     - Serious
     - A source-latency window for ``rclk`` of 0 to 80 ps at SS and 0 to
       50 ps at FF in every mode, and the same limit on the parent
     - Sign-off timing in all modes at both corners
   * - R9
     - With ``P`` = 12 the pixels (28, 1) and (0, 2) of one walk cycle both
       map to pointer bank 8. Every ``P`` from 9 to 15 has 10 to 27 such
       cycles in a tile.
     - Minor
     - ``P`` is 8 or 16
     - ``test=workload`` at the chosen ``P``. No other run is needed.
   * - R10
     - A refill handed over one cycle after a spill completes about 408
       cycles after its own handshake. Counting the queue wait gives an
       excess of 184 though neither engine is slow.
     - Minor
     - The bound counts from the command's start, and the testbench measures
       from the later of the command handshake and the previous completion
       handshake
     - ``test=workload`` with queued commands
   * - R11
     - With the color bank s[2:0], color j sits at word position j mod 8,
       which is its bank, and the refill's rotator always rotates by zero.
     - Minor
     - With the map of R1, colors whose slot has bit 3 set are rotated by
       four words. Colors are written in place and the window serves the
       descriptors.
     - ``test=refill_cases``, model test of the color writes
   * - R12
     - The idle check for a BIST start passes at the same edge at which a
       back-end request or a command is accepted. The read returns garbage or
       a spill runs on a tile the March has overwritten.
     - Minor
     - The command unit closes both ports, drains and then checks the queue.
       It refuses the start and reopens if a command is queued.
     - ``test=bist_busy`` (start together with a command)
   * - R13
     - 100 conflicting requests back to back read as 0 or 50 when the
       counter runs on ``rclk``.
     - Minor
     - The counter runs on ``clk`` and is read over a timed path
     - ``test=conflicts``
   * - R14
     - With the case analysis at the sequencer, the 250 um path of the BIST
       select to 24 collars is untimed in both modes though it switches in
       the chip.
     - Minor
     - The select travels in the BIST bus registers, the case analysis sits
       on ``bist_select_q`` in each collar, and the select changes only while
       the arrays are idle
     - Sign-off timing in ``bist`` and ``func``
   * - R15
     - The number of March backgrounds is not stated. One takes its 2,560
       operation cycles and a short drain, two about 5,140 and three about
       7,700, over the limit of 6,000.
     - Minor
     - March C- with the all-zeros background and its complement
     - ``test=bist`` (``march_cycles``)
   * - R16
     - The kit's SRAM models OR each write into the word, so w0 after w1
       never clears a bit and the March fails on all 24 SRAMs in any
       simulation that uses them.
     - Minor
     - Our own SRAM models (read before write, a write replaces the word),
       named in the sign-off configuration
     - ``test=bist``, ``test=bist_fault``
   * - S1
     - The resets were asserted asynchronously straight into the port gates
       and the running logic, with no setup check against the clock. A reset
       edge just before a clock edge can reach some flops and not others and
       leave the logic or a neighbour in a state no one planned for.
     - Serious
     - Assertion and release both pass through the three flops of the reset
       synchronizer. The ports close one cycle before the logic enters
       reset, and every path from the reset pins is timed.
     - ``test=reset_core``, ``test=reset_regs`` (reset with valid high, an
       access in the first cycle after release), sign-off timing
   * - S2
     - A back-end write could not leave a lane idle. To write two colors of
       a quad whose pixels use slots 0, 4, 8 and 12, the other lanes had to
       name some slot. Naming 8 and 12 overwrote live colors, and repeating 0
       and 4 counted as a bank conflict.
     - Serious
     - A lane that repeats a lower lane's pixel (entry access) or slot (slot
       access) is idle. It makes no access, reads 0 and is not a conflict.
     - ``test=conflicts``, model test of idle lanes
   * - S3
     - A BIST start written while the core was in reset crossed to the core,
       was dropped there as the crossing requires, and left bist_busy set for
       good.
     - Serious
     - The register block holds off that write (no write response) until the
       core is out of reset and then performs it. A core reset during a BIST
       clears bist_busy and sets bist_aborted.
     - ``test=reset_core`` (BIST start during core reset, core reset during
       BIST)

The reviewers also recomputed these budgets and found them to close: the pin
pitches on every edge, the port budgets, the far-bank read over 280 um, the
refill loop, macro hold with the early tap, power of about 60 to 65 mW, static
IR drop within 3% with each rail on about a third of M8 and M9, the March
length and scan chains of about 600 flops.

The 1,100 MHz grade
-------------------

The plan's section on the 1,100 MHz grade was reviewed by one reviewer after
release 1.0, who found three faults (G1 to G3). The last column names the run
or check that shows each closed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Locked uncertainty and port budgets rounded past their share: limits
       of 27.3 and 54.6 ps against constraints that set 3% (27.27 and
       54.54 ps) fail sign-off's sdc check, which allows no rounding below the
       bar, and budgets of 318.2, 409.1 and 818.2 ps pass only by the budget
       check's tolerance.
     - Serious
     - The limits lock 27.27 and 54.54 ps and the budgets exactly (318.15,
       454.5, 409.05, 818.1 ps); ``constraints/common.tcl`` computes each as
       a whole number of percent times the grade's period over 100, so the
       constraints state the same values.
     - Closed: sign-off's sdc, constrained and exceptions checks of
       ``realgar_msu_1100`` pass on run g01's placed database (``signoff run
       --early``, runs.rst, trial g01) and on the final layout of the
       release run r24 (``runs/r24_signoff.txt``).
   * - G2
     - Two L2 port paths are short by the scaled budget: ``l2_spill_ready``
       selects the 256 packer output registers (+7.7 ps at 1.0 GHz, so about
       -35 ps at 909 ps; port registers cannot take clock delay), and
       ``l2_fill_valid`` reaches the refill's clock-gate enable, a gating
       check in no register path group.
     - Serious
     - The ready drives a few flops only; the fill valid is registered before
       the gate or its gating check is met at SS; the placed reading covers
       the gating checks.
     - Closed by run r24's sign-off of the grade (slack passes in every
       mode and corner at 909 ps, port groups and gating checks included;
       ``runs/r24_signoff.txt``). The placed reading
       (``flow/timing_reading.tcl``) lists the port groups and the gating
       checks, with the gates' lead (run g02: ``l2_spill_ready`` -4.5 ps,
       ``l2_fill_valid`` to its gate +18.6 ps at placement). With the RTL
       changes (run g04, whose placement r22 and r24 repeated line for line):
       ``l2_spill_ready`` reaches four flops, no ``l2_`` input reaches a gate enable, the worst ``l2_``
       input path +113.3 ps (``l2_fill_valid``), the ``l2_`` outputs
       +42.9 ps, placed (``runs/g04_place_reading.txt``).
   * - G3
     - The placement gate lets a run go on to a certain miss: release 1.0 lost
       about 40 ps after placement, so a placement at -45.5 ps (5% of 909)
       would end near -85 ps.
     - Serious
     - Route only from a placement at +40 ps or more with ideal clocks, or at
       the loss that a trial tree of the new trunk measures plus 10 ps.
     - ``flow/placement_gate.tcl`` stops the flow before global routing below
       +40 ps (it failed on run g01 at -25.2 ps). Trial g01's trunk lost
       20.7 ps from placement to the repaired trees; the later RTL's trial
       trees lost 1.7 ps (g03) and 5.5 ps (g04), so the gate stands at
       15.5 ps (``flow/backend.mk``). Run r22 passed it at +21.8 ps and
       read +9.3 ps at 909 ps after two ECO rounds of the routed layout
       (``runs/r22_route_eco.txt``). Closed by run r24, which passed the
       gate at +21.8 ps, routed with no overflow and ended at +8.6 ps setup
       (SS) after four ECO rounds; its sign-off passes both configurations
       (``runs/r24_route_eco.txt``, ``runs/r24_signoff.txt``).
