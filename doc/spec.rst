=========================
Realgar-MSU specification
=========================

Realgar-MSU is the multisample fragment store of a shader core. It holds one
32x32-pixel tile at 4x MSAA in compressed form, lets the pixel back-end read
and write it four pixels at a time, and moves the whole tile to and from the L2
slice as a packed stream when the tile scheduler asks for a spill or a refill.
Each of the GPU's eight shader cores has one instance. The block also carries a
memory BIST for its SRAMs and a small AXI4-Lite register file.

Every pixel has an entry with its fragment count (1 to 4 colors), an 11-bit
base slot and a 2-bit color index per sample. The colors themselves are unique
RGBA8 values in a pool of 2,048 slots that all pixels share. The entries live
in 16 SRAMs of 64x21 (the pointer plane) and the colors in 8 SRAMs of 256x32
(the color pool). The block is implemented flat in ASAP7 at 1.0 GHz, with
these 24 macros and about 60,000 cells (counted at synthesis, see `Size`_).

The top module is ``realgar_msu``. Its parameter ``P`` is the number of pixels
the engines walk per cycle. Only 8 and 16 keep a walk cycle inside one
half-row, so these are the two allowed values, and 16 is planned. The ports,
formats and registers are specified in the interface document (Realgar-MSU
interface), which is the reference for verification. This document explains
how the block works and why it is built this way.

Data and address maps
=====================

The interface document gives the bit layouts of entries, descriptors, the
stream, commands and registers. Here we explain the choices behind them.

Pointer plane
-------------

The pointer bank of pixel (x, y) is {x[3:2] ^ y[1:0], x[1:0]} and its address
is {y[4:0], x[4]}. We picked this map for two access patterns. The engines walk
the tile by half-rows of 16 pixels (a group), and a whole group sits at one
address in all 16 banks, so a walk cycle is one access per bank. The back-end
works on 2x2 quads and 4x1 spans. The four pixels of an aligned span differ in
x[1:0], and the XOR with y[1:0] moves the second row of an aligned quad to
other banks than the first, so both shapes use four different banks.

Color pool
----------

The color bank of slot s is s[2:0] ^ {s[3], 2'b00} and its address is
s[10:3]. Any eight aligned slots cover all eight banks and any four consecutive
slots use four banks, and a pixel's colors therefore sit in different banks. The
XOR with s[3] is there for the spill gather. A back-end that allocates slots
with a bump allocator while it rewrites quads in raster order gives quad q the
slots 8q to 8q + 7 when every pixel has two colors. The two pixels of a quad in
an even row then hold slots 8q to 8q + 3, and with the plain map s[2:0] every
even row of the tile would sit in banks 0 to 3 only. With the XOR, quads of
odd q use banks 4 to 7, and the gather again finds eight banks to read from.
The reference model shows the difference on that tile (F = 2,048, see
`Throughput`_).

Tile stream
-----------

The stream is the same for spill and refill. Each group sends its 16
descriptors (count and indices, no base) as eight words, followed by its colors
pixel by pixel in slot order. The bases are dropped because the refill rebuilds
them. It places color j of the stream in slot j and gives every pixel the
number of colors before it as its base. A refilled tile is therefore dense from
slot 0, whatever the allocation looked like when it was spilled.

Two properties of this layout make the refill cheap. Color j is at word
8(g + 1) + j of the stream, so its word position in the beat is j mod 8, the
same as the low bits of its slot. And the eight descriptor words between two
groups mean that one beat cannot hold colors of two groups. All colors of a
beat thus go to one color address (beat - g - 1), and each word position w goes
to bank w ^ {j[3], 2'b00}. The refill writes a beat's colors in place, rotated
by four words when j[3] is 1, without a crossbar. Descriptors do not line up
with beats, so the refill reads them from a window of the newest beat and the
one before it. Eight consecutive words never span more than two beats, and a
group takes at least three beats (8 descriptor words and at least 16 colors),
so the parser is always free when a group's last descriptor word arrives.

A tile has F fragments, between 1,024 and 4,096. The pool holds 2,048 slots, so
a refill of more than 2,048 colors is an overflow. The stream is
64 + ceil(F / 8) beats long, and the L2 port moves one 256-bit beat per cycle.

Units and pipelines
===================

One module per file. The SRAMs and reset synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``realgar_msu``
     - Top level, instances and wiring only
   * - ``msu_be``
     - Back-end port, lane-to-bank steering, conflict check, response queue,
       conflict bit and counter
   * - ``msu_ptr_bank``, ``msu_col_bank``
     - One collar per SRAM, placed beside its pins. Owner select, request
       register, BIST select, read-data register, BIST compare and fail bit.
   * - ``msu_sram_64x21``, ``msu_sram_256x32``
     - Wrappers of the kit macros ``fakeram7_64x21`` and ``fakeram7_256x32``
   * - ``msu_spill``, ``msu_xbar``
     - Spill engine and its 8x8 bank crossbar
   * - ``msu_refill``
     - Refill engine
   * - ``msu_cmd``
     - Command queue, owner of the arrays, completions, BIST start, port
       closing, sticky refill and command errors
   * - ``msu_bist``
     - March sequencer and the BIST bus
   * - ``msu_regs``
     - AXI4-Lite slave and register file on ``rclk``
   * - ``msu_rst_sync``
     - Reset synchronizer wrapper, one per clock domain

Collars and SRAMs
-----------------

Every requester (back-end, spill, refill, BIST) reaches an SRAM through its
collar with the same timing. The requester drives a request from its own
register in cycle t. The collar's owner select feeds the collar's request
register, which captures at edge t + 1. The BIST select sits between that
register and the macro pins, and the macro captures at edge t + 2 and shows
the data in that cycle. The collar's read-data register captures at edge t + 3
and the requester can register the data at edge t + 4. Read data holds until
the next read of that bank. A chip enable is low in every cycle without an
access, and ``scan_mode`` holds it low in the SRAM wrapper.

The kit's SRAM models OR each write into the stored word, so a March cannot
pass on them. The testbench uses our own models instead. A read that comes
with a write returns the old word, and a write replaces the word. The design
relies on this behavior.

Back-end
--------

The back-end read passes five registers, which gives the 5-cycle latency:
the input register in ``msu_be`` by the west edge, the collar's request
register, the macro's own input register, the collar's read-data register and
the response register in ``msu_be``. Between the input register and the collar
there is one full cycle for the lane steering and up to 280 um of wire, and
the return path has the same. Each lane is steered to the bank its pixel or
slot maps to. The conflict check marks idle and dropped lanes (interface
document, Lane rules) as the request enters: the lane compares and the bank
decode run between the port and the input register, which holds each lane's
bank one-hot with its keep and repeat bits, so that the steering after it is
a four-way AND-OR, and a dropped lane does not reach a bank. (Release 1.0 ran
the checks after the input register; the 1,100 MHz grade's branch moved them
ahead of it, which takes part of the ``be_`` input budget.) Responses go through an 8-entry queue
behind the response register. ``be_req_ready`` is a register and falls early
enough that every read in flight finds a queue entry.

Spill
-----

On its start the spill engine walks the 64 groups. With ``P`` = 16 it reads all
16 pointer banks at address g each cycle, and with ``P`` = 8 it reads eight of
them, so the walk takes 1,024 / ``P`` cycles and runs well ahead of the colors.
It turns each entry into a descriptor and keeps each group's eight descriptor
words until the packer needs them. The gather starts at most one read per color
bank per cycle. It picks the reads from the next 32 colors in stream order,
oldest first, and only for beats for which it holds a credit. The crossbar
puts each bank's read data at the word position of its color. Beats are
assembled in an 8-beat buffer that also serves as the output queue, so the
credits cover the read latency and a stop of ``l2_spill_ready`` without losing
a beat or a cycle. Beats leave the buffer into the two L2 port registers in
turn, and the two take turns on the port through one multiplexer, so that the
ready input reaches only the output state and not the buffer's pop.
The gather keeps its window's rows in age order, the oldest in row 0, so that
its choice of reads starts from registers. The engine sends 64 + ceil(F / 8)
beats and reports the fragment count it found.

Refill
------

The refill engine registers each beat and keeps a window of two beats from
which it parses one group's descriptors every 16 / ``P`` cycles. The plan had
three beats, and two are enough for the reason given under `Tile stream`_. A 16-wide
prefix sum of the counts gives each pixel's offset in the group. The running
slot base adds the registered group total to the previous base (an 11-bit add
and a start select). This is the only loop in the engine and it has a cycle to
itself. The engine writes ``P`` entries per cycle at one pointer address and
writes each beat's colors in place from the beat register, with the four-word
rotation. The parser stays at least one group ahead of the colors, so a group
boundary costs no cycle and the port can take a beat every cycle.

The engine takes exactly 64 + ceil(F\ :sub:`cmd` / 8) beats and then
completes. The fill port has no end marker, so the engine waits for each of
those beats. It drops colors for slots past 2,047, checks the reserved
descriptor bits as it goes, and compares the descriptor sum with
F\ :sub:`cmd` at the end. The conditions are listed in the interface document
(Spill and refill streams).

Command unit
------------

``msu_cmd`` keeps a 2-entry queue of commands and runs them one at a time. For
each command it closes the back-end port, waits until ``msu_be`` has no access
in flight to the banks, makes the engine the owner of the arrays, starts it,
waits for its done, writes the completion into the free one of two output
registers, which then goes on the port, returns the arrays to the back-end
and reopens the port. A command with an unknown operation is completed with
status refused in the cycle in which it is taken from the queue, and touches
neither the arrays nor the back-end port.

A BIST start from the registers is handled between commands, before a queued
command starts. The unit closes ``be_`` and ``cmd_``, drains the back-end, and
then runs the BIST if the queue is empty or refuses the start if it is not.
Either way it signals the end to the registers and reopens both ports.

BIST
----

``msu_bist`` runs March C- on all 24 SRAMs at once: up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Zero is the all-zeros word and
one is its complement. We run the addresses 0 to 255 and the pointer collars
ignore operations above address 63. The sequencer runs one operation per
cycle, ten per address, and counts the cycles from its start to its done.

The sequencer drives a BIST bus (select, valid, write, compare, clear, address
and data) from its own register, and every collar registers it once more, so
the depth is the same everywhere. The collar register of the select is named
``bist_select_q`` in every collar, and the BIST mode's case analysis is set on
it. For a read with compare, the collar compares its read-data register with
the expected data, delayed to match, in the cycle after the data leaves the
macro, and sets its sticky fail bit on a difference. The BIST select is the
only thing that BIST adds to a functional path, and it changes only while the
arrays are idle.

Registers
---------

``msu_regs`` is the AXI4-Lite slave on ``rclk``. It holds the BIST status bits
and reads the core's levels (fail bits, cycle count, errors, conflict counter,
busy and reset state) directly over timed paths.

Ownership and ordering
======================

The arrays have one owner at a time: the back-end (the idle state), the spill,
the refill or the BIST. ``msu_cmd`` alone changes the owner, and only while no
access is in flight, and two requesters cannot meet at a bank. The owner select
in each collar follows ``msu_cmd``, and the BIST select follows the BIST bus.

Back-end requests reach the banks in the order they were accepted and all
take the same path, so a read sees every earlier write and responses leave in
request order. Within one request the read and the write are one SRAM access
and the read returns the old word. Commands run in arrival order, one at a
time, and their completions come in the same order. A completion that is not
accepted holds back the next command but not the back-end. The interface
document lists the outcome of every case in which requests meet.

Errors are recorded in sticky bits in the ``clk`` domain. The back-end sets the
conflict bit and counts conflicting requests in a 16-bit saturating counter.
The command unit sets the overflow, format error, mismatch and refused bits. A
clear from the registers resets all of them and the counter.

Clocks, resets and modes
========================

Clocks
------

``clk`` (1.000 ns) drives all core flops and the clock pins of the 24 macros.
``rclk`` (2.000 ns) drives ``msu_regs``. The shader core divides ``rclk`` from
``clk``, so it rises with every second rising edge of ``clk``, and the two
clocks are timed together. No path between them needs a synchronizer. The
parent may deliver ``rclk`` up to 80 ps after ``clk`` at SS and up to 50 ps at
FF, and every mode's constraints carry this window as a source latency.
``rclk`` has its own clock tree, balanced to the insertion delay of ``clk``.

The macro clock pins are tapped about 50 ps ahead of their collars' registers.
The macro inputs need 50 ps of hold, and the early tap gives it to them and
adds the same to the read path. The clock tree report states this skew.

Each clock has one tree from its pin. Its sinks are the registers without a
clock gate and the clock gates, clustered together by location (at most 16 to a
leaf buffer within 25 um), and each gate drives its own registers (16 at most)
directly, with no buffer below it. Gated and ungated registers therefore share
one trunk from the pin down to the leaf clusters where they part, so the
common part of a path's two clock paths is credited by pessimism removal. A
gated register is clocked a gate's delay after the gate, so the ungated
registers of each leaf cluster are delayed by buffers to the clock's mean, and
a gate whose registers still come early gets buffers ahead of its clock pin. A
gate is clocked about its own delay, 48 ps at SS on trial g01 (the
specification's runs are listed in the run records), ahead of its registers,
and its enable, which comes from registers at the end of the tree, loses that
much; placement times the gating checks with that lead as ideal latency on
the gates' clock pins. Synthesis gives a large register group one gate, so
placement splits such a gate by location and puts each part beside its
registers, before its repairs, so that the enable's wires to the parts are
buffered and timed there. Release 1.0 gave the gates a tree of their own
beside the registers', which parted from it at the clock pin, so that no
common path was credited between a gated and an ungated register. The clock
tree stage writes the insertion delay and spread of each kind of sink,
registers, gates and macros, for each clock at both corners.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rrst_n`` the ``rclk`` domain. Both
are active low and may be asserted at any time. Each goes through a
``msu_rst_sync`` of three flops on its domain's clock, with the raw reset on
the first flop's input, so assertion and release both pass through flops and
every path from the reset pins is timed. The second flop gives ``port_close``
and the third the logic reset. All resets inside the units are synchronous and
active high, because the ASAP7 scan flops have no asynchronous reset, and only
control state, valids, counters and the AXI response codes have one.

Every ready and valid output is the AND of its register with the inverse of its
domain's ``port_close``. The port therefore closes one cycle before the logic
behind it enters reset, and no transfer is ever accepted at an edge at which
that logic is in reset. On release the gate opens one cycle before the logic
leaves reset, but the ready and valid registers still hold their reset value
of 0 then, so a port opens only when its logic raises them. The interface
document gives the exact edges and
what each reset alone does. In short, ``rst_n`` alone empties the command queue
and the engines, ends a BIST and clears the core's results and errors, while
the registers keep their values and show the core in reset. ``rrst_n`` alone
returns the registers to their reset values and closes ``axi_``, while a
running command or BIST goes on and finishes.

Crossings
---------

Events between the domains are toggles. ``msu_regs`` sends ``bist_start`` and
``error_clear`` toggles to the core, and the core sends a ``bist_done`` toggle
back. Levels such as fail bits, counters and status are read directly. Each
receiver keeps a copy of the toggle from the previous cycle and sees an event
when the two differ. It ignores events while the ``port_close`` or logic reset
of either domain is high and for one more receiving cycle after. A reset of one
domain thus drops an event in flight and never invents one. A BIST start
written while the core is in reset is held at ``axi_`` until the core is out of
reset, so it is not dropped.

The end of a BIST request in the core, a finished March or a refusal, answers
every start that has reached the core up to and including the end's own
``clk`` cycle; a start event in that cycle does not start another request.
With the ``bist_done`` toggle the core sends the value of the ``bist_start``
toggle that the end answers, and ``msu_regs`` takes the end as the answer to
its start only if that value equals its own toggle. An end that came before
the core saw the start is thus ignored, and the start gets a request of its
own. So both domains agree on which start an end answers, which matters
after ``rrst_n`` alone, when a March that has begun still runs.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 1.000 ns, ``rclk`` 2.000 ns
     - ``scan_en`` = ``scan_mode`` = 0, ``bist_select_q`` = 0
   * - ``bist``
     - ``clk`` 1.000 ns, ``rclk`` 2.000 ns
     - ``scan_en`` = ``scan_mode`` = 0, ``bist_select_q`` = 1
   * - ``shift``
     - ``clk`` and ``rclk`` 10.0 ns
     - ``scan_en`` = ``scan_mode`` = 1

Setup uncertainty is 3% of each period (30, 60 and 300 ps) and hold
uncertainty is 8 ps. Cells and nets are derated by 5% early and late. The
macros are derated by 10% because the kit has only a typical view of them. The
path from the BIST sequencer up to ``bist_select_q`` is timed in both ``func``
and ``bist``.

Clock gating and scan
---------------------

The RTL has no clock gates. Data registers are written as groups with a common
enable, and synthesis turns each group of four or more flops into an
integrated clock gate from the library whose test enable is ``scan_en``, so
clock gating covers the back-end stages, the engines, the collars, the queue,
the register file and the two L2 spill port registers. The synthesis settings
exclude no register from clock gating.

Every flop except the six reset synchronizer flops is a scan flop. The flops
are stitched into 16 chains after placement, with lengths within one flop of
each other and a lockup latch where a chain passes between the ``clk`` and
``rclk`` trees. ``scan_mode`` bypasses the reset synchronizers and holds every
chip enable low. Shifting then leaves the SRAMs alone.

Requirements on the parent
--------------------------

* ``rclk`` rises with every second rising edge of ``clk``, at most 80 ps (SS)
  or 50 ps (FF) later at the block's pins.
* While ``scan_mode`` is high, ``rclk`` carries the same test clock as ``clk``
  (divider bypassed). The shift constraints and the chain flush assume it.
* ``rst_n`` is held low for at least 4 ``clk`` cycles and ``rrst_n`` for at
  least 2 ``rclk`` cycles.
* After ``rst_n`` during a spill or refill, the L2 slice discards the rest of
  that stream.
* For every refill the L2 slice sends exactly 64 + ceil(F\ :sub:`cmd` / 8)
  beats.
* The AXI4-Lite master is reset with ``rrst_n``.

Floorplan
=========

Outline
-------

The outline is an L, a square bounding box of side S from which the northeast
quarter (x > S/2 and y > S/2) is left to the shader core's texture unit. S is
fixed at RTL freeze so that the cells and macros of the placed netlist, after
scan replacement and before timing repair, fill 52% of the L's area
(0.75 S\ :sup:`2`). With the estimates of `Size`_ (7,000 um\ :sup:`2` of cells
and 3,796 um\ :sup:`2` of macros) S is about 166 um. We plan for S between 160
and 195 um. The notch holds nothing of the block on any layer: no cell, wire,
via, pin or supply. The abstract shows the L.

The RTL freeze candidate (commit 6ce3e3b, run r12) has 8,711 um\ :sup:`2` of
cells with flops at their scan size and 3,796 um\ :sup:`2` of macros. On the
2.16 um grid of the floorplan this gives S = 179.28 um, with 51.9% over the L
(24,106.0 um\ :sup:`2`; 177.12 um would give 53.2%) and a bounding box of
32,141.3 um\ :sup:`2`. ``OUTLINE_SIDE`` holds S at that value for every later
run. The earlier candidate (RTL of 062c466, runs r09 and r11) had S = 177.12
um; the spill port's spare register and the gather's rows in age order, which
the worst paths of r09 and r11 at global route called for, added 257 flops.

The 1,100 MHz grade's RTL (release 1.1) keeps S = 179.28 um, as the grade
requires, and is larger: the decoded selects, the port registers and the
registered eligibility of the packer, describer and gather (`The 1,100 MHz
grade`_) bring the floorplan's cells with flops at their scan size to
9,488.9 um\ :sup:`2`, 55.11% of the L, against 8,773.3 um\ :sup:`2` and
52.14% for release 1.0's RTL on the same flow (the CI's floorplan check of
each). The planned utilization is corrected to 55.1% for this RTL; the
outline is not changed, and the floorplan check holds the netlist to that
figure within a point.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 36 10 24

   * - Pins
     - Edge
     - Count
     - Pitch at S = 166 um
   * - ``be_``, grouped by lane
     - West
     - 516
     - 0.32 um
   * - ``clk``, ``rclk``, ``rst_n``, ``rrst_n``
     - Middle of the west edge
     - 4
     -
   * - ``l2_``, spill and fill bits of each word together
     - South
     - 516
     - 0.32 um
   * - ``cmd_`` and ``axi_``
     - North edge of the west leg
     - 212
     - 0.39 um
   * - ``scan_``
     - East edge of the south leg
     - 34
     - 2.4 um

No pin is placed on the two edges of the notch. The clock and reset pins sit
at the middle of the west edge, close to the height of the L's centroid
(5S/12 from the south edge), so the clock trees start near the middle of the
logic. All 1,282 signal pins fit with pitches far above the routing
pitch of the pin layers, even at S = 160 um.

Macros
------

The eight color SRAMs (8.36 by 42.0 um each) stand in one row just below the
notch's south edge, in pairs that face a common collar channel. Four pairs with
their channels need about 91 um, more than the 83 um of that edge at S =
166 um, so the row runs west past the inside corner. The 16 pointer SRAMs (5.51
by 11.2 um each) stand in three columns of five or six against the notch's west
edge. Orientations are N and FN only, with the pin edges facing their collars.
The channels hold the collars and a few hold buffers per input.

Logic
-----

The back-end pipeline runs along the west edge by its pins. The spill and
refill engines, the crossbar and the packer sit in the southwest quarter by the
inside corner and the L2 pins, where both SRAM groups are near. The command
queue, the register file and the BIST sequencer sit under the north pins.

Power grid
----------

Standard-cell rails run on M1 and M2, straps on M5 and M6 with denser ones of
their own over the pointer SRAMs, straps on M7 under the M9 ones, and a mesh on
M8 and M9 brings both supplies in from above, each rail taking 45% of each of
those two layers. Signals route on M2 to M7 (M1 belongs to the cells). For
IR analysis the supplies enter only at the shader core's bump sites, one bump
per rail every 50 um in each axis and none over the notch, and the limits add
3 mW per color SRAM and 1 mW per pointer SRAM to the power of their Liberty
views. We ask the parent for the bumps
of each rail mirrored across the block's diagonal: VDD at x = 12.5 + 50i,
y = 37.5 + 50j um and VSS at x = 37.5 + 50i, y = 12.5 + 50j um from the lower
left corner, ten of each on the L. Each bump is taken as a 16 um pad that feeds
every M9 strap of its own net under it (``flow/bumps.tcl`` writes the points
and ``checks/ir_sources.tcl`` checks them against the grid). With VSS at
multiples of 50 um, as first planned, a row and a column of VSS bumps sat on
the block's edges with half of each pad outside it.

Grid from the current
---------------------

The grid is sized from the current it carries, level by level from the bumps
down to the cells and the SRAMs, with 2.5% of 0.7 V (17.5 mV) per rail as the
limit at the worst point, so that the sign-off limit of 3% keeps 3.5 mV for
what routing and the final power change. ``flow/pdn.tcl`` builds the result;
``flow/ir_estimate.tcl`` checks it as a whole (see `Grid estimates`_ below).

**Power.** Sign-off's power check on r12's final database read 126.1 mW at the
sustained workload (``runs/signoff.csv``). Of that, the SRAMs' share follows
from the kit's Liberty files that the flow reads
(``lib/NLDM/fakeram7_64x21.lib`` and ``fakeram7_256x32.lib``): both give the
clock pin 1.345 pJ per rising and per falling edge and 128.9 uW of leakage,
and our SRAM clocks are not gated (``rtl/msu_sram_*.v``), so each instance
draws 2.69 mW at 1 GHz plus its leakage. OpenSTA on r14's placed database puts
each at 2.82 mW (the data and address pins add a few uW at a toggle rate of
0.1). Sign-off adds ``power.macro_mw`` of ``signoff/realgar_msu.limits.toml``
to each instance (``signoff help layout``): 1.0 mW per pointer SRAM and 3.0 mW
per color SRAM. The 24 SRAMs thus draw 107.7 mW, which leaves 18.5 mW for the
logic. That split is derived, not read: sign-off's figures by group were not
recorded. OpenSTA gives the logic 22.9 mW at a toggle rate of 0.1 on r14's
placed database, and the estimates use that, with 130.6 mW in all.

.. list-table:: Current per rail at 0.7 V and per unit area
   :header-rows: 1
   :widths: 28 24 14 16 18

   * - Load
     - Power per instance
     - Current
     - Area
     - Current per area
   * - Pointer SRAM (16)
     - 2.82 + 1.0 mW
     - 5.46 mA
     - 61.7 um\ :sup:`2`
     - 88 uA/um\ :sup:`2`
   * - Color SRAM (8)
     - 2.82 + 3.0 mW
     - 8.31 mA
     - 351 um\ :sup:`2`
     - 24 uA/um\ :sup:`2`
   * - Logic
     - 18.5 mW in all
     - 26.4 mA
     - 19,730 um\ :sup:`2`
     - 1.34 uA/um\ :sup:`2`
   * - Block
     - 126.1 mW
     - 180 mA
     - 23,530 um\ :sup:`2` (core)
     - 7.7 uA/um\ :sup:`2`

The SRAMs draw 85% of the current on 16% of the core. The pointer SRAMs are
the densest load, 66 times the logic: column A (six, x = 83.0 to 88.5 um,
y = 110.1 to 178.2 um) draws 32.7 mA on 375 um\ :sup:`2`, and columns B and C
back to back (ten, x = 55.7 to 66.7 um, y = 121.5 to 178.2 um) 54.6 mA on
628 um\ :sup:`2`, both 87 uA/um\ :sup:`2` and together half of each rail. The
color row draws 66.5 mA on 110 by 42 um, 14 uA/um\ :sup:`2` with its collar
channels. The pointer columns stand in
the west leg's north half, which the bump pattern feeds with two VDD bumps,
(12.5, 137.5) and (62.5, 137.5) um; the top of column A is 42 um from the
nearer one. The VSS bumps at (87.5, 112.5) and (87.5, 162.5) um stand on
column A. So the worst point is a pointer SRAM at the top of column A on VDD,
and each level below is sized for it.

**Levels.** Each level is taken alone, fed evenly from the level above: a strap
of width w and pitch p per rail, fed every L by the layer above, drops
J p (R\ :sub:`sq` / w) L\ :sup:`2` / 8 under a load J per unit area; a via array
of n cuts drops I R\ :sub:`cut` / n. Sheet resistances at the kit's values
(``setRC.tcl`` per unit length times the minimum width; M8 and M9 from
``rcx_patterns.rules``): M4 0.487, M5 0.463, M6 0.380, M7 0.401, M8 0.338 and
M9 0.356 ohm per square; cuts 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7, 6.3 on V8. The analysis counts a bar cut as one cut.

.. list-table:: Drop of VDD at a pointer SRAM at the top of column A, mV
   :header-rows: 1
   :widths: 40 12 24 24

   * - Level
     - Budget
     - Grid of r13 and r14
     - Derived grid, pointer SRAMs' M6 at 0.288 um
   * - Bump pads to M8 over the column (M9, V8 and M8)
     - 11.0
     - 13.0
     - 9.5
   * - M8 to M7: V7 and M7 to the next M8 strap
     - 1.5
     - 1.1
     - 0.8
   * - M7 to M6: V6 and M6 to the nearest M7 strap
     - 1.5
     - 4.4
     - 0.9
   * - M6 to M5: V5 and M5 to the nearest M6 strap
     - 1.5
     - 8.8
     - 0.7
   * - M5 to the SRAM's M4 bars: V4 and the bar
     - 1.5
     - 1.9
     - 1.0
   * - Sum
     - 17.0
     - 29.2
     - 12.9
   * - Estimate of the whole grid (r14's placed database)
     - 17.5
     - 43.6
     - 13.6

The mesh from the bumps is a sheet of R\ :sub:`sq` p / w in each direction
(1.01 and 1.07 ohm per square at 1.6 um per 4.8 um; 0.74 and 0.78 at 2 um per
4.4 um). A pad of about 7 um radius that feeds a load 40 um away drops
I R / 2 pi ln(40 / 7); with I = 45 mA, half of the pointer columns (the bumps
at (12.5, 137.5) and (62.5, 87.5) um feed the other half), that is 13.0 mV on
the old mesh and 9.5 mV on the new one. This level takes most of the budget
whatever the grid below it, so M8 and M9 go to the deck's maximum width of
2 um, at 4.4 um per rail (45% of each layer per rail; the two rails' straps
0.2 um apart), and each level below M8 has to stay near 1 mV over the densest
load:

* M7: 0.544 um, the widest of the layer's width table, under every M9 pair
  (4.4 um per rail; it was under every second pair). Over column A, 5.51 um
  wide, a strap collects 0.39 mA per um and meets M8 every 4.4 um: 0.7 mV,
  and 0.1 mV through V7's 7 by 26 cuts. Every pointer SRAM then has an M7
  strap of each rail over it or within its 1.08 um halo.
* M6: over each pointer SRAM its own straps of 0.544 um at 2.16 um per rail,
  joined to M7 with 7 by 7 cuts. With 0.288 um straps there (4 by 7 cuts)
  the models give 0.6 mV on M6 and 0.3 mV in V6, and the estimate is 0.5 mV
  higher than with 0.544 um. The core M6 straps of 0.288 um at 5.4 um carried
  the column's current up to 3.4 um to the one M7 strap over column A:
  3.6 mV, and 0.8 mV through their 28 cuts. The 0.544 um straps take arrays
  of small V5 cuts from M5 (8 by 3 a crossing, 34 nm apart against the deck's
  33 nm), where a 0.288 um strap takes bar cuts as wide as itself, as the
  core straps always have; the kit's KLayout deck has a rule (V5.M6.AUX.2)
  that a V5 cut be as wide as the M6 strap across it, which such arrays
  break. Sign-off's drc on the first final layout with this grid (run r15)
  decides between the two widths.
* M5: over each pointer SRAM 0.216 um at 1.08 um per rail, meeting M6 every
  2.16 um: 0.1 mV, and 0.6 mV through the four bar cuts of each M5 to M6
  array. The old 0.12 um straps at 2.16 um met the core M6 every 5.4 um
  (2.7 mV) through two bar cuts (6.1 mV at 1.03 mA a crossing).
* V4 and the bars: each of the 14 VDD bars of a pointer SRAM takes its share
  (0.39 mA) at its centre, as the analysis puts it, and meets an M5 strap
  within 0.54 um: 0.5 mV on the bar and 0.4 mV through the two bar cuts of V4
  (as wide as the strap) at 73 uA a crossing.
* Logic: the core M5 of 0.12 um and M6 of 0.288 um at 5.4 um stay. At
  1.65 uA/um\ :sup:`2` (the estimates' 22.9 mW) the cells drop 0.1 mV on M5, 0.3 mV through the two
  cuts of V5, 0.2 mV through a V2 to V4 stack (3, 2 and 2 cuts, 10 uA) and
  0.2 mV along the M1 and M2 rails: about 0.8 mV below the mesh.
* The color SRAMs (24 uA/um\ :sup:`2`, 8.36 um wide) keep M5 of 0.12 um at
  2.16 um under the core M6; their worst estimate on the chosen grid is
  4.8 mV on VDD and 6.7 mV on VSS.

Taken alone, the levels of the old grid add up to 29.2 mV, where the estimate of
the whole grid reads 43.6 mV; for the derived grid with the pointer SRAMs' M6
at 0.288 um the sum and the estimate agree within 0.7 mV, and the chosen grid,
with 0.544 um there, reads 0.5 mV less. The models set the widths and
pitches; the estimates decide between them.

**Routing tracks.** A strap of width w takes the tracks within w / 2 plus the
wide-wire spacing (0.072 um on M5 to M7) plus half a minimum wire of its
centre line: (w + 0.144 um + minimum width) / track pitch.

.. list-table:: Tracks of M5 to M7 taken by the grid
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer, where
     - Tracks per strap
     - Grid of r13 and r14
     - Chosen grid
   * - M5, core (pitch 0.048 um)
     - 6 (0.12 um)
     - 10.7%
     - 10.7%
   * - M5, over pointer SRAMs
     - 8 (0.216 um)
     - 27%
     - 71%
   * - M6, core (pitch 0.064 um)
     - 7.25 (0.288 um)
     - 17.2%
     - 17.2%
   * - M6, over pointer SRAMs
     - 7.25 (0.288 um); chosen 11.25 (0.544 um)
     - 17.2%
     - 67% (43% with 0.288 um straps)
   * - M7 (pitch 0.064 um)
     - 11.25 (0.544 um)
     - 15.0%
     - 32.7%

The pointer SRAMs cover 4.2% of the core, so over the whole block the chosen
grid takes 13.2% of M5 (11.4% before), 19.3% of M6 (17.2%) and 32.7% of M7
(15.0%). Global route of r13 used 23.3% of M5, 20.4% of M6 and 4.2% of M7.
A global route of r14's placed database (before the clock trees) with each grid
found 1.1% fewer M5 resources, 0.9% fewer M6 and 16.2% fewer M7 with the chosen
grid than with the old one, and used 20.1%, 13.3% and 3.9% of them, with no
overflow on any layer (19.6%, 13.9% and 2.2% with the old grid; with the
pointer SRAMs' M6 at 0.288 um, 0.1% fewer M6 and 19.4%, 13.3% and 3.4% used).

Grid estimates
--------------

``flow/ir_estimate.tcl`` (``make ir-estimate``) is the project's own static
estimate, not the sign-off check. It reads a placed or later database, takes
each instance's power from OpenSTA at the typical corner with every net toggling
at 0.1 per cycle (or from the per-instance file of a sign-off power run), adds
``power.macro_mw`` to each SRAM as sign-off does, gives M8 and M9 the
resistance of the kit's extraction rules, feeds each rail at the pad points of
the bumps file and runs ``analyze_power_grid`` per rail. ``analyze_power_grid``
puts each instance's current on one node at the mean position of its supply
pins on M1 and joins that node with 1 mOhm links to the centre of every supply
pin shape. An SRAM's current thus enters the grid spread over all its M4 bars:
on the grid with the pointer SRAMs' M6 at 0.288 um each pointer SRAM's 5.46 mA
reaches M5 through 48 to 65 vias,
none over 0.28 mA (``checks/ir_breakdown.py`` on the estimate's segment
currents). Sign-off's output of r12 showed each SRAM's current at one node on
M1 at the SRAM's position; whether sign-off joins that node to every bar as
``analyze_power_grid`` does, or feeds the grid at that point, can only be read
from its segment currents on a final database (``make ir-breakdown``).

``make -j2 ir-variants`` rebuilds each grid variant of ``flow/pdn_grid.tcl`` on a
copy of a placed database, makes its feed points with ``flow/bumps.tcl``, checks
them, estimates the drop and global-routes the copy. On r14's placed database
(130.6 mW, 186.6 mA per rail; ``runs/ir_grid_estimates.txt`` has every variant):

.. list-table:: Estimated worst drop per rail (r14's placed database)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Grid
     - VDD
     - VSS
     - M7 resources
   * - r12 (M7 under every fourth M9 pair)
     - 45.1 mV, 6.44%
     - 37.2 mV, 5.31%
     - +6.9%
   * - r13 and r14 (M7 under every second M9 pair)
     - 43.6 mV, 6.23%
     - 21.5 mV, 3.07%
     - reference
   * - M7 under every M9 pair
     - 28.3 mV, 4.04%
     - 15.5 mV, 2.21%
     - -13.7%
   * - and M8/M9 2 um
     - 23.2 mV, 3.31%
     - 13.5 mV, 1.93%
     - -13.7%
   * - and core M6 0.544 um, pointer SRAMs' own M5/M6
     - 16.6 mV, 2.37%
     - 8.2 mV, 1.17%
     - -13.7%
   * - Chosen (run r15): M8/M9 2 um at 4.4 um, M7 under every pair, pointer
       SRAMs' own M5 0.216 um and M6 0.544 um
     - 13.1 mV, 1.87%
     - 7.1 mV, 1.01%
     - -16.2%
   * - The same with the pointer SRAMs' M6 at 0.288 um
     - 13.6 mV, 1.94%
     - 7.6 mV, 1.08%
     - -16.2%

With r12's grid the estimate is within 2.6 mV of what sign-off read on r12's
final database (46.8 mV on VDD, 39.8 mV on VSS, at the same SRAM column), with
another placement and 130.6 against 126.1 mW: one comparison, not a
calibration. Every variant's worst point is a pointer SRAM: on VDD the top of
column A, on VSS columns B and C (column A with r12's grid). The chosen grid's worst standard cell drops 11.6 mV on
VDD, beside the top of column A. The pointer SRAMs' own M6 straps reach the
core grid only through M7, so they need an M7 strap of each rail over every
pointer SRAM: with M7 under every second M9 pair, the VSS pins of column A
were left unconnected (``check_power_grid`` failed).

Budgets
=======

All figures in this section are estimates until the first placed timing and
IR runs replace them.

Ports
-----

The port delays are counted from the mean clock arrival at the port
registers. What is left inside the block is the period less the outside delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Port
     - Clock
     - Outside delay
     - Uncertainty
     - Left inside the block
   * - ``be_``
     - ``clk``
     - 350 ps
     - 30 ps
     - 620 ps
   * - ``l2_``
     - ``clk``
     - 500 ps
     - 30 ps
     - 470 ps
   * - ``cmd_``
     - ``clk``
     - 450 ps
     - 30 ps
     - 520 ps
   * - ``axi_``
     - ``rclk``
     - 900 ps
     - 60 ps
     - 1,040 ps

Every port in the table has a register next to its pin. An output leaves its
register through at most the port-close gate, except ``l2_spill_data`` and
``cmd_done_data``: each is a 2:1 multiplexer between two data registers, whose
select is one register bit that drives all 256 (or 32) selects. An input
reaches its register through at most its handshake logic, an address or
operation decode, a strobe check or, on ``be_req_data``, the lane compares and
the bank decode (see `Back-end`_). The tightest case is the ``l2_`` port,
whose 516 pins spread over the whole south edge.

Far-bank read
-------------

The longest back-end path runs from the input register at the west edge to
the collar of the color SRAM at the east end of the south leg, about 280 um,
and back the same way. The outbound stage at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Estimate
   * - Clock to output of the input register
     - 50 ps
   * - Lane steering and owner select (release 1.0: with the conflict check)
     - 150 ps
   * - 280 um of buffered wire
     - 255 ps
   * - Setup of the collar's request register
     - 25 ps
   * - Setup uncertainty
     - 30 ps
   * - 5% derate
     - 25 ps
   * - Total, of 1,000 ps
     - 535 ps

The return stage has the same wire and a lane select in place of the steering.
In the collar, the request register reaches the macro pins through the BIST
select and a short wire in about 150 ps with the macro's 50 ps setup, against
the 920 ps left by the early tap and the uncertainty. The macro's own clock to
output is 218 ps in the kit's typical view, about 240 ps with the 10% derate,
and the read-data register beside it needs about 290 ps in all. The early tap
gives this path 50 ps more.

Refill loop
-----------

The running slot base is the one loop that must close in a cycle. The group
total is registered, so the cycle holds only the 11-bit add of the total to the
base and the start select, about 250 to 425 ps at SS.

Hold
----

The early tap covers most of the 50 ps of hold at the macro inputs, and we
expect one or two hold buffers per input at FF for the rest. Paths between
``clk`` and ``rclk`` meet hold at both ends of the source-latency window.

Throughput
----------

The bound for a command is floor(1024 / ``P`` + F / 8 + 32) cycles from its
start to ``cmd_done_valid``. A refill needs 64 + ceil(F / 8) cycles to take its
beats and about 12 more for its pipeline (estimate), which leaves about 20
cycles of margin at ``P`` = 16 and more at ``P`` = 8. A spill sends the same
number of beats, and the gather adds a few cycles where several colors of a
window share a bank. The reference model estimates the gather and output
cycles of the three spill cases with one read per bank per cycle, a 32-color
window, 8 beat credits and a 4-cycle read:

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 19 19

   * - Tile
     - F
     - Beats
     - Bound (P = 16)
     - Model, XOR map
     - Model, plain map
   * - spill_dense_f1024
     - 1,024
     - 192
     - 224
     - 209
     - 202
   * - spill_mixed
     - 1,969
     - 311
     - 342
     - 315
     - 314
   * - spill_quad_order
     - 2,048
     - 320
     - 352
     - 323
     - 390

These are model estimates, not measurements. The testbench measures the real
figures on the sustained workload (``spill_excess_cycles`` and
``refill_excess_cycles``, each at most 0).

March length
------------

March C- has ten operations per address, so 256 addresses take 2,560 operation
cycles. The bus registers, the macro, the read-data register and the compare
add about ten cycles of drain, so a run takes about 2,570 cycles (estimate)
against the limit of 6,000. A second background would take about 5,140 and a
third would not fit, so we run one background and its complement.

IR drop
-------

The first plan counted the macros at 40 mW (8 x 3 mW and 16 x 1 mW) and the
logic at 20 to 25 mW, and expected a third of M8 and M9 per rail to hold the
static drop within 3%. Sign-off measured 126.1 mW on r12, since the SRAMs'
Liberty views add 2.82 mW each, and 6.7% on VDD. `Grid from the current`_
derives the grid from the measured power with 2.5% per rail as its limit. The
sources stand for the shader core's bumps, so the figure covers the whole path
from bump to cell.

Scan
----

About 9,500 flops in 16 chains give about 600 flops per chain. At 100 MHz one
load takes about 6 us.

The 1,100 MHz grade
===================

The block is built once and signed off at two grades: the 1.0 GHz grade of
the requirements and a 1,100 MHz grade. One layout serves both, since a path
that meets 909 ps meets 1,000 ps with about 88 ps more, hold does not depend on
the period, and the 1.0 GHz port budgets leave the block more time than the
scaled ones. The flow builds with the 1,100 MHz constraints
(``constraints/grade_1100/``); sign-off reads the same build under
``signoff/realgar_msu.toml`` and ``signoff/realgar_msu_1100.toml``.

Clocks and budgets
------------------

``clk`` runs at 909 ps and ``rclk``, still ``clk`` divided by two in the
parent, at 1,818 ps, in the ``func`` and ``bist`` modes. The ``shift`` mode
keeps its 10 ns test clock. The parent's window for ``rclk`` behind ``clk``
is unchanged (0 to 80 ps at SS, 0 to 50 ps at FF), as are the hold
uncertainty (8 ps) and the derates (5%, and 10% on the SRAMs' typical view).

Every figure that the 1.0 GHz grade states as a share of the period keeps its
share. ``constraints/common.tcl`` computes each as a whole number of percent
times the grade's period divided by 100, so that the constraints state the
share exactly (3% of 909 ps is 27.27 ps, not a value a rounding step below
it): the setup uncertainty is 3% of each clock's period, each port's outside
delay the share below of the grade's period in every mode, ``shift``
included, and the scan ports' 30% of the mode's ``clk`` period. A grade's
file sets only the period (``constraints/func.sdc`` 1,000 ps,
``constraints/grade_1100/func.sdc`` 909 ps) and reads the mode and the
common file; the two grades' constraints differ in nothing else.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 22 22 22

   * - Port
     - Clock
     - Share
     - Outside delay, 1.0 / 1.1 GHz
     - Uncertainty, 1.0 / 1.1 GHz
     - Left inside, 1.0 / 1.1 GHz
   * - ``be_``
     - ``clk``
     - 35%
     - 350 / 318.15 ps
     - 30 / 27.27 ps
     - 620 / 563.58 ps
   * - ``l2_``
     - ``clk``
     - 50%
     - 500 / 454.5 ps
     - 30 / 27.27 ps
     - 470 / 427.23 ps
   * - ``cmd_``
     - ``clk``
     - 45%
     - 450 / 409.05 ps
     - 30 / 27.27 ps
     - 520 / 472.68 ps
   * - ``axi_``
     - ``rclk``
     - 45%
     - 900 / 818.1 ps
     - 60 / 54.54 ps
     - 1,040 / 945.36 ps
   * - ``scan_``
     - ``clk``
     - 30%
     - 300 / 272.7 ps (3,000 ps in ``shift``)
     - 30 / 27.27 ps
     - 670 / 609.03 ps

The parent meets the same shares: it gives each input port its outside delay
and takes each output within it, counted from the block's mean clock arrival
at its registers, at the grade it runs.

Cycle counts do not change with the grade: the back-end read latency stays 5
cycles, the refill's slot base one cycle, and the spill, refill and March
bounds are counted in cycles.

Power
-----

The energy of an access is the same at both grades, so the macros' power at
one access per cycle is 3.0 and 1.0 mW at 1.0 GHz and 3.3 and 1.1 mW at
1.1 GHz (color and pointer SRAM), on top of their Liberty views' internal
power, which scales with the clock as well. The logic's dynamic power scales
with the clock. Release 1.0's sign-off measured 126.7 mW at the workload at
1.0 GHz (run r20), of which 107.9 mW in the SRAMs, and the plan estimated
about 139 mW at 1.1 GHz (126.7 mW times 1.1). Release 1.1's layout (run r24,
the grade's larger RTL) measured 129.1 mW at 1.0 GHz and 141.6 mW at
1.1 GHz in sign-off's power check of each grade, and a static drop of 2.04%
on VDD and 1.57% on VSS at 1.0 GHz and 2.23% on VDD and 1.72% on VSS at 1.1 GHz, inside the 3%
limit, so the grid stays.

Size
====

The plan estimated about 9,500 flops and 40,000 to 45,000 cells at ``P`` = 16
from a count of the flops. The syntheses of the whole design (runs r03 to r12
in runs/runs.rst) counted more, so the estimate is corrected to the counts of
run r12, the RTL freeze candidate. Nothing was added or removed to reach a
size.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (synthesis, ``P`` = 16, run r12)
     - Count
   * - Cells, with synthesis buffers
     - 60,060
   * - Buffers among them
     - 5,450
   * - Flops and clock gates
     - 11,324 (158 clock gates)
   * - Cell area
     - about 7,755 um\ :sup:`2` (8,711 with flops at their scan size)
   * - Macro area
     - 3,796 um\ :sup:`2`

The flops are about 1,700 more than planned, most of them in the spill engine,
whose gather keeps two write ports per word position of the assembly buffer
(one for each beat-row parity) to meet the spill bound on quad-rewritten
tiles. The crossbars and the back-end response queue are the other large parts.

``P`` stays at 16. Measured alone, the spill engine is no smaller at ``P`` = 8
and the refill engine about 200 cells smaller, so both values give about the
same count, above 50,000, and 16 keeps the most margin on the spill bound. The
planned size of about 50,000 cells is therefore corrected to about 60,000.

Release 1.0's RTL synthesized to 59,587 cells (run r16). The 1,100 MHz
grade's RTL (release 1.1) adds registers and decoded selects for its clock
(`The 1,100 MHz grade`_): 63,966 cells and 12,184.9 um\ :sup:`2` with the
macros in synthesis (run r22), so the planned size is corrected again, to
about 64,000 cells, still far under the ceiling of 150,000. Nothing was
added or removed to reach a size.

Verification
============

The reference model (``model/msu_model.py``) defines the maps, the stream, the
refill rules, the back-end lane rules and the cycle bound. ``model/gen_cases.py``
writes the testbench cases into ``tests/cases/``, and ``tests/test_model.py``
checks the model and that the committed cases equal a fresh generation.

.. list-table:: Generated cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Content
   * - spill_dense_f1024
     - Every pixel has one color, in 1,024 scattered slots
   * - spill_mixed
     - Random counts, slots from a bump allocator in raster order that wraps
       from slot 2,047 to 0 inside one pixel
   * - spill_quad_order
     - Two colors per pixel, quads allocated in raster order (the gather case
       of the address map)
   * - spill_random_order
     - Random counts filling the pool (F = 2,048), slots from a bump allocator
       that takes the pixels in random order, so that the gather's window
       often holds several colors of one bank
   * - refill_f1024, refill_f2048
     - Smallest tile and a full pool
   * - refill_alternating
     - Groups 0 to 39 alternate between 16 and 64 colors, groups 40 to 63
       have 16 (F = 1,984)
   * - refill_overflow
     - F = 2,900
   * - refill_reserved_bits
     - Three descriptors with nonzero reserved bits
   * - refill_mismatch_more, refill_mismatch_less
     - Descriptors adding up to 40 more and 80 fewer than the command's F

The testbench is written from the interface document. Its runs are selected
with ``+test``. A run may name several tests separated by commas, which then
run one after the other, each from a reset of both domains, since the sign-off
command allows twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - ``workload``
     - Refills, back-end traffic rewriting quads in raster order with new
       colors from a bump allocator and mixed counts, and spills, with queued
       commands. Prints the refill and spill excess cycles and the read
       latency.
   * - ``spill_cases``
     - The spill cases, loaded through ``be_`` and compared beat by beat
   * - ``refill_cases``
     - The refill cases, read back through ``be_``, each mismatch followed by
       a good refill
   * - ``backpressure``
     - ``be_rsp_ready``, ``l2_spill_ready`` and ``l2_fill_valid`` low for one
       cycle and for long runs mid-tile, ``cmd_done_ready`` held low
   * - ``conflicts``
     - Idle and dropped lanes, the conflict bit and counter
   * - ``bist``
     - All 24 SRAMs pass. Prints ``march_cycles``.
   * - ``bist_fault``
     - With ``+ram_fault=g_col[5]`` only color SRAM 5 fails
   * - ``bist_busy``
     - BIST start while busy and together with a command
   * - ``reset_core``, ``reset_regs``
     - Each reset alone in mid-traffic with the crossing toggles at 1, a BIST
       start during core reset, a core reset during BIST, an access in the
       first cycle after the reset ends, and (``reset_regs``) BIST starts
       written at seven ``clk`` offsets around the end of a March that
       ``rrst_n`` left running, with that end in either phase of ``rclk``
   * - ``reset_spill`` (in the run of ``reset_core``)
     - ``rst_n`` low for its minimum of 4 cycles at each of the cycles 0 to
       47 after a spill's command handshake. No ``l2_spill_valid`` until the
       next spill, which then matches the tile, and the tile reads back.
   * - ``reset_bist`` (in the run of ``reset_core``)
     - A March cut by a core reset in its second element, twice at adjacent
       cycles, then a refill of a whole tile and a March that must pass
   * - ``axi_map``
     - Every register, unmapped addresses, read-only writes and strobes

``make check-reset-x`` simulates the block in Icarus Verilog with every
register unknown at the start (``tb/reset_x_tb.sv``). It applies both resets
together from power-up, each reset alone from power-up, and each reset alone
after both, and requires every valid, ready and response output of ``be_``,
``l2_``, ``cmd_`` and ``axi_`` and ``scan_out`` to be 0 or 1 in the 16 cycles
after the synchronizer depth and the 8 edges in which the readies rise again.
After one reset alone from power-up only the outputs of that reset's domain
are checked, since the other domain was never reset.
``make check-reset-x-fault`` removes the reset of the completion valid
register in a copy of the RTL and must see the check fail on
``cmd_done_valid``. The check found that ``axi_bresp`` and ``axi_rresp``
had no reset and stayed unknown until the first write and read response;
both response registers are now reset to OKAY, and the check passes.
