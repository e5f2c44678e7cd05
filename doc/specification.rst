=======================
Arras-GFU specification
=======================

Arras-GFU is the Galois-field and bit-manipulation slot of the DSP core. It takes two 256-bit operands from the
register file and one operation per cycle from dispatch, and returns a 256-bit result seven cycles later, both to
the register file and to the load-store slot beside it. Nothing stalls, so the compiler schedules against a single
latency. The block is built flat in ASAP7 as one level, ``arras_gfu``, from one netlist in two outlines, A0 and
B0. B0 cedes an east strip to the growing load-store slot.

The block does four kinds of work:

- GF arithmetic in 16 lanes. Each lane does one GF(2^16) or two GF(2^8) carry-less multiply-accumulates per cycle,
  with the field polynomial chosen per operation from eight registers, and runs Reed-Solomon syndrome steps on 64
  stored codeword contexts.
- CRC and sequence generation on 128 bits per cycle: CRC-16 T10-DIF, CRC-32C, the NVMe CRC-64, the 64b/66b
  scrambler and descrambler, and the 3GPP Gold sequence, with 256 stored stream states.
- A rearrangeable 256-bit permutation after any operation, with 64 stored patterns.
- An AXI4-Lite port at half the core clock for table loads, polynomials and status.

What is seen at the ports and registers, including every encoding, is given in the interface document (Arras-GFU
interface). The limits that sign-off holds the block to are the specification's, kept in
``signoff/arras_gfu.limits.toml``.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - core clock
     - 1.06 GHz (943.4 ps) at SS, 0.63 V, 100 C
   * - AXI clock
     - 530 MHz, synchronous and edge-aligned with the core clock
   * - scan shift
     - 100 MHz on both clocks
   * - uncertainty
     - 28 ps setup, 8 ps hold, hold also closed at FF
   * - latency and throughput
     - 7 cycles from operand port to result port, 1,000 operations per 1,000 cycles
   * - size
     - about 50,000 cells and 18 SRAM macros
   * - Vt mix
     - SLVT at most 35% of cells, LVT free
   * - insertion delay and skew
     - at most 350 ps at every flop and macro clock pin, skew at most 80 ps
   * - outline
     - rectangle of width 1.6 times height, starting utilization 42% (A0) and 48% (B0)
   * - layers
     - M1 to M7 for signals and clocks, M8 and M9 for power
   * - static IR drop
     - at most 2% per rail
   * - scan
     - full scan, 8 chains within 10% of each other

Operations
==========

Every operation applies a 256-bit function to the operands and then, when asked, a bit permutation. Lane ``i``
works on bits ``16i+15:16i`` of every word, and a GF(2^8) operation splits each lane into two independent bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - class
     - work per operation
     - tables
   * - GF multiply
     - 16 products ``a * b`` in GF(2^16), or 32 in GF(2^8)
     - polynomial
   * - GF multiply by profile
     - ``a * g`` or ``(a * g) xor b``, with ``g`` the lane's coefficient from a profile set
     - profile, polynomial
   * - syndrome step
     - each lane ``S = (S * g) xor a`` with ``S`` from a context, or ``S = a`` on a start step, written back
     - context, profile, polynomial
   * - CRC
     - up to 16 message bytes of ``a`` into CRC-16 T10-DIF, CRC-32C or CRC-64/NVME
     - stream state
   * - scrambler
     - 128 bits of the 64b/66b scrambler or descrambler (x^58 + x^39 + 1)
     - stream state
   * - Gold sequence
     - 128 bits of the 3GPP sequence added to ``a``
     - stream state
   * - move
     - ``a`` unchanged, for a permutation alone
     - none

The field polynomial is read from one of eight registers, each holding a GF(2^16) and a GF(2^8) polynomial. The
product is reduced modulo whatever polynomial is there, irreducible or not.

Pipeline
========

Every operation passes the same seven stages, so the result port never sees two results in one cycle. Edge ``n``
is the ``n``-th rising ``clk`` edge after the operation was on the ports, and edge 1 captures it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - stage
     - registered at
     - work
   * - P0 capture
     - edge 1
     - operand registers under the north pins, dispatch registers beside the west pins
   * - P1 read
     - edge 2
     - decode, addresses into the profile, context and stream macros (read at edge 2), polynomial select, first
       half of the reduction rows
   * - P2 table
     - edge 3
     - table data registered beside each lane group with the group's own copy of the P3 controls, context
       forwards for distances 2 and 3, second half of the reduction rows, CRC data term
   * - P3 execute
     - edge 4
     - GF multiply, reduction and accumulate, syndrome step, CRC, scrambler and Gold update, lane and stream result
       registers
   * - P4 permute one
     - edge 5
     - result select between lanes and stream, inverse butterfly stages 0 to 7, pattern macros 0 to 3 read at
       edge 4
   * - P5 permute two
     - edge 6
     - butterfly stages 8 to 15, pattern macros 4 to 7 read at edge 5
   * - P6 output
     - edge 7
     - ``rf_result`` registers at the north edge, ``ls_byp_data`` registers at the east edge

Each stage's data registers load only when that stage holds a valid operation, so the outputs keep the last result
between results.

Loops and forwarding
--------------------

The syndrome and stream-state updates are the block's only true loops. When back-to-back operations use the same context or
stream, the new value from P3 must feed the next P3 in the same cycle. Contexts and stream states are written at
edge 5 of their operation, and a later operation reads at its own edge 2. An operation at distance ``d`` behind
the writer therefore reads the macro before the write lands when ``d`` is 1, 2 or 3, and takes the value from the
pipeline instead, youngest first:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - distance
     - source
     - enters
   * - 1
     - the writer's P3 result register (loaded at edge 4 of the writer)
     - P3 of the reader, through the lane's forward mux
   * - 2
     - the writer's P3 result register
     - the reader's P2 register
   * - 3
     - the write-back register, loaded at edge 5 together with the macro write
     - the reader's P2 register
   * - 4 or more
     - the macro
     - the reader's P2 register

We never rely on a macro read and write of one address at one edge. The distance-1 select is decided in P1 by
``gfu_dispatch`` and registered in each lane group's P2 bank, so that the select reaching lane 15 starts from a
register a few microns away rather than from the west edge.

Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - module
     - contents
     - macros
   * - ``arras_gfu``
     - top, wiring only
     -
   * - ``gfu_dispatch``
     - P0 dispatch registers, decode, valid and index pipeline, context forwarding control
     -
   * - ``gfu_poly``
     - eight polynomial registers, select at P1, reduction rows across P1 and P2, one registered copy per lane group
     -
   * - ``gfu_lane`` (x16)
     - operand registers P0 to P2, per-lane control copy, dual-mode multiplier, reduction, accumulate, syndrome
       loop with its distance-1 forward, P3 result register
     -
   * - ``gfu_profile``
     - 256 sets of 16 lane coefficients, P2 coefficient registers, table port
     - 4 x ``fakeram_256x64``
   * - ``gfu_context``
     - 64 contexts of 256 bits, write-back register, P2 forward mux
     - 4 x ``fakeregfile_64x64``
   * - ``gfu_stream``
     - CRC, scrambler and Gold engines, live-value table, its own forwarding, stream result register
     - 2 x ``fakeram_256x64``
   * - ``gfu_permute``
     - 16 stages of 128 switches, P4 and P5 registers, table port
     - 8 x ``fakeram7_64x256``
   * - ``gfu_result``
     - result select in P4, P6 output registers
     -
   * - ``gfu_axi``
     - AXI4-Lite slave and staging word, on ``axi_clk``
     -
   * - ``gfu_regs``
     - request copy, ID, STATUS and polynomial access, table access sequencing, 64-cycle time-out, on ``clk``
     -
   * - ``gfu_sram_sp``, ``gfu_sram_2p``, ``gfu_clock_gate``
     - wrappers for the macros and the integrated clock gate (``ICGx2_ASAP7_75t_L``)
     -

The lane count is fixed at 16, and no 8-lane option is kept. The requirements accept 8 to 16 lanes at any cell count, and 8 lanes would need a
second P3 pass for every GF operation, which puts its result on the port in cycle 8 against the 7-cycle limit. The
first synthesis at 16 lanes is the design's size, whatever it counts.

Lanes
-----

A lane forms the 31-bit carry-less product of its two 16-bit inputs from 256 AND terms and an XOR tree. In GF(2^8)
mode the terms that cross between the bytes are masked, so the same array gives two 15-bit products. Reduction
uses rows prepared by ``gfu_poly``: row ``k`` holds ``x^(16+k) mod P16`` for ``k`` from 0 to 14 (and ``x^(8+k) mod
P8`` for ``k`` from 0 to 6), and each set product bit above the field width XORs its row into the low bits. The
rows form a chain of 15 shift-and-reduce steps, which is why half of it sits in P1 and half in P2, and why each
lane group receives its own registered copy instead of a die-wide broadcast in the P3 cycle.

The syndrome step puts the forward mux, the multiplier, the reduction and the accumulate in one cycle. It is the
block's longest loop and sets the lane's shape: the lane keeps its P3 register, its forward mux and its P2 control
copy within its own 16 um column.

Stream unit
-----------

The stream states live in two single-port 256x64 macros that each hold all 256 states. A live-value table of 256
flops records which copy is current. Every cycle has at most one read (the operation in P1, on a continue opcode)
and one write (the operation in P4), and the write goes to the copy that is not being read, then points the
table at it. This gives one read and one write per cycle from single-port macros. ``rst_n`` clears the table, and
the stream states are then undefined until each stream is started or seeded again.

The CRC engines take the message tail without a matrix per length. The CRC register is shifted to the position of
the message's first byte within the 128-bit word and XORed into the data, and one fixed 128-input matrix per CRC
then gives the new register for any length from 1 to 16 bytes. When the message is shorter than the register
(a CRC-64 tail under 8 bytes, a CRC-32C tail under 4), the register's low part that lies beyond the message is
shifted past the matrix and XORed in after it. The data term is formed in P2, so the loop holds only the shift,
the matrix and one XOR.

The scrambler and descrambler are unrolled over 128 bits with their 58-bit line history as the state. The Gold
engine keeps the two 31-bit m-sequence registers at the next position. A start step reaches position 1600 from
``c_init`` through a fixed 31x31 matrix, and every step advances both registers by 128 through fixed matrices.

Permutation network
-------------------

The network is an inverse butterfly (stages 0 to 7, pair distances 1 to 128) followed by a butterfly (stages 8 to
15, distances 128 to 1), so every permutation of 256 bits can be set up. A pattern is 2,048 switch bits, the eight
macro words side by side, and macro ``m`` drives stages ``2m`` and ``2m+1``. An operation without a permutation
passes every switch straight and reads no pattern macro.

Tables and their ports
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - table
     - macros
     - read by
     - written by
   * - profile
     - 4 x ``fakeram_256x64``, macro ``k`` holds lanes ``4k`` to ``4k+3``
     - profile and syndrome operations in P1, AXI
     - AXI
   * - context
     - 4 x ``fakeregfile_64x64`` (two-port), macro ``k`` holds lanes ``4k`` to ``4k+3``
     - syndrome steps in P1
     - syndrome operations at edge 5
   * - stream
     - 2 x ``fakeram_256x64``, each with all 256 states
     - continue operations in P1
     - every stream operation at edge 5
   * - pattern
     - 8 x ``fakeram7_64x256``
     - permuting operations, macros 0 to 3 at edge 4 and 4 to 7 at edge 5, AXI
     - AXI

The profile and pattern macros are single-port, and operations and the AXI port both use them. An AXI access waits
in the core for a cycle in which no operation reads that macro, and ends with SLVERR after 64 core cycles without
one, leaving the table unchanged. A sustained workload therefore never hangs the in-order AXI bus. Register
accesses never wait. The context and stream tables have no AXI access.

The shipped simulation models of the three macro types cannot be used (one ORs each write into the old word, one
has the wrong ports and one is missing), so the project has its own models of all three. A macro's read data is
used only in the cycle after its read, since the macros give no defined output at other times.

AXI side
--------

``gfu_axi`` runs on ``axi_clk`` and holds the AXI4-Lite slave and a staging word of eight 32-bit pieces. Table
words are wider than the bus, so AXI writes fill the staging word and the write to the last piece of a macro word
commits it. ``gfu_regs`` runs on ``clk`` and holds the registers, the table-access sequencing and the time-out
counter. The two sides talk by a four-phase level handshake (request from the AXI side, acknowledge from the core
side) without synchronizers, since the clocks are synchronous and every path between them is timed at the core
period.

``gfu_regs`` copies the request (write flag, address, and the polynomial bytes of the write data and strobes) into
``clk`` registers at the edge where it first sees it, and decodes only the copy. The address decode, the polynomial
read and the response select therefore start from ``clk`` registers and get a whole core cycle, and the ``axi_clk``
request registers reach only the copy and the handshake state. A POLY write and the first try at a table macro
happen in the cycle after the copy, so the copy delays neither, but a register read answers one ``axi_clk`` cycle
later than it would without it, because its acknowledge then misses an ``axi_clk`` edge. With the macro free, an
access takes:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - access
     - ``clk`` cycles from acceptance to BVALID or RVALID
     - ``axi_clk`` cycles
   * - staging write
     - 2
     - 1
   * - ID, STATUS or POLY read, POLY write, SLVERR for the address
     - 6
     - 3
   * - table commit
     - 6
     - 3
   * - table read
     - 8
     - 4

A table read takes one more ``axi_clk`` cycle (two ``clk`` cycles) than a commit. The 32-bit piece of a pattern
word is selected from the macro outputs in the cycle after the read and registered beside the towers, and the
register block takes it in the next cycle, because selecting it and carrying it to the AXI block in one cycle
missed setup at placement. A profile piece is taken in the cycle after its read, and its response waits the same
cycle, so both tables answer alike.

Clocks, resets and test modes
=============================

``clk`` runs at 1.06 GHz (943.4 ps) and ``axi_clk`` at 530 MHz (1886.8 ps), and ``axi_clk`` rises with every other
rising edge of ``clk``. Both enter at the west edge. Paths between the domains are single-cycle paths at the core
period and no crossing logic is used. The AXI ports are timed against ``axi_clk`` at the block boundary.

Both resets are synchronous and active low, and a port accepts nothing while the logic behind it is in reset,
apart from the one AXI transfer that the interface document's Resets section allows at the start of ``rst_n``.

- ``rst_n`` abandons every operation in flight. It clears the pipeline valid bits, the forwarding state, the
  live-value table and the time-out counter, and sets the polynomial registers to their values after ``rst_n``
  (interface document, Address map). Contexts and stream states are undefined
  after it, and software restarts each with a start or seed step.
- ``axi_rst_n`` clears the AXI slave and the staging word. Operations go on undisturbed.
- The profile and pattern tables keep their contents through either reset.
- Each side of the handshake clears its half while either reset is asserted, so a reset of one side alone can
  neither replay nor invent a transfer.
- The core reset is stretched by one ``clk`` cycle (``rst_n`` combined with a copy delayed by one cycle) before the
  AXI side sees it. A one-cycle ``rst_n`` pulse between two ``axi_clk`` edges would otherwise clear the core's
  acknowledge unseen by the AXI side, and the core would then carry out the still-raised request a second time.
- The core's half of the handshake and the table-access sequencer in ``gfu_regs`` take the same stretched reset.
  After a one-cycle pulse the AXI side may drop its request only at the ``clk`` edge after the pulse, and a core
  half on the bare ``rst_n`` would already be out of reset at that edge and take the request again.
- The AXI readies take the stretched reset flop's D input as well as its output, so they close at an ``axi_clk``
  edge at which ``rst_n`` is sampled 0. The output alone reaches the AXI side one ``axi_clk`` edge late, and a
  transfer would then be taken a whole ``axi_clk`` cycle into the reset. The ready flops take ``rst_n`` within the
  core cycle under the west budget, as the other control flops do.
- ``axi_rst_n`` clears the staging word at its ``axi_clk`` edge, and the core's half follows at the next ``clk``
  edge. A table access still waiting in ``gfu_regs`` at that edge is held off there, or a commit would write the
  cleared word under the copied write flag.
- ``gfu_regs`` copies a request at the third ``clk`` edge after its acceptance on the AXI port (for a read accepted
  with a write, after the write's B handshake) and tries the macro at the 64 consecutive edges from the fourth.
  This fixes the time-out window that the interface document gives.

``rst_n`` reaches every control flop in the cycle in which it is sampled. It cannot be registered first, because
an operation in P5 at that edge would then still leave a valid result.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. Every
flop is a scan flop, in 8 chains within 10% of each other, with a lockup latch wherever a chain passes from one
clock to the other. The chains are stitched by location after the first global placement, so the RTL leaves
``scan_in`` unread and ties ``scan_out`` to 0. Each chain begins and ends at the ``axi_clk`` flop nearest its pins,
because the functional constraints give the scan pins the south edge's budget against ``axi_clk``. B0 stitches A0's
chains flop for flop, so that both outlines keep one netlist. The macros are not scanned, and their contents are
undefined after a shift, since their enables come from flops that the shift sets at random.

Every data register group without reset is clocked through a ``gfu_clock_gate`` enabled by its stage's valid, from
a local copy of the valid flop, with ``scan_en`` on the gate's test enable. Lanes gate per lane. Wide groups (table
data, permute stages, output registers) gate per 64-bit quarter, which is one lane group. Control registers (valid
bits, live-value table, polynomial registers, AXI state) are plain flops with synchronous reset.

Floorplan
=========

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 18 12 14

   * - macro
     - use
     - count
     - size (um)
     - area (um2)
     - total (um2)
   * - ``fakeram_256x64``
     - profile 4, stream 2
     - 6
     - 16.72 x 42.0
     - 702.2
     - 4,213
   * - ``fakeregfile_64x64``
     - context
     - 4
     - 8.36 x 28.0
     - 234.1
     - 936
   * - ``fakeram7_64x256``
     - pattern
     - 8
     - 33.25 x 46.8
     - 1,556.1
     - 12,449
   * - all
     -
     - 18
     -
     -
     - 17,599

We expect 6,000 to 8,000 um2 of standard cells at 50,000 cells, so we size with 7,000 um2 and fix the outline from
the measured netlist at RTL freeze:

- A0 core area = (17,600 + 7,000) / 0.42 = 58,570 um2. At a width of 1.6 times the height this is 306 x 191 um.
- B0 keeps the height and reaches 48% by narrowing, (17,600 + 7,000) / (0.48 x 191.3) = 268 um, so the east strip
  is 38 um wide.
- In general the B0 width is 1.708 x sqrt(17,600 + C) um for C um2 of cells. It is 262 um at 6,000 um2 and 257 um
  at 5,000 um2, so the span common to both outlines is set at RTL freeze to the B0 width less 6 um (262 um at the
  sizing above), not to a fixed figure.

Bands
-----

The die is cut into three horizontal bands that follow the data flow from the north pins down to the tables and
the network, and back up to the output registers.

::

   y=191 +------------------------------------------------------------------+-----------+
         | north pins: a, b and result bits of lane 0 ... lane 15           |           |
         | lane band: P0 and P6 registers under the pins, lanes 0 to 15     | A0 only   |
   y=143 +------------------------------------------------------------------+ east strip|
   west  | table row: [PRF0|ch|CTX0] [PRF1|ch|CTX1] [PRF2|ch|CTX2] [PRF3|..]| with the  |
   pins  | one lane group per 65.5 um, P2 bank in each channel              | bypass    |
   y=96  +------------------------------------------------------------------+ registers |
         | STS0 | stream  | PAT0|chA|PAT1 | PAT4|chB|PAT5 | AXI and         |           |
         | STS1 | engines | PAT2|chA|PAT3 | PAT6|chB|PAT7 | regs            |           |
         |      |         |   tower A     |   tower B     |                 |           |
   y=0   +------------------------------------------------------------------+-----------+
   x=    0     23        36              131             230               262         306
                  south AXI and scan pins at x <= 262

- The lane band holds the 16 lanes in columns of 16.4 um (262 / 16), each under its own 48 pins, with the P0 and
  P6 registers next to the pins. It is about 48 um tall, one clock-tree tile row.
- The table row holds, for each lane group, a profile macro and a context macro facing a channel that holds the
  group's P2 registers, forward mux and reduction-row copy, right under its four lanes. Its 42 um macros fit the
  row's 48 um.
- The south band holds the two towers of pattern macros. In each tower row a mirrored and an unmirrored macro face
  a channel about 28 um wide, so each macro's 256 control pins run a few microns to their stages. The towers are
  94.5 um wide each (33.25 + 28 + 33.25) and two macro rows (93.6 um) tall. Data leaves tower A's P4 register and
  hops about 95 um east into channel B.
- The stream-state pair is stacked at the west end of the south band, one macro above the other with their pins
  facing east, under lanes 0 to 7, which carry the CRC data. The stream engines sit in the column beside it, or at
  the west end of the table row if that corner is too dense.
- The AXI block and the register block sit at the east end of the south band, above their pins.
- A0 alone has the east strip, which holds the bypass registers beside the east pins. In B0 they sit in the 6 um
  between the common span and the east edge, and spill into the east ends of the three bands where needed.

Channel sizes
-------------

- Each pattern macro has 521 signal pins on one 46.8 um edge (256 read data, 256 write data, 6 address, enable,
  write enable and clock), about 11 per micron against 21 M4 tracks per micron.
- A channel faces four macros, so it takes 2,084 macro pins, the 1,024 switches of its eight stages (2,048 two-way
  selects), the P4 or P5 register and its gates, and the hold padding on the macro inputs. That is 600 to 880 um2
  of cells in about 28 x 94 um, about a third of its area, with the rest left to the pin escape.
- The staged AXI write word is routed once per tower and serves its four macros.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - ports
     - pins
     - placement
   * - north
     - ``rf_src_a``, ``rf_src_b``, ``rf_result``, ``rf_result_valid``
     - 769
     - lane 0 at the west end, each lane's column holding ``a``, ``b`` and result bit by bit, on M5 and M7, about
       0.34 um apart, ``rf_result_valid`` between lanes 7 and 8, all at x within the common span
   * - west
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``disp_*``
     - 43
     - resets and clocks about mid-height, then ``disp_valid`` and the other dispatch pins upward in port order,
       on M4 and M6
   * - east
     - ``ls_byp_data``, ``ls_byp_valid``
     - 257
     - bit 0 at the south end up to bit 255, then ``ls_byp_valid``, spread over the height on M4 and M6, about
       0.72 um apart
   * - south
     - ``s_axi_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 137
     - AXI pins under the AXI block, scan pins spread along the edge, all at x within the common span, on M5 and
       M7

``disp_valid`` enables the P0 capture of all 16 lanes. It enters just above the clocks, the lowest of the
dispatch pins, and its path to lane 15's gate is timed like any west input.

Macro placement
---------------

- Macros are placed R0 or MY (MX and R180 allowed), never turned, with their pins toward their channel. The
  macros' pins all lie on one edge on M4.
- Each tower channel lies inside one clock-tree tile column (see Clock tree): channel A in column 1, channel B in
  column 2. At the 262 um span that puts tower A at about x = 36 to 131 um and tower B at about 135 to 230 um.

B0 variant
----------

- The netlist, constraints and targets are those of A0.
- B0 loses the east strip. The lane band, table row and south band lie inside the common span in both outlines, so
  every macro keeps its place, and the placement and clock tree are redone.
- North, west and south pins keep their position and layer. East pins keep their order and layer and move with
  the edge.
- A pin comparison against A0 shows no move on the three kept edges.

Fast grade
----------

The fast grade is B0 closed again at 1.2 GHz, for SoCs whose DSP core runs at that clock. It is signed off as its
own level, ``arras_gfu_b0_fast``, by ``signoff/arras_gfu_b0_fast.toml``, and is a drop-in for B0.

- The RTL, function, latency (7 cycles) and throughput (one operation a cycle) are release 1.0's, and the bench
  runs unchanged at the grade's period.
- The outline is B0's (269.676 x 192.510 um), with B0's pins on every edge in place, layer and order.
- Synthesis runs again at the new period. Placement, clock tree, grid and routing are redone inside that outline.
- The modes, clock names and port prefixes are those of A0 and B0.

The targets follow from B0's. The register file, dispatch, the load-store slot and the AXI fabric run at the same
faster clocks, so each port budget keeps its share of the cycle, 833.3 / 943.4 of B0's, rounded up to a tenth of
a picosecond. The insertion and skew caps stay in picoseconds, since they match the register file and the other
slots. The macro power for the drop scales with frequency, 1200 / 1060 of B0's, rounded up to a hundredth of a
milliwatt.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - B0
     - fast grade
     - derivation
   * - ``clk``
     - 943.4 ps
     - 833.3 ps
     - 1.2 GHz at SS
   * - ``axi_clk``
     - 1,886.8 ps
     - 1,666.6 ps
     - half the core clock, edge-aligned
   * - scan shift
     - 10 ns
     - 10 ns
     - unchanged
   * - uncertainty
     - 28 ps setup, 8 ps hold
     - same
     - unchanged
   * - north input, output
     - 425, 380 ps
     - 375.5, 335.7 ps
     - 375.40 and 335.65 rounded up
   * - west input
     - 470 ps
     - 415.2 ps
     - 415.15 rounded up
   * - east output
     - 520 ps
     - 459.4 ps
     - 459.31 rounded up
   * - south, each way, in ``func``
     - 750 ps
     - 662.5 ps
     - 662.47 rounded up
   * - port registers from the mean arrival
     - 47.2 ps
     - 41.66 ps
     - 5% of the period
   * - insertion, skew
     - 350, 80 ps
     - 350, 80 ps
     - unchanged
   * - SLVT share
     - 35%
     - 35%
     - unchanged
   * - macro power for the drop
     - 2.0 mW single-port, 1.2 mW two-port
     - 2.27 mW, 1.36 mW
     - 2.264 and 1.358 rounded up
   * - static drop
     - 2% per rail
     - 2% per rail, aim 13.0 mV
     - 14.0 mV at 0.7 V

The usable cycle inside a tile becomes (833.3 - 28) / 1.05 = 767 ps, and 707 ps between tiles. Every path of the
timing budget below still fits. The tightest are the syndrome loop (650 ps estimated, 117 ps to spare) and lane
15's path to P4 (590 ps between tiles, 117 ps to spare).

The constraints stay one file a mode. ``constraints/func.sdc`` takes the core period and the five port budgets
from variables of the environment (``CLOCK_PERIOD_PS``, ``NORTH_INPUT_PS``, ``NORTH_OUTPUT_PS``,
``WEST_INPUT_PS``, ``EAST_OUTPUT_PS``, ``SOUTH_BUDGET_PS``), which ``flow/config.mk`` sets for each grade and each
sign-off configuration sets for its ``func`` mode.

ECO 1 on B0
-----------

ECO 1 is a late functional change, made on B0's routed layout as released. Drivers read STATUS to watch table
time-outs, and until now only ``rst_n`` cleared the count, which also abandons every operation in flight. In B0
after ECO 1 a write to STATUS with ``s_axi_wstrb[1]`` set clears the count, and the ID reads 0x47465502 instead of
0x47465501, so that software can tell the parts apart. A0 and the fast grade keep release 1.1's function and
layouts. The interface document gives the rules in its section STATUS write (B0 after ECO 1), and how the write
meets time-outs and resets in its sections Where requests meet and Resets.

The frozen design is not touched. Its RTL, constraints and scripts stay as they are, so make still builds B0's
database as released. The change is kept in ``eco/eco1`` as three patches, to ``gfu_regs.sv``, to the reference
model and to the bench, and make applies them in order to a copy under the build folder (``make eco-source
VARIANT=b0_eco1``). The ECO's design description, ``design_b0_eco1.json``, names that copy, so synthesis, the
bench and the model's tests of the ECO all read the patched sources.

B0 after ECO 1 is the level ``arras_gfu_b0_eco1``, configured by ``signoff/arras_gfu_b0_eco1.toml``.

- It includes B0's locked limits and carries B0's die-area goal itself (at most 51,916 um2). B0's configuration
  can't be included, because its ``[frozen]`` table against A0 and its files would clash with the ECO's own.
- Its ``[frozen]`` table holds ports, pins, pin order, outline, placement and clock tree to B0's final layout. The
  patch removes and resizes no cell, so nothing is excepted. The filler needs no entry, since the placement check
  does not count it.
- Its goals on ``cells_added``, ``cells_removed`` and ``nets_rerouted`` give the patch's size, derived below.

The count's clear and its increment never fall on one edge. A time-out raises the count one ``clk`` cycle after
its access ends, before its SLVERR response, and a clear lands between the STATUS write's acceptance and its B
response. Each thus falls inside its own transaction, and one transaction is served at a time. The RTL still gives
the clear priority, and an immediate assertion in the patched ``gfu_regs.sv`` fails if both come at one edge. The
assertion sits in the RTL because the bench may not look inside the design, and the gate-level runs have no such
scope.

ECO 1 stage
-----------

``make eco VARIANT=b0_eco1`` builds the ECO's layout from B0's final database in five steps:

1. Changed registers. The patched RTL is synthesized with B0's synthesis settings. An equivalence points search
   between the released synthesis and this one, with registers paired by name, lists 11 changed registers, all in
   ``u_regs``: ``ack_rdata[0]``, ``ack_rdata[1]``, ``ack_error`` and ``timeouts[7:0]``. Nothing else differs. The
   patched netlist also differs from the released one far from ``u_regs`` (in the stream unit's paths, and by 143
   cells overall), so the ECO uses it only to find the changed registers and to check the patch.
2. Patch at the register inputs (``eco/eco1/patch.txt``, ``scripts/eco_netlist.py``). Every gate and net of
   B0's old cones stays. A few new gates go between each changed register's old D net and its D pin, and take
   the old D net and nets that the routed netlist already carries. The patch names these nets by their
   function of the request and state registers, and the script finds each one by simulating every combination
   of its registers. The script then checks that the set of patched registers is the set of changed ones, writes
   the edited netlist, and the equivalence checker proves it equal to the patched RTL. A wrong patch stops the
   stage there, before anything is placed. Of several nets with a term's function, a gate's output is taken
   before a register's own, so that no register's own paths slow down, then a net of the old cones, then the
   strongest driver.
3. Placement (``flow/eco.tcl``, ``scripts/eco_sites.py``). B0's final database has filler in every free site, so
   all of it is removed first. Each new cell starts at the median of the cells that drive its inputs and, counted
   three times, the cells that its output drives. A new cell whose output net spans more than 50 um takes its x2
   version. Each new cell then goes to the nearby free sites, within 8 um, where the fewest M2 tracks over it are
   taken by held wires, with 2 free sites on either side. Every other cell is locked during legalization, so no
   cell of B0 moves.
4. Routing (``flow/eco_route.tcl``, ``scripts/eco_splice.py``). In a session from the DEF, every other wired net
   becomes special wiring with its exact shapes, and temporary blockages keep the clock trunks' double spacing. The
   changed nets are routed on M2 to M5, below the trunks on M6 and M7. Their wiring is spliced into the edited DEF,
   whose other lines stay byte for byte, and the script checks that no held net changed.
5. Finish (``flow/eco_finish.tcl``). The fill goes back, and the GDS and the hand-off views follow.

Every net outside the patch keeps its wiring because the router, left to itself, also moves neighbouring wires and
clock trunks, and B0 has little hold margin at FF. A moved trunk would shift clock arrivals far from ``u_regs``.

The old D net already carries each register's reset and hold terms, so each patch only masks or forces it:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - register
     - new D
     - cells
   * - ``timeouts[i]``
     - old D and not (REQUEST and STATUS and write and ``request_strobes[1]``)
     - one NAND4 of the four terms, shared, and an AND2 for each of the 8 bits
   * - ``ack_error``
     - old D and (not STATUS or not write or a table state)
     - one OA31
   * - ``ack_rdata[0]``
     - old D and (not ID or write or a table state)
     - one OA31
   * - ``ack_rdata[1]``
     - old D or (ID and read and not a table state)
     - one OR2

The table states (TABLE, TABLE_DATA, TABLE_PIECE) load their own response, so the response terms leave them
alone, and each new D equals the patched synthesis's D in every state, reachable or not. The terms are nine nets
of the routed netlist: REQUEST, STATUS, ``request_strobes[1]``, the table states, write, not write, not ID, not
STATUS, and the ID read term of the read multiplexer. None of them is on the ``rst_n`` tree. We derive the goals
from this patch before any layout run, counted as sign-off counts them:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - goal
     - max
     - from
   * - ``cells_added``
     - 12
     - 8 AND2x2, 2 OA31x2, 1 NAND4xp75 and 1 OR2x2
   * - ``cells_removed``
     - 0
     - every old gate stays
   * - ``nets_rerouted``
     - 32
     - 12 new nets, the 11 old D nets (each loses its D pin and gains a new cell's input) and the 9 term nets
       (each gains loads); no net is deleted
   * - ``die_area_um2``
     - 51,916
     - B0's goal, carried by the ECO's configuration

The ECO script prints the same three counts (``build/arras_gfu_b0_eco1/eco/netlist.txt``). The goals leave no
margin, so any repair cell or any extra rerouted net shows as a miss.

The layout of B0 after ECO 1 is made on B0's layout with spares. Its timing is the flow's own, on extracted wires,
and B0's final layout is timed the same way (both built at the commit that the README names for the current
figures):

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - item
     - B0 after ECO 1
     - B0's final layout
   * - cells added and removed
     - 12 and 0
     -
   * - nets created, and old nets with a pin gained or lost
     - 12 and 20
     -
   * - filler removed and put back
     - 714,247
     -
   * - nets routed
     - 32 of 32, 728.1 um
     -
   * - nets held as special wiring
     - 60,930, none changed
     -
   * - router violations
     - 0
     -
   * - wiring faults, rule and antenna violations after fill
     - 0, 0 and 0
     -
   * - setup at SS, whole design
     - +60.0 ps
     - +63.0 ps
   * - ``rst_n`` paths at SS
     - +202.6 ps
     - +202.6 ps
   * - hold at FF, whole design
     - +8.1 ps
     - +8.1 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 257.5 to 301.8 ps, 44.3 ps
     - the same

The ID terms of the read multiplexer now also reach the new cells beside ``ack_rdata[0]`` and ``[1]``, so the
unchanged ID bits of ``ack_rdata`` lose up to 72.5 ps of setup and keep more than +157 ps. Run e04 lists every
endpoint outside the changed registers that moved by more than 3 ps, with its cause, and the slack through each old
net that gains a load. Run e03 records the first layout of this patch, whose terms on register outputs were
replaced.

Release 1.2 made ECO 1 by copying the patched synthesis's cones of the changed registers (runs e01, e02 and s13 to
s15). That patch added 53 cells, removed 43 and changed 213 nets, so it missed the goal of 170 nets, and it moved
the worst setup path onto the ``rst_n`` tree (+51.0 ps in sign-off). The patch at the register inputs replaced it.

Spare cells
-----------

From release 1.4, B0 and the fast grade carry spare cells in their base, so that a change found after the base
masks are made can be made in the metal layers alone. Spare cells are the one kind of cell that serves no function
of the release: their inputs are tied, their outputs are open, and no path of the design passes through them. They
are there for a later change, and each one is dont_touch, so that no repair or resizing of the flow uses or removes
them.

The stage (``make spares``, run for B0 and the fast grade after global placement, ``flow/spares.tcl`` and
``scripts/spare_plan.py``) finds the registers and the macro channels in the placed database by query, and places
two kinds of set.

- A general set of 12 gates and its own two tie cells (14 cells): XOR2x2, NAND2x2, NOR2x2, AO22x2, AND4x2, OR4x2,
  AO21x2, OA21x2, AND2x2, OR2x2, BUFx2 and INVx2, with TIELOx1 and TIEHIx1. The x2 drive carries a run of about
  20 um. These are the gates that ECO 1's patch and patches of its kind (masking or forcing a register's input, an
  extra decode term) are made of.
- A register-width set of 18 gates and its two tie cells (20 cells): 8 AND2x2 and 8 OR2x2, with a BUFx2 and an
  INVx2, for a patch across an 8-bit field (ECO 1 needed 8 AND2 at ``timeouts[7:0]``). One sits at the median of
  each bank that software sees or that holds control state: the register block's request, response and count
  registers, the POLY registers and the dispatch decode, each median taken over the bank's registers outside the
  macro channels.

No spare flop is placed. A dont_touch flop stops the tree builder, and a clocked one would add sinks to the
insertion and skew budget of ``clk``, whose insertion is close to its aim of 300 ps.

The general sets sit on a staggered grid. A staggered grid of pitch p leaves no point farther than p/2 (Manhattan)
from a grid point, so a reach of 20 um, less 4 um kept for a set's own spread and its legalization, gives a pitch of
2 x 16 = 32 um. A grid point is used only where a register outside the channels lies within 16 um of it. The
control logic (register block and AXI slave, dispatch, stream engines, result select) gets a second grid at 16 um,
used where a point reaches at least 24 control registers that no set is near yet. A register still beyond 16 um,
beside a macro or a channel mouth, gets a set of its own (completion sets). No set goes inside a macro channel (the
gaps of at most 30 um between macros whose pin edges face): a change deep in a channel needs the base layers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item (from the stage's log)
     - B0
     - fast grade
   * - registers, of them in the channels, in the control units
     - 6,762, 1,184, 1,576
     - 6,762, 995, 1,563
   * - general sets on the grid, the control grid, completion
     - 62, 8, 13 (83)
     - 66, 11, 15 (92)
   * - register-width sets
     - 5
     - 5
   * - cells, area
     - 1,262, 126.7 um2 (0.27% of the 50,921.7 um2 core)
     - 1,388, 139.5 um2 (0.29%)
   * - farthest register outside the channels from a complete general set
     - 16.0 um
     - 16.0 um
   * - farthest register in a channel from a set
     - 67.1 um
     - 52.4 um

A register inside a channel can thus be up to 67.1 um from the nearest set (B0), beyond the x2 gates' reach:
a change there needs the base layers.

Spare pin access. ASAP7's input pins are on M1 and are reached from M2, and a cell under held M2 wiring can't be
reached in a metal-only change whatever its top layer (run e01). The stage therefore puts M2 blockages over every
spare input pin's column (4,772 blockages over 2,660 tied inputs in B0), apart from the tie connection, which takes
a track 153 nm into the row. The blockages stand while the first detailed route runs, so that no other net takes
those tracks, and are released right after it (``flow/route.tcl``), before the router's repair passes. Kept through
the repairs, they left 1,131 router violations (corner spacing, end of line and shorts against the blockages), in
the first run of B0 with spares.

The project's own check, ``make spare-check`` (``scripts/check_spares.py``, run by ``make floorplan-check`` on the
levels with spares), measures on the final layout the largest distance from a register outside the channels to a
complete general set, the count of each kind of set and of each set's cells, and the free M2 tracks over each
spare's inputs. It fails above 20 um, on an incomplete set, and on an input pin with no free M2 track. It was seen
to fail with one set left out (``make spare-check VARIANT=b0 SPARE_CHECK_DROP=general36``: 15 registers beyond
20 um). ``make spare-map`` draws the sets over the layout:

.. image:: spare_map_b0.png

ECO 1 in metal only
-------------------

ECO 1 was made before B0's base masks, so it still changes the base layers, on an unmoved placement, and takes no
spare. On the base with spares, its script runs unchanged: its new cells go to free sites, never a spare's, and
its terms are never found on a spare's nets, since those are tie nets. Had it been needed in metal only, the count
bank's register-width set (8 AND2x2) and a general set's OR4x2 would have covered the time-out count, and two
general sets' OA21 and OR2 gates, with a changed term, the response registers.

ECO 2 in metal only
-------------------

ECO 2 makes POLY 0 reset to 0x001D100B (the low terms of the GF(2^8) polynomial x^8+x^4+x^3+x^2+1 in bits 23 to
16, and of the GF(2^16) polynomial x^16+x^12+x^3+x+1 in bits 15 to 0) and moves the ID to 0x47465503. POLY 1 to 7
still reset to 0, POLY 0 keeps its value under ``axi_rst_n`` alone, and a byte-strobed write merges with the new
reset value. The interface document gives the rules by release. It is made on the routed layout of B0 after ECO 1
as a change of the metal layers alone, with the base layers frozen: the level ``arras_gfu_b0_eco2``, configured by
``signoff/arras_gfu_b0_eco2.toml``. ``eco/eco2`` holds its RTL, model and bench patches, which make applies after
ECO 1's, and its gate-level patch ``eco/eco2/patch.txt``.

The POLY registers reset synchronously, so each register's old D net is 0 while ``rst_n`` is low. An OR2 of the
old D net and the asserted reset (the inverse of ``rst_n``) sets a bit and leaves every other case as it was. The
bits of 0x001D100B that are 1 are 0, 1, 3, 12, 16, 18, 19 and 20: eight OR2 gates, all taken from the
register-width set beside the POLY registers (``spare_wide3``), as the nearest unused spare of the master.
The ID needs no spare: ECO 1's gate for ID bit 0 keeps the released D net on its B1 pin, which gives 1 on an ID
read, so ``ack_rdata[0]`` takes that net again and ECO 1's gate is left without a load.

The asserted reset is taken from a net of the ``rst_n`` tree that already carries it, found by function, and
never from the branch that feeds the pattern macros, which holds B0's worst setup path (``rst_n`` to
``u_permute.g_macro[7]``). The script chose ``net2032``, a buffer output of the tree with 28 loads, 5 um from the
patched registers. It only gains the eight OR2 inputs, so it keeps its wiring and gets a branch from the new pins to
its nearest old pin that the router can reach. The nearest, an OR4 input (``_072142_/D``), has no access point
with the other nets' wiring held, so the branch ends at the next, ``_072148_/B``, 4.4 um from the new pins.

The tree from the ``rst_n`` port runs through two inverters to ``net4779``, a buffered copy of the pin. The
pattern-macro branch leaves there through the AND3 gate ``_077811_`` into the macros' address and enable logic.
The inverter ``_052834_`` gives the asserted reset, ``_011862_``, and ``net2032`` lies five levels below it
(``rebuffer5279``, ``rebuffer8190``, ``rebuffer8195``, ``rebuffer8199`` and ``rebuffer2032``), so the eight new
loads slow only the last of those buffers and leave the arrival at the pattern macros as it was. The design review
(row SP-3) gives the slack of the ``rst_n`` paths before and after.

The goals were derived from the patch before the first routing run, counted as sign-off counts them:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - goal
     - max
     - from
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
     - the eight gates are spares, taken where they stand; no tie cell is added
   * - ``nets_rerouted``
     - 20
     - 8 new nets (the OR2 outputs to the D pins); the 8 old D nets, which lose their D pin and gain an OR2 input;
       ``net2032``, which gains the 8 OR2 B inputs; the tie net ``spare_wide3_high``, which loses the 16 OR2
       inputs; ECO 1's ``eco1_net_id_bit_0``, which loses ``ack_rdata[0]``; and the B1 net of ECO 1's ID gate,
       which gains it
   * - ``die_area_um2``
     - 51,916
     - B0's goal

The ECO stage takes each spare out of its tie nets and clears its dont_touch before editing it (the stage log
prints each one), keeps fill and placement, and proves the edited netlist equal to the patched RTL before
routing. The proof runs without the patched synthesis's stages as search hints: with them it was undecided after
about 9 minutes, without them it proved equal in under 2 minutes. Only the 20 nets are routed, with every other
net held as special wiring; a net that only gains pins keeps its old wiring and gets a branch, because routing it
again whole changes its delay to every old load. Top layers M3, M4 and M5 are tried in turn, and the lowest that
routes is kept.

An old net that loses a pin is cut at that pin instead of being routed again. The vias and wire pieces on the lost
pin go, then any via or patch left with nothing on one side, because a via's enclosure alone is below the minimum
area. The wire that reached the pin stays, hanging from the rest of the net. It is a whole routed piece, so it
meets the minimum area, and the driver's diffusion protects it for antennas. A net that also gains a pin gets a
branch from the new pin to its kept wiring, and a net whose cut would leave no wiring is routed whole (on the
present base none is). The tie net ``spare_wide3_high`` and ECO 1's ``eco1_net_id_bit_0``, which
only lose pins, are cut and not routed at all. A first trial that also removed the wire reaching each pin left a
via without its lower wire on the old D net of bit 3, whose stub ran on M4, and removing that via changed V3 and
M4 as well.

The new routes and branches run on M2 and M3 and reach the cell pins through V1 and V2. The cuts remove V1 and V2
vias on the lost pins and M2 pieces that lay on a pin's M2 shape. So ECO 2 changes M1, V1, M2, V2 and M3. M1
changes only through the enclosures of the V1 vias added and removed, each of which lies within the M1 shape of
the pin that it lands on, so the drawn M1 is the same. Sign-off's ``frozen`` check counts a via on both of its
metal layers, and so does ``make eco-layers``, which derives the unchanged layers piece by piece from the wiring
added and removed and lists the covered enclosures apart. The ``frozen`` table names every other metal and via
layer: V0, V3 to V9, M4 to M9 and Pad. A first closing run with M1 in that list failed on M1, with 19 changes
named by net, the five printed being new V1 vias.

Clock tree
==========

Both clocks enter the west edge at mid-height, and each is driven from its pin by a tree of the tree builder's
own. The builder uses ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers below ``BUFx16f`` roots and holds its skew to
40 ps. It estimates the clock wires as M5 wires (about 19 ohm/um), because the tree routes on M5 and above and
the platform's default prices every clock wire at 51 ohm/um. The root buffer of ``clk`` sits about 96 um in from
its pin.

- Clock nets that drive only clock buffers form the trunk. They route on M6 and M7 under a rule of double spacing
  at the normal width. We first asked for double width, but the platform's width tables hold none, and the router
  wrote the double-width trunks as plain tapers.
- The macros' clock pins stay sinks of the tree builder, beside the registers. Hung on the nearest register leaf
  nets after the tree instead, they came about 120 ps late and the skew rose to 155 ps.
- Every gated net gets a subtree of its own below its gate, so the gates sit inside the tree and their delay
  counts in the insertion.
- ``axi_clk`` has the smaller tree and arrived 48.7 ps ahead of ``clk``. Once the tree is built, ``BUFx4`` delay
  cells go in at the root of ``axi_clk`` until the two mean arrivals lie within 10 ps of each other. Two cells
  brought ``axi_clk`` to 4.9 ps behind ``clk``.
- In the fast grade, while the tree is built, each row end more than 5.4 um (half the strap pitch) beyond the last
  supply stack of either of its rails is blocked, and the blockages go once the tree stands. Beyond that stack
  a rail that stops at a macro's halo is fed from one side. With the spare cells in place the builder had put a
  ``BUFx12f`` leaf and its ``BUFx8`` driver 9.9 um beyond the last VSS stack, beside a permute macro, and VSS
  dropped 2.20% there (run s19). The base grade's trees put no buffer there and are built without the rule.

The routed A0 tree:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``clk``
     - ``axi_clk``
   * - flop clock pins
     - 6,315
     - 372
   * - macro clock pins
     - 22
     - 0
   * - clock gates
     - 106
     - 12
   * - tree buffers
     - 499
     - 89, and 2 delay cells
   * - buffer levels from root to register
     - 6 to 8
     - 6 to 7

Of the 588 tree buffers of both clocks, 109 are ``BUFx4``, 132 ``BUFx8``, 246 ``BUFx12f`` and 101 ``BUFx16f``.
The 243 trunk nets carry 7.8 mm of wire, 98% of it on M6 and M7, and the other 467 clock nets carry 12.4 mm on
M2 to M7.

Insertion and skew
------------------

``make clock-check`` measures the routed layout of a level. Each corner is timed in a session of its own with that
corner's libraries, on parasitics extracted from the routed wires with the platform's rules, and the functional
constraints are read with propagated clocks, so the 5% derates apply. Insertion is the late rising arrival at
every flop and macro clock pin, and skew is the spread of those arrivals within each clock. The check fails above
the caps of 350 ps and 80 ps, and reports the aims of 300 ps and 60 ps.

The layouts of run s27 meet both caps at every corner, and the skew meets its aim everywhere. The insertion aim is
met at TT and FF, and at SS it is missed on ``axi_clk`` in A0 (303.1 ps) and on both clocks in B0 and the two ECO
levels (``clk`` 301.8 ps, ``axi_clk`` 303.4 ps). The fast grade meets it (290.4 and 268.8 ps). The aim was set for
a designed trunk that was not built (Deviation from the plan). The macro clock pins arrive first and set the
minimum of ``clk``. The integration notes give each corner's figures in their section Insertion.

Gated nets
----------

Synthesis gives each enable one clock gate, placed among the registers that it drives. Every gated net is handed to
the tree builder, which builds a subtree for it and balances it against the ungated sinks, so a gated group that
spans the die arrives with the rest. The plan asked for a gate and an enable flop for each clock-tree tile that a
group covers. We did not build these copies: the review case behind that rule (DR-6) was a gated net left
unbalanced across the die, and the balanced subtrees remove it. The routed A0 tree had 68 of its 118 gated nets
reaching more than one tile of a 4 x 4 grid and still met both caps (292.1 ps and 48.2 ps at SS then). The clock
check on both outlines is the test of this choice.

Deviation from the plan
-----------------------

The plan had a designed trunk on M6 and M7 with a double-width rule, from the west pins to the centre of the common
span, feeding an H-tree of 16 taps, with the tree builder working only below the taps and each clock gate at its
tile's tap. None of this was built. The tree builder's own tree from the pins met both caps at every routed run, so
neither the designed trunk nor the H-tree was needed to meet them. At SS it misses the 300 ps aim by up to 3.4 ps
in A0 and B0 (Insertion and skew). The trunk rule is double spacing rather than double width, for the reason given above, and the
gates are placed among their registers rather than at taps.

B0 gets its own tree from the same settings.

Power grid
==========

Signals and clocks route on M1 to M7, and power uses M1, M2, M8 and M9. The grid is built by ``flow/pdn.tcl``.

- The M1 and M2 rails follow the standard-cell rows.
- M7 straps of 0.16 um run north-south in VDD and VSS pairs every 10.8 um, with a via stack to each rail of
  their net. In the table row the rows end at the macro halos, so one more strap of each net runs just
  outside every halo edge there, and no rail ends more than about 1 um from a strap of its net. These straps
  end 1 um beyond the halo's top and bottom, since the rails north and south of the table row run on to the
  regular straps (run s08).
- M8 (east-west) and M9 (north-south) carry power alone. Their straps are 1.68 um wide in pairs every 5.4 um,
  so they cover 62% of each layer and leave the deck's 1.0 um between wide straps of the two nets. M8 meets
  M9 and every M7 strap at each crossing.
- Each macro has its own grid: 0.12 um M5 straps across its M4 supply bars, every 8 um on the single-port
  macros and three a net 1.2 um apart on the register files, with a stack of at most six rows of cuts to every
  M8 strap that crosses it.
- Power takes at most 5% of the tracks of any layer from M3 to M7, and the floorplan check measures it.

Static drop is judged with the core's supply bumps as sources (16 um pads 50 um apart on each rail, VDD and
VSS bumps alternating every 25 um along x) at the sustained workload's power plus 2.0 mW for each single-port
macro and 1.2 mW for each two-port one, that is 14 x 2.0 + 4 x 1.2 = 32.8 mW for the 18 macros. The block is
one level, so the whole 2% is its own. Sign-off feeds each bump at three points on every M9 strap under it.

Where the drop went at the worst pin of each region, before and after the last grid change (run s04), is shown
below. The parts come from ``scripts/ir_paths.py``, which follows the least sum of current times resistance from a
bump to the pin through the grid that sign-off solved; the sum equals sign-off's drop at that pin.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - worst pin
     - s03 grid, drop and its largest parts (mV)
     - current grid (s04), drop and its largest parts (mV)
   * - VDD, context macros
     - 23.9: M9 and M8 straps 11.6, macro M4 bars and M5 straps 6.5, stacks from M5 to M8 5.1
     - 11.0: macro M4 bars and M5 straps 5.5, M9 and M8 straps 2.7, stacks 2.3
   * - VDD, table-row cells
     - 21.3: M1 and M2 rails 11.2, M9 and M8 straps 6.4, stacks from M2 to M7 3.6
     - 6.0: M9 and M8 straps 2.2, rails 2.2, stacks 1.3
   * - VSS, stream-state macros
     - 27.4: M9 and M8 straps 14.9, macro M4 bars and M5 straps 5.0, stacks 4.2
     - 12.3: M9 and M8 straps 6.0, stacks 2.5, M7 straps 1.1, macro bars and straps 1.9
   * - VSS, table-row cells
     - 19.2: M9 and M8 straps 7.8, rails 6.9, stacks 3.1
     - 6.7: M9 and M8 straps 2.1, rails 3.0, M7 straps 0.9

The whole-die worst is 11.0 mV on VDD (1.57%) and 12.3 mV on VSS (1.75%), against 14 mV (2% of the 0.7 V at
which sign-off takes the drop). The stream-state pair sits 35 um from the nearest VSS bump column, which is why
its M9 and M8 share stays the largest.

Timing budget
=============

The usable cycle for a path inside one tile is (943.4 - 28) / 1.05 = 872 ps, taking 28 ps of uncertainty and 5% of
derate on the path. A path between tiles also loses up to 60 ps of skew, which leaves 812 ps. The SRAM Liberty
files are typical only (0.7 V, 25 C), so sign-off derates the macros' delays and their setup and hold checks by
10%, and every figure that involves a macro is an estimate. A macro gives read data 218 ps after its clock, 240 ps
after the derate.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 12

   * - path (SS)
     - estimate (ps)
     - usable (ps)
     - margin (ps)
   * - syndrome loop, P3 through the forward mux, multiply, reduce and accumulate to P3
     - 650
     - 872
     - 222
   * - CRC-64 state loop, P3 through the shift, matrix and XOR to P3
     - 450
     - 872
     - 422
   * - pattern macro through eight stages to P4 or P5
     - 630
     - 872
     - 242
   * - lane 15's P3 register through the result select and stages 0 to 7 to P4 (about 260 um)
     - 590
     - 812
     - 222
   * - table macro through the context forward mux to its group's P2
     - 330
     - 872
     - 542
   * - group P2 controls to the P3 forward select
     - 250
     - 872
     - 622
   * - P5 in channel B to the farthest north and east output registers (about 315 um)
     - 400
     - 812
     - 412
   * - staging word to a profile macro's write data (about 310 um, ``axi_clk`` to ``clk``)
     - 380
     - 812
     - 432

Port paths keep what the neighbours leave of the cycle, after uncertainty and derate:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - port path
     - outside (ps)
     - inside (ps)
     - use
   * - north inputs to P0
     - 425
     - 467
     - registers under the pins
   * - north outputs from P6
     - 380
     - 510
     - registers under the pins
   * - west inputs to P0 and to every control flop
     - 470
     - 424
     - ``rst_n`` reaches lane 15 and the bypass valid flop (about 320 um) in about 340 ps, ``disp_valid`` reaches
       lane 15's P0 gate (about 260 um, with the gate's setup) in about 300 ps
   * - east outputs from P6
     - 520
     - 377
     - registers beside the pins
   * - south, each way on ``axi_clk``
     - 750
     - 1,056
     - AXI registers above the pins

Every macro input has a hold requirement of 50 ps in the library, 55 ps after the derate, plus 8 ps of hold
uncertainty, against about 25 ps of clock-to-output from a flop at FF. About 2,900 macro inputs are driven from
registers with little logic between, so we expected hold repair to add up to about 2,900 delay cells, most of
them in the tower channels. Measured, it is far less (run h01): the macro clock pins arrive about 20 ps ahead of
the flops, so only a few macro inputs miss hold, and the whole repair adds about 1,300 delay cells, mostly at
scan inputs of neighbouring flops and at inputs from the ports.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - quantity
     - value
     - against
   * - macro area
     - 17,599 um2
     - 18 macros
   * - A0 core at 7,000 um2 of cells
     - 306 x 191 um
     - 42%
   * - B0 core
     - 268 x 191 um
     - 48%
   * - common span
     - B0 width less 6 um (262 um)
     - north and south pins, bands
   * - north pin spacing
     - 0.34 um (769 pins in 262 um)
     - 7 M5 tracks
   * - pattern channel
     - 28 um, 2,084 pins, 600 to 880 um2
     - about a third filled
   * - usable cycle
     - 872 ps in a tile, 812 ps between tiles
     - 943.4 ps period
   * - worst loop margin
     - 222 ps
     - syndrome loop
   * - insertion and skew aims
     - 300 ps and 60 ps
     - caps of 350 ps and 80 ps
   * - IR drop aim
     - 8 mV
     - 12.6 mV
   * - macro power
     - 32.8 mW
     - IR analysis
   * - flops (estimate)
     - about 7,000, about 875 per scan chain
     - 8 chains within 10%

Verification
============

The reference model (``model/``) implements the interface document sequentially in Python, and its own tests check
it against published check values and independent computations. The self-checking top-level testbench is written
from the interface document, independently of the RTL, and compares every result with the model.

- Every run prints ``FIGURE latency_cycles N``, and the sustained workload also prints ``FIGURE ops_per_kcycle N``
  and gives the switching activity for power.
- Each reset is tested alone, in mid-traffic, and with an access in the first cycle after it ends, and a
  one-cycle ``rst_n`` pulse is tested on both ``axi_clk`` phases.
- The design review's rows each name the bench case or run that covers them.

Sign-off covers the level ``arras_gfu``. ``signoff/arras_gfu.toml`` signs off A0 and ``signoff/arras_gfu_b0.toml``
signs off B0, and both include the locked limits. The fast grade is the level ``arras_gfu_b0_fast``, signed off by
``signoff/arras_gfu_b0_fast.toml``, which includes its own locked limits and holds ports, pins, pin order and
outline to B0's routed layout. B0 after ECO 1 is the level ``arras_gfu_b0_eco1`` (section ECO 1 on B0), whose
bench adds the run ``+test=status_write``. The modes are ``func`` and ``shift``, with ``clk`` and
``axi_clk`` in both, at the kit's SS, TT and FF corners. The project's own models of the three macro types are
named there.

Risks
=====

- The syndrome loop. If it misses, the product and reduction become one XOR tree per bit, and the loop gets SLVT
  cells and a compact lane.
- The pattern channels. If global routing overflows at the channel mouths, the stage registers move to a strip
  along the towers' north side before anything else moves.
- Insertion across the die from a west pin. The tree builder's own tree met the caps on A0, and B0 is rebuilt
  and measured the same way.
- B0 area. If the stream corner is too dense at the frozen span, the stream engines move into the table row.
- ``disp_valid`` to the far lanes' P0 gates. If it misses, the lanes capture P0 ungated and gating starts at P1.
  That changes the lane's interface and gets the same review as any change of architecture.
