=====================
Realgar-MSU interface
=====================

This document gives everything that can be seen at the ports and registers of
``realgar_msu``. A testbench written from it alone should be able to check the
block. The specification explains how the block does it. The top has one
parameter, ``P`` (pixels walked per cycle, 8 or 16, default 16). Nothing below
depends on ``P`` except the cycle bound of the engines.

Ports
=====

Every data and handshake port is registered next to its pin. The only logic
between a register and an output pin is the AND gate that closes a ready or
valid output during reset (see `Resets`_), except on ``l2_spill_data`` and
``cmd_done_data``: each of these is a 2:1 multiplexer between two data
registers, whose select is one register bit that drives all 256 (or 32)
selects.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rclk``
     - in
     - 1
     -
     - Register clock, 500 MHz, divided from ``clk``. It rises with every
       second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rrst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``be_req_valid``, ``be_req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Back-end request handshake
   * - ``be_req_data``
     - in
     - 300
     - ``clk``
     - Back-end request, four lanes and the operation bits
   * - ``be_rsp_valid``, ``be_rsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Back-end response handshake
   * - ``be_rsp_data``
     - out
     - 212
     - ``clk``
     - Back-end response, four lanes
   * - ``l2_spill_valid``, ``l2_spill_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Spill stream handshake
   * - ``l2_spill_data``
     - out
     - 256
     - ``clk``
     - Spill stream beat
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Refill stream handshake
   * - ``l2_fill_data``
     - in
     - 256
     - ``clk``
     - Refill stream beat
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Command handshake
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - Command
   * - ``cmd_done_valid``, ``cmd_done_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Completion handshake
   * - ``cmd_done_data``
     - out
     - 32
     - ``clk``
     - Completion
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``rclk``
     - AXI4-Lite write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``rclk``
     - AXI4-Lite write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``rclk``
     - AXI4-Lite write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``rclk``
     - AXI4-Lite read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``rclk``
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test
     - Test mode. It bypasses the reset synchronizers and holds every SRAM
       idle.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - test
     - Scan chains. ``scan_out`` is tied to 0 in the RTL and connected when
       the chains are stitched.

Handshakes
----------

All ``clk`` and ``rclk`` ports use valid and ready. A transfer happens at a
rising edge where both are high. Once the block raises one of its valid
outputs, the valid stays high and its data stays unchanged until the transfer,
unless a reset withdraws it. The block does not rely on the same rule at its
inputs and takes whatever data is present at the edge of the transfer. The
AXI4-Lite channels follow the AMBA AXI and ACE Protocol Specification
(AXI4-Lite chapter), except that ``axi_bvalid`` and ``axi_rvalid``, like every
valid, fall after the second ``rclk`` edge that samples ``rrst_n`` low (see
`Resets`_). The AXI4-Lite master is reset with ``rrst_n``.

Data formats
============

Pixels and entries
------------------

A tile has 32 by 32 pixels. Pixel (x, y) has the pixel number 32y + x, so x is
``pixel[4:0]`` and y is ``pixel[9:5]``. Each pixel has one 21-bit entry.

.. list-table:: Entry (21 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - Count c. The pixel has c + 1 colors.
   * - [12:2]
     - Base slot
   * - [20:13]
     - Sample indices, 2 bits per sample, sample 0 in [14:13]

The color of sample k is in slot (base + index\ :sub:`k`) mod 2048. The block
stores entries as written and does not check them. An index larger than the
count is carried through spill and refill unchanged.

A slot holds one 32-bit color. There are 2,048 slots. The fragment count of a
tile is F, the sum of c + 1 over all 1,024 pixels, so F lies between 1,024 and
4,096.

Descriptors
-----------

The stream carries a 16-bit descriptor for every pixel instead of its entry.

.. list-table:: Descriptor (16 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - Count c
   * - [9:2]
     - Sample indices, sample 0 in [3:2]
   * - [15:10]
     - Reserved, must be 0. A spill always writes 0 here. A refill that finds
       a nonzero value sets its format error flag (see `Spill and refill
       streams`_).

Groups
------

Group g (0 to 63) is the half-row of 16 pixels with y = g / 2 (integer
division) and x = 16 (g mod 2) + i, where i = 0 to 15 is the pixel's position
in the group. Groups are numbered in raster order.

Tile stream
-----------

A spill sends the tile as a stream of 256-bit beats on ``l2_spill_*``, and a
refill takes a stream in the same format on ``l2_fill_*``. The stream is a
sequence of 32-bit words. Word w is in beat w / 8 at bits
[32(w mod 8) + 31 : 32(w mod 8)].

For each group g = 0 to 63 in order, the stream holds:

1. Eight descriptor words. Word k of the eight is {descriptor 2k + 1,
   descriptor 2k}, where descriptor i belongs to pixel i of the group.
2. The group's colors. Pixel i = 0 to 15 in order contributes its c + 1 colors
   in slot order base, base + 1, ..., base + c (mod 2048).

There is no padding between groups. The last beat is filled with zero words. A
stream has 64 + ceil(F / 8) beats, from 192 beats (F = 1,024) to 576
beats (F = 4,096). Counting the colors of the whole tile from j = 0, color j of
group g is word 8(g + 1) + j, so it sits at word position j mod 8 of its beat.

A refill places color j in slot j and gives each pixel the base equal to the
number of colors before it in the stream, mod 2048. The sample indices are
taken from the descriptor. Slots are therefore rebuilt densely from slot 0,
whatever the bases were when the tile was spilled, and every sample keeps its
color.

Worked example
--------------

Take a tile in which pixel 0 has two colors (c = 1, sample indices 0, 1, 1, 0),
pixel 16 has three colors (c = 2, indices 0, 1, 2, 2) and every other pixel has
one color with all indices 0. F is 1,027 and the stream has 64 + 129 = 193
beats. Pixel 0's descriptor is 0x0051 and pixel 16's is 0x0292. The first five
beats hold these words (word 0 first):

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Beat
     - Words 0 to 7
   * - 0
     - Group 0 descriptors. Word 0 is 0x00000051, words 1 to 7 are 0.
   * - 1
     - Colors 0 to 7. Colors 0 and 1 are pixel 0's, color 2 is pixel 1's.
   * - 2
     - Colors 8 to 15
   * - 3
     - Word 0 is color 16 (pixel 15 of group 0). Words 1 to 7 are group 1
       descriptor words 0 to 6, so word 1 is 0x00000292.
   * - 4
     - Word 0 is group 1 descriptor word 7. Words 1 to 7 are colors 17 to 23.
       Colors 17 to 19 are pixel 16's.

A refill of this stream writes pixel 0 with base 0, pixel 1 with base 2, pixel
15 with base 16 and pixel 16 with base 17. Pixel 0's entry is 0x28001. Color 9
(beat 2, word 1) goes to slot 9, which is color bank 5 at address 1.

Address maps
------------

These maps decide which back-end lanes conflict (see `Lane rules`_). The
pointer bank of pixel (x, y) is {x[3:2] ^ y[1:0], x[1:0]} (0 to 15) and its
address in that bank is {y[4:0], x[4]} (0 to 63). The 16 pixels of group g all
sit at address g, one in each bank, and every aligned 2x2 quad and every
aligned 4x1 span uses four different banks. The color bank of slot s is
s[2:0] ^ {s[3], 2'b00} (0 to 7) and its address is s[10:3] (0 to 255). Every
aligned block of eight slots covers all eight banks, and any four consecutive
slots use four different banks. For example, slots 0, 4, 8 and 12 are in banks
0, 4, 4 and 0.

Back-end port
=============

The pixel back-end reads and writes entries and slots through ``be_``. One
request carries four lanes. The operation bits apply to all four lanes.

.. list-table:: Request (``be_req_data``, 300 bits), lane k = 0 to 3
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [74k + 9 : 74k]
     - Pixel number
   * - [74k + 20 : 74k + 10]
     - Slot
   * - [74k + 41 : 74k + 21]
     - Entry to write
   * - [74k + 73 : 74k + 42]
     - Color to write
   * - [296]
     - Read entry
   * - [297]
     - Read slot
   * - [298]
     - Write entry
   * - [299]
     - Write slot

.. list-table:: Response (``be_rsp_data``, 212 bits), lane k = 0 to 3
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [53k + 20 : 53k]
     - Entry read
   * - [53k + 52 : 53k + 21]
     - Color read

An entry access (read entry or write entry set) addresses lane k's pixel. A
slot access (read slot or write slot set) addresses lane k's slot. Fields that
the operation does not use are ignored. A request with read entry or read slot
set gets one response. A write-only request gets none, and a request
with no operation bit set does nothing. In a response, every field that was not
read reads 0, and so does every lane that is idle or dropped.

A read returns the value from before a write in the same request, because the
read and the write are one access of the SRAM. Requests take effect in the
order they are accepted, so a read sees every write of every earlier request.

Lane rules
----------

The rules apply separately to the entry access (key is the pixel, bank is the
pointer bank) and to the slot access (key is the slot, bank is the color bank).
Lanes are checked from lane 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Lane state
     - Condition and outcome
   * - Active
     - Lane 0, and every lane that is neither idle nor dropped. It reads and
       writes as requested.
   * - Idle
     - Lane k > 0 whose key equals the key of a lower lane. It makes no access
       and reads 0. It is not an error. A write in an idle lane is not done,
       so the lowest lane with that key decides the written value.
   * - Dropped
     - Lane k > 0, not idle, whose bank equals the bank of a lower lane. It
       makes no access and reads 0. The request counts as a bank conflict.

A request with at least one dropped lane, in its entry access or its slot
access or both, sets the sticky conflict bit (ERRORS bit 0) and adds 1 to
CONFLICT_COUNT, which saturates at 65,535. The conflict bit and CONFLICT_COUNT
take a request at the edge after its handshake. A conflict does not change the
latency or the order. Idle lanes let the back-end write fewer than four entries
or slots without touching others. For example, a write-slot request with lanes
on slots 0, 4, 0, 4 writes slots 0 and 4, leaves 8 and 12 alone and is not a
conflict, whereas slots 0, 4, 8, 12 drop lanes 2 and 3 and count a conflict.

Timing and back-pressure
------------------------

The read latency is exactly 5 cycles. A request accepted at rising edge t0
raises ``be_rsp_valid`` after edge t0 + 4, and the response is accepted at edge
t0 + 5 if ``be_rsp_ready`` is high. The cycle numbers in the table count from
the request handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register that captures the request or its data
   * - t0
     - Back-end input register (request handshake)
   * - t0 + 1
     - Request register in the bank's collar
   * - t0 + 2
     - SRAM input register
   * - t0 + 3
     - Read-data register in the collar
   * - t0 + 4
     - Response register, ``be_rsp_valid`` high after this edge
   * - t0 + 5
     - Response handshake when ``be_rsp_ready`` is high

Responses leave in request order. When ``be_rsp_ready`` is low, responses wait
in an 8-entry queue behind the response register and no response is lost.
``be_req_ready`` is high, outside a closure, while fewer than nine reads (the
response register and the queue) wait for their response handshake; a read
waits from its request handshake to its response handshake. With
``be_rsp_ready`` low the port therefore takes reads until nine wait: exactly
nine when none was waiting. The port is closed from the start of a spill, refill
or BIST until that operation has finished with the arrays, and during a core
reset. A write-only request is accepted under the same ``be_req_ready``.

Spill and refill streams
========================

A spill sends 64 + ceil(F / 8) beats on ``l2_spill_*``, in order, and
then completes. ``l2_spill_ready`` may be low for any number of cycles. The
beats wait and none is lost. ``l2_spill_valid`` is low when no spill is
running.

A refill with command fragment count F\ :sub:`cmd` takes exactly
64 + ceil(F\ :sub:`cmd` / 8) beats from ``l2_fill_*``, whatever the
descriptors say, and then completes. ``l2_fill_ready`` is high while a refill
still needs beats, so the refill takes a beat in every cycle in which
``l2_fill_valid`` is high. It is low at all other times, so beats offered while
no refill runs, or after the refill has its count, stay for the next refill.
The port has no end marker, so the refill waits for each of its beats. For
every refill the L2 slice sends exactly 64 + ceil(F\ :sub:`cmd` / 8) beats.

The refill parses the words it takes as described in `Tile stream`_. A group
whose descriptor words or colors lie beyond the beats taken is missing. The
refill sets these flags, which it reports at completion:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Condition
   * - mismatch
     - A group is missing, or the colors of the 64 groups (c + 1 per pixel)
       do not add up to F\ :sub:`cmd`. Words after the last group's colors
       are ignored.
   * - format error
     - A descriptor of a group whose eight descriptor words were all taken
       has a nonzero bit in [15:10].
   * - overflow
     - F\ :sub:`cmd` is above 2,048.

An F\ :sub:`cmd` below 1,024 or above 4,096 always ends in a mismatch. After a
refill that completes with status done or overflow, every entry holds
the count and indices of its descriptor and the base described in
`Tile stream`_, and slot j holds color j for j below min(F, 2048). Colors with
j of 2,048 or more are dropped, and the bases wrap mod 2048. Slots from F to
2,047 keep their old content. After a refill that completes with a format error
or mismatch, the contents of the entries and slots are undefined.

Commands and completions
========================

The tile scheduler sends commands on ``cmd_``. The block answers each command
with one completion on ``cmd_done_``, in the order of the commands.

.. list-table:: Command (``cmd_data``, 64 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Operation. 1 is spill, 2 is refill. Any other value is refused.
   * - [15:4]
     - Reserved, ignored
   * - [31:16]
     - Tag, returned in the completion
   * - [44:32]
     - F\ :sub:`cmd`, the fragment count of the stream for a refill. Ignored
       for a spill.
   * - [63:45]
     - Reserved, ignored

.. list-table:: Completion (``cmd_done_data``, 32 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Tag of the command
   * - [28:16]
     - F. For a spill, the fragments counted in the tile. For a refill,
       F\ :sub:`cmd`. For a refused command, 0.
   * - [31:29]
     - Status (table below)

.. list-table:: Completion status
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Status
     - Meaning
   * - 0
     - done
     - The command finished without error
   * - 1
     - overflow
     - Refill with more than 2,048 colors
   * - 2
     - format error
     - Refill with nonzero reserved descriptor bits
   * - 3
     - F mismatch
     - Refill whose descriptors do not match F\ :sub:`cmd`
   * - 4
     - refused
     - Unknown operation. No array was touched.

When several refill flags are set, the status is the first of F mismatch,
format error and overflow. Each flag that is set also sets its sticky bit in
ERRORS, as does a refused command, at the edge that loads the completion onto
``cmd_done_data``, after which ``cmd_done_valid`` is high. For example, a
refill with tag 0x0042 and F\ :sub:`cmd` = 1,500 is the command
0x0000_05DC_0042_0002. It completes with 0x05DC0042 when all is well and with
0x65DC0042 on a mismatch.

``cmd_ready`` is high while the 2-entry command queue has room, no BIST start
is being handled and the core is out of reset. A command keeps its queue entry
until its completion is written, so one more command is taken while one runs,
and two while its completion waits. Commands run one at a time in arrival
order. A command is taken from the queue, to run or to be refused, in a cycle
in which it is at the head, no command runs and no completion waits or the
waiting one is accepted at the edge that ends the cycle. Its completion is
held at ``cmd_done_data`` until ``cmd_done_ready`` takes it. While it waits,
the next command is not taken, the queue can fill and ``cmd_ready`` falls.
The back-end port reopens after each command even while its completion waits.

Spill and refill have a cycle bound, floor(1024 / P + F / 8 + 32), counted from
the command's start to ``cmd_done_valid``. The start is the cycle in which the
command becomes the owner of the arrays, after the back-end has drained. A
testbench can count from the later of the command handshake and the previous
completion handshake instead, which can only make the count larger. A refill
meets the bound whenever ``l2_fill_valid`` stays high. A spill meets it on
average over the four spills of the sustained workload: their cycles over the
bound sum to at most 0. That workload, as the testbench's workload run builds
it, holds ``l2_spill_ready``, ``l2_fill_valid``, ``be_rsp_ready`` and
``cmd_done_ready`` high and offers no back-end request while a command runs:

* A tile with 1, 2, 3 or 4 colors a pixel (60, 30, 8 and 2 percent, F at most
  1,600) is refilled.
* Three rounds follow. In each, the back-end rewrites the 256 aligned 2x2
  quads in raster order: one request writes a quad's four entries and first
  four colors, write-slot requests carry four colors each, and one request
  reads the four entries and the quad's first four slots (every eighth such
  request also writes those slots). Each pixel takes 1 to 4 colors
  (70/25/5/0, 45/35/15/5 and 30/40/20/10 percent; F at most 1,400, 1,800 and
  2,048) in the slots after the previous pixel's, mod 2048, from the
  resident tile's F on.
* After each round's requests have their responses, the tile is spilled. In
  the second and third rounds the refill of the previous round's stream is
  queued behind the spill, and the refilled tile is then read back.
* Last, the third round's stream is refilled, read back and spilled.

A refused command is completed in the cycle in which it is taken from the
queue, and ``cmd_done_valid`` rises after the edge that ends that cycle. It
does not close the back-end port.

Registers
=========

The registers are an AXI4-Lite slave on ``rclk`` with a 12-bit address and
32-bit data. The slave handles one write and one read at a time, each
independent of the other. It takes the write address and the write data in
either order or together, then gives the write response. Address bits [1:0]
and the ``prot`` inputs are ignored.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Read of a mapped register
     - Its value, OKAY (0)
   * - Read of an unmapped address
     - 0, SLVERR (2)
   * - Write to CONTROL
     - Performed, OKAY. A write with ``axi_wstrb`` = 0 does nothing.
       Otherwise the strobes are ignored.
   * - Write to a read-only register
     - Ignored, OKAY
   * - Write to an unmapped address
     - Ignored, SLVERR

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 12 60

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D535501
   * - 0x004
     - CONTROL
     - WO
     - Commands, reads 0
   * - 0x008
     - STATUS
     - RO
     - BIST and core state
   * - 0x00C
     - BIST_FAIL
     - RO
     - One fail bit per SRAM
   * - 0x010
     - BIST_CYCLES
     - RO
     - Length of the last March in ``clk`` cycles
   * - 0x014
     - ERRORS
     - RO
     - Sticky error bits
   * - 0x018
     - CONFLICT_COUNT
     - RO
     - Back-end bank conflicts

Bits not listed below read 0.

.. list-table:: CONTROL (0x004)
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Function of writing 1
   * - 0
     - bist_start
     - Start a memory BIST (see `BIST`_)
   * - 1
     - clear_errors
     - Clear ERRORS and CONFLICT_COUNT

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - bist_busy
     - A BIST start was written and has not finished
   * - 1
     - bist_done
     - The last BIST start has finished (run or refused)
   * - 2
     - bist_pass
     - The last BIST start ran and no SRAM failed
   * - 3
     - bist_refused
     - The last BIST start was refused because a command was queued
   * - 4
     - bist_aborted
     - A core reset ended a BIST
   * - 8
     - core_in_reset
     - The core logic is in reset or its ports are closed for reset
   * - 9
     - core_busy
     - An engine or the BIST owns the arrays. A refused command or a refused
       BIST start does not set it.

.. list-table:: Other registers
   :header-rows: 1
   :widths: 18 16 66

   * - Register
     - Bits
     - Meaning
   * - BIST_FAIL
     - [15:0]
     - Pointer SRAM 0 to 15 failed (1 = failed)
   * - BIST_FAIL
     - [23:16]
     - Color SRAM 0 to 7 failed
   * - BIST_CYCLES
     - [12:0]
     - ``clk`` cycles of the last March, from its start to its done
   * - ERRORS
     - 0
     - Back-end bank conflict
   * - ERRORS
     - 1
     - Refill overflow
   * - ERRORS
     - 2
     - Refill format error
   * - ERRORS
     - 3
     - Refill F mismatch
   * - ERRORS
     - 4
     - Refused command
   * - CONFLICT_COUNT
     - [15:0]
     - Requests with a dropped lane, saturating at 65,535

STATUS bits 8 and 9, BIST_FAIL, BIST_CYCLES, ERRORS and CONFLICT_COUNT are
kept in the core and read live. The other STATUS bits are kept in the register
block. A read accepted after the write response of a CONTROL write sees that
write's effect on STATUS bits 0 to 4. The clear of ERRORS and CONFLICT_COUNT
reaches the core a few ``clk`` cycles after the write. A read accepted 2
``rclk`` cycles or more after the write response sees it.

BIST
----

Writing 1 to CONTROL bit 0 while bist_busy is 0 clears bist_done, bist_pass,
bist_refused and bist_aborted and sets bist_busy. The core handles the start
between commands, after a running command has written its completion. It
closes ``be_`` and
``cmd_``, waits until no access is in flight, and then runs the March if the
command queue is empty, or refuses the start if a command is queued. Either
way it reopens the ports afterwards. At the end, bist_busy falls and bist_done
rises. After a run, bist_pass is 1 when every BIST_FAIL bit is 0. After a
refusal, bist_refused is 1, bist_pass is 0 and BIST_FAIL and BIST_CYCLES keep
their values.

The March is March C- with the all-zeros background and its complement, run on
all 24 SRAMs at once. It clears BIST_FAIL at its start, and a fault in an SRAM
sets only that SRAM's bit. BIST_CYCLES is about 2,570 (an estimate, measured by
the testbench as ``march_cycles``) and at most 6,000. After a BIST the tile
contents are undefined.

Resets
======

Each clock domain has its own reset, asserted asynchronously and synchronized
inside. Each input must be held low for the minimum below. Edges are counted
on the domain's own clock. When the reset is asserted, the domain's ready and
valid outputs fall after the second edge that samples it low, so a transfer can
still complete at the first two edges and none completes from the third. The
logic's reset rises after the third edge. When the reset is released, the
first transfer can happen at the fifth edge that samples it high, and
``be_req_ready``, ``cmd_ready`` and the AXI readies are high again no later
than the eighth, so a transfer offered from the first cycle after the release
completes at the eighth edge at the latest.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` (core)
     - ``rrst_n`` (registers)
   * - Minimum low time
     - 4 ``clk`` cycles
     - 2 ``rclk`` cycles
   * - Ports closed
     - ``be_``, ``l2_``, ``cmd_``
     - ``axi_``
   * - Running spill or refill, queued commands
     - Dropped without a completion. The L2 slice must discard the rest of
       the stream.
     - Continue and complete
   * - Back-end requests in flight
     - Dropped without a response. A write accepted before the ports closed
       may or may not be done.
     - Not affected
   * - BIST start not finished (bist_busy 1)
     - Ended, or dropped if the March has not begun. STATUS shows bist_busy 0,
       bist_done 0 and bist_aborted 1.
     - A March that has begun continues to its end, but STATUS bits 0 to 4
       keep their reset values until a start is written. core_busy shows when
       it ends and BIST_FAIL holds its result. A start still on its way to the
       core may be dropped. A start written while that March still runs is
       answered by that March's end: bist_done rises with its result, and
       BIST_CYCLES is its length.
   * - BIST_FAIL, BIST_CYCLES, ERRORS, CONFLICT_COUNT
     - Cleared
     - Kept
   * - STATUS bits 0 to 4
     - Kept, except as stated for a running BIST
     - Cleared
   * - STATUS bits 8 and 9
     - core_in_reset reads 1 while the reset lasts, core_busy reads 0
     - Read live
   * - AXI transfers
     - Continue. See `Where requests meet`_ for a BIST start.
     - A write or read in progress gets no response
   * - Entries and slots
     - Kept, except those of a refill or BIST that the reset cut short,
       which are undefined
     - Kept

A reset of one domain never starts a BIST or reports a finished one by itself.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write of the same entry or slot in one request
     - The read returns the old value and the write is done.
   * - A lane repeats a lower lane's pixel (entry access) or slot (slot
       access)
     - The lane is idle. It reads 0, writes nothing and is not a conflict.
   * - Two lanes on different pixels in one pointer bank, or different slots
       in one color bank
     - The lower lane's access is done. The higher lane is dropped, reads 0,
       writes nothing, and the request counts once as a conflict.
   * - Consecutive back-end requests on one address
     - Done in order. A read sees every earlier write.
   * - Back-end against spill, refill or BIST
     - Never at the same time. ``be_req_ready`` falls when the operation is
       next to start. Requests accepted before that finish their accesses
       (their responses may still be queued) before the first access of the
       operation. Requests accepted after the port reopens see the result of
       the operation.
   * - Two commands
     - Run one after the other in arrival order, each with its completion.
   * - Completion not accepted
     - The completion waits. The next command does not start and ``cmd_ready``
       falls once the queue is full. Nothing is lost.
   * - Refill stream longer or shorter than its descriptors
     - The refill takes 64 + ceil(F\ :sub:`cmd` / 8) beats and
       completes with F mismatch. The next refill starts at the next beat.
   * - ``l2_spill_ready`` low during a spill
     - The beats wait in order and none is lost.
   * - Refill beats offered while no refill needs them
     - Not taken. They wait for the next refill.
   * - Refill with more than 2,048 colors
     - Completes with overflow. Colors from slot 2,048 on are dropped and the
       entries are written with bases mod 2048.
   * - BIST start while a command runs
     - Handled after that command writes its completion. Refused if another
       command is queued by then, otherwise run.
   * - BIST start and a command arriving together
     - The order is free. Either the command is queued first, the BIST is
       refused and the command runs, or the BIST runs first while
       ``cmd_ready`` stays low and the command is accepted afterwards, or the
       command starts first, and the start is handled after its completion,
       as for a start while a command runs. Neither is lost.
   * - BIST start while bist_busy is 1
     - Ignored with OKAY. The running BIST goes on and reports its own result.
   * - BIST start while core_in_reset is 1
     - Held off. A start is held off when core_in_reset is 1 at the ``rclk``
       edge that ends the cycle in which it would be performed. That is the
       cycle after both its address and its data have been taken, or after
       the previous write response has been taken if that is later. The
       write gets no response until the core is out of reset, then it is
       performed as if written at that moment. Reads go on meanwhile. A start
       performed before core_in_reset rises, and not finished by then, is
       ended by the reset (bist_aborted).
   * - Core reset during a BIST
     - The BIST ends: bist_busy 0, bist_done 0 and bist_aborted 1. BIST_FAIL
       and BIST_CYCLES read 0.
   * - Error clear and a new error together
     - The order is free. The new error may or may not survive the clear.
   * - CONTROL write and a STATUS read accepted together
     - The order is free. The read returns the state from before or after
       the write.
