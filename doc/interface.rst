===================
Arras-GFU interface
===================

Arras-GFU accepts one operation per ``clk`` cycle from dispatch, with two 256-bit operands from the register file,
and puts its result on ``rf_result`` and ``ls_byp_data`` seven cycles later. Its tables and polynomial registers
are loaded over an AXI4-Lite port on ``axi_clk``. This document gives what is seen at every port and register,
and it is what the testbench and the reference model are written from.

Ports
=====

The module ``arras_gfu`` has these ports, in this order. Every input is sampled at the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 10 38

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 943.4 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - 1886.8 ps, rises with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, synchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - west
     - AXI reset, synchronous, active low
   * - ``rf_src_a``
     - in
     - 256
     - clk
     - north
     - operand ``a``
   * - ``rf_src_b``
     - in
     - 256
     - clk
     - north
     - operand ``b``
   * - ``rf_result``
     - out
     - 256
     - clk
     - north
     - result
   * - ``rf_result_valid``
     - out
     - 1
     - clk
     - north
     - result valid
   * - ``disp_valid``
     - in
     - 1
     - clk
     - west
     - an operation is on the dispatch ports
   * - ``disp_opcode``
     - in
     - 6
     - clk
     - west
     - operation (see Opcodes)
   * - ``disp_permute``
     - in
     - 1
     - clk
     - west
     - permute the result with pattern ``disp_pattern_idx``
   * - ``disp_poly_sel``
     - in
     - 3
     - clk
     - west
     - polynomial register 0 to 7
   * - ``disp_profile_idx``
     - in
     - 8
     - clk
     - west
     - profile set 0 to 255
   * - ``disp_context_idx``
     - in
     - 6
     - clk
     - west
     - syndrome context 0 to 63
   * - ``disp_stream_idx``
     - in
     - 8
     - clk
     - west
     - stream state 0 to 255
   * - ``disp_pattern_idx``
     - in
     - 6
     - clk
     - west
     - permutation pattern 0 to 63
   * - ``ls_byp_data``
     - out
     - 256
     - clk
     - east
     - same value as ``rf_result`` in the same cycle
   * - ``ls_byp_valid``
     - out
     - 1
     - clk
     - east
     - same as ``rf_result_valid``
   * - ``s_axi_awaddr``
     - in
     - 16
     - axi_clk
     - south
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - axi_clk
     - south
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - south
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - south
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - south
     - byte strobes, honoured
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - south
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - south
     - 00 OKAY, 10 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - south
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - south
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - axi_clk
     - south
     - ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - south
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - south
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - south
     - 00 OKAY, 10 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - south
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs, no function in functional mode
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs, not a functional output

Operation timing
================

- An operation is accepted at a ``clk`` edge at which ``disp_valid`` is 1 and ``rst_n`` is 1. Call that edge 1 of
  the operation, and the cycle before it, in which the operation was on the ports, cycle 0.
- Its result is on ``rf_result`` and ``ls_byp_data``, with ``rf_result_valid`` and ``ls_byp_valid`` at 1, for
  exactly the one cycle that follows edge 7, which is cycle 7.
- One operation can be accepted at every edge. Nothing stalls, and results leave in dispatch order.
- When ``rf_result_valid`` is 0, ``rf_result`` and ``ls_byp_data`` hold the last result. Before the first result
  after power-up they are undefined.
- Operand bits and index fields that an opcode does not use are ignored, such as ``b`` outside the CRC length
  and seed fields of a CRC operation.

.. list-table:: One operation with permutation, accepted at edge 1
   :header-rows: 1
   :widths: 20 80

   * - edge
     - what happens at it
   * - 1
     - operands and dispatch fields captured
   * - 2
     - profile, context and stream-state macros read, polynomial register sampled
   * - 4
     - function result registered, pattern macros 0 to 3 read
   * - 5
     - context or stream state written, stages 0 to 7 registered, pattern macros 4 to 7 read
   * - 6
     - stages 8 to 15 registered
   * - 7
     - result registered on both output ports, valid for the following cycle

Lanes, bytes and coefficients
-----------------------------

- Lane ``i`` (0 to 15) works on bits ``[16i+15:16i]`` of every 256-bit word.
- A GF(2^8) operation treats each lane as two independent bytes, the low byte ``[16i+7:16i]`` and the high byte
  ``[16i+15:16i+8]``. Byte ``j`` (0 to 31) of a word is bits ``[8j+7:8j]``.
- ``g`` is lane ``i``'s 16-bit word of profile set ``disp_profile_idx``. In GF(2^8) operations ``g[7:0]`` serves
  the low byte and ``g[15:8]`` the high byte.

Opcodes
=======

``c`` is ``disp_context_idx`` and ``s`` is ``disp_stream_idx``. ``*`` is the product in the field chosen by
``disp_poly_sel``. After the function, the result is permuted when ``disp_permute`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 12 22 42 24

   * - code
     - name
     - result before permutation
     - tables
   * - 0x00
     - MOVE
     - ``a``
     - none
   * - 0x01
     - GF16_MUL
     - ``a * b`` per lane
     - polynomial
   * - 0x02
     - GF8_MUL
     - ``a * b`` per byte
     - polynomial
   * - 0x03
     - GF16_MULP
     - ``a * g`` per lane
     - profile, polynomial
   * - 0x04
     - GF8_MULP
     - ``a * g`` per byte
     - profile, polynomial
   * - 0x05
     - GF16_MACP
     - ``(a * g) xor b`` per lane
     - profile, polynomial
   * - 0x06
     - GF8_MACP
     - ``(a * g) xor b`` per byte
     - profile, polynomial
   * - 0x08
     - GF16_SYN_START
     - ``S' = a``, context ``c`` set to ``S'``
     - context write
   * - 0x09
     - GF16_SYN
     - ``S' = (S * g) xor a`` per lane with ``S`` = context ``c``, context ``c`` set to ``S'``
     - context, profile, polynomial
   * - 0x0A
     - GF8_SYN_START
     - as 0x08
     - context write
   * - 0x0B
     - GF8_SYN
     - as 0x09 per byte
     - context, profile, polynomial
   * - 0x10, 0x11, 0x12
     - CRC16_START, _CONT, _SEED
     - CRC-16/T10-DIF
     - stream
   * - 0x14, 0x15, 0x16
     - CRC32C_START, _CONT, _SEED
     - CRC-32C
     - stream
   * - 0x18, 0x19, 0x1A
     - CRC64_START, _CONT, _SEED
     - CRC-64/NVME
     - stream
   * - 0x20, 0x21
     - SCR_SEED, SCR_CONT
     - 64b/66b scrambler
     - stream
   * - 0x22, 0x23
     - DSCR_SEED, DSCR_CONT
     - 64b/66b descrambler
     - stream
   * - 0x24, 0x25
     - GOLD_START, GOLD_CONT
     - 3GPP Gold sequence
     - stream
   * - every other code
     - reserved
     - executes as MOVE
     - none

GF products
-----------

The product of two 16-bit values is their carry-less product reduced modulo ``x^16 + sum p[j] x^j``, with ``p`` =
bits ``[15:0]`` of polynomial register ``disp_poly_sel``. The product of two bytes is reduced modulo ``x^8 + sum
q[j] x^j``, with ``q`` = bits ``[23:16]`` of the same register. The reduction is the same whether or not the
polynomial is irreducible, so a register holding 0 gives the low half of the carry-less product. An operation uses
the register's value at its edge 2 for all of its lanes.

Syndrome steps
--------------

- A start step (0x08, 0x0A) returns ``a``, writes ``a`` to context ``c``, and reads neither the profile nor the
  context.
- A step (0x09, 0x0B) reads context ``c`` as ``S``, returns ``S' = (S * g) xor a`` per lane or per byte, and writes
  ``S'`` back to context ``c``.
- The value written back is the value before permutation.
- A context holds 256 bits whatever the width of the steps that wrote it, so GF(2^8) and GF(2^16) steps can follow
  each other on one context.

CRC
---

Byte ``k`` (0 to 15) of the message is ``a[8k+7:8k]``, and byte 0 is first in the message. The length ``n`` is
``b[131:128]``. ``n`` = 0 means 16 bytes, and ``n`` from 1 to 15 means that only bytes 0 to ``n-1`` belong to the
message, the rest of ``a`` being ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 7 22 16 12 12 11

   * - CRC
     - width
     - polynomial (normal form)
     - initial value
     - reflected in and out
     - final XOR
     - check
   * - CRC-16/T10-DIF
     - 16
     - 0x8BB7
     - 0x0000
     - no
     - 0x0000
     - 0xD0DB
   * - CRC-32C
     - 32
     - 0x1EDC6F41
     - 0xFFFFFFFF
     - yes
     - 0xFFFFFFFF
     - 0xE3069283
   * - CRC-64/NVME
     - 64
     - 0xAD93D23594C93659
     - all ones
     - yes
     - all ones
     - 0xAE8B14860A799888

The check column is the result of a START operation on the nine ASCII bytes "123456789" (``n`` = 9).

- START: the CRC register starts from the initial value and takes the ``n`` bytes.
- CONT: the register starts from stream state ``s`` and takes the ``n`` bytes.
- SEED: the register starts from ``b[W-1:0] xor final XOR`` (``W`` the width) and takes the ``n`` bytes. Seeding
  with a result that an earlier operation returned therefore continues that message.
- The register after the bytes is written to stream state ``s``.
- The result is the register XOR the final XOR in ``result[W-1:0]``, with every other result bit 0. This is the
  CRC in its usual output form, the value that the check column gives.

Bit order and reflection follow the usual definitions of these CRCs:

- CRC-16/T10-DIF takes each byte most significant bit first. For each bit, the register shifts left by one, and
  the polynomial is XORed in when the bit XOR the register's old top bit is 1.
- CRC-32C and CRC-64/NVME take each byte least significant bit first and keep the register reflected. For each
  bit, the register shifts right by one, and the reflected polynomial (0x82F63B78 and 0x9A6C9329AC4BC9B5) is XORed
  in when the bit XOR the register's old bit 0 is 1.

64b/66b scrambler and descrambler
---------------------------------

The scrambler is that of IEEE 802.3, clause 49, with the polynomial 1 + x^39 + x^58. Data bit ``i`` (0 to 127) is
``a[i]``, and bit 0 is first in time.

- Scrambler: ``y[i] = x[i] xor y[i-39] xor y[i-58]``, where ``y[-1]`` is the line bit produced last before this
  operation, ``y[-2]`` the one before it, and so on.
- Descrambler: ``x[i] = y[i] xor y[i-39] xor y[i-58]`` on the received line bits ``y = a``.
- The state is the last 58 line bits (scrambled bits, which the scrambler sends and the descrambler receives).
  State bit ``j`` is line bit ``[-1-j]``, so bit 0 is the newest.
- SEED takes the state from ``b[57:0]`` (``b[j]`` = line bit ``[-1-j]``). CONT takes it from stream ``s``.
- ``result[127:0]`` holds the 128 output bits and ``result[255:128]`` is 0. The new state, the last 58 line bits,
  goes to stream ``s``.

Scrambler and descrambler operations keep the same state and form one class, so a continue of either follows the
line history that its stream's last operation left.

3GPP Gold sequence
------------------

The sequence is that of 3GPP TS 38.211, section 5.2.1 (the same as TS 36.211, section 7.2):

- ``x1(n+31) = x1(n+3) xor x1(n)``, with ``x1(0) = 1`` and ``x1(1)`` to ``x1(30)`` = 0.
- ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``, with ``x2(i)`` = bit ``i`` of ``c_init``.
- ``c(n) = x1(n+1600) xor x2(n+1600)``.

GOLD_START takes ``c_init = b[30:0]`` and produces ``c(0)`` to ``c(127)``. GOLD_CONT produces the next 128 bits of
the sequence of stream ``s``. Result bit ``i`` (0 to 127) is ``a[i] xor c(k+i)``, with ``k`` the position of the
operation's first bit, and ``result[255:128]`` is 0. The stream state holds both m-sequences at the next position.

Move and reserved opcodes
-------------------------

MOVE and every reserved opcode return ``a`` and use no table. With ``disp_permute`` they apply the permutation to
``a`` alone.

Permutation network
-------------------

The network has 256 data bits and 16 stages of 128 two-input switches. Data passes stage 0 first and stage 15
last.

- Stage ``s`` has pair distance ``d = 2^s`` for ``s`` from 0 to 7 (inverse butterfly) and ``d = 2^(15-s)`` for
  ``s`` from 8 to 15 (butterfly).
- Switch ``k`` (0 to 127) of a stage with distance ``d`` joins bit positions ``i = (k div d) * 2d + (k mod d)`` and
  ``i + d``.
- Its control is pattern bit ``128 s + k``. A 1 swaps the two bits and a 0 passes them straight.
- Without ``disp_permute`` every switch is straight and no pattern is read.

Any opcode's result can be permuted, the stream and CRC results included (the zero bits move with the rest).

Undefined results
-----------------

A result is undefined, and the testbench must not check it, in these cases only:

- A syndrome step on a context that has not been started since the last ``rst_n``.
- A continue on a stream that has not been started or seeded since the last ``rst_n``, or whose last write was of
  another class. The classes are CRC-16, CRC-32C, CRC-64, scrambler and descrambler together, and Gold. The state
  written by such an operation is undefined as well.
- An operation that uses a profile set or a pattern with a macro word never written since power-up.
- ``rf_result`` and ``ls_byp_data`` before the first result after power-up.

Tables
======

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - table
     - storage
     - organisation
   * - profile
     - 4 single-port macros of 256 x 64 bits
     - macro ``k``, address ``p``: lanes ``4k`` to ``4k+3`` of set ``p``, lane ``4k`` in bits ``[15:0]``. Set ``p``
       bits ``[16i+15:16i]`` are lane ``i``'s coefficient.
   * - context
     - 4 two-port macros of 64 x 64 bits
     - macro ``k``, address ``c``: lanes ``4k`` to ``4k+3`` of context ``c``
   * - stream
     - 2 single-port macros of 256 x 64 bits, each holding all 256 states, and a live-value table of 256 flops
     - one 64-bit state per stream
   * - pattern
     - 8 single-port macros of 64 x 256 bits
     - macro ``m``, address ``q``: pattern bits ``[256m+255:256m]``, the controls of stages ``2m`` and ``2m+1``

Operations read the profile only on 0x03 to 0x06, 0x09 and 0x0B, contexts only on 0x09 and 0x0B (and write them on
0x08 to 0x0B), streams only on the CONT opcodes (and write them on every stream opcode), and pattern macros only
when ``disp_permute`` is 1.

The live-value table selects which copy of a stream state is current, and each cycle's write goes to the copy that
is not being read. Neither the copies nor the table can be seen at any port. All that is seen is that each stream
operation finds the state left by its stream's previous operation.

The profile and pattern tables are reached from the AXI port. The contexts and stream states are not, and they
are seen only through operations.

AXI4-Lite port
==============

Transfers
---------

- One transaction is served at a time. A write needs both AW and W, which may come in either order, and the
  slave may wait for both before raising either ready. The write is answered on B.
- When the slave is free and a write (AW and W both valid) and a read (AR valid) are waiting, the write is served
  first. A transfer never overtakes one that has already started.
- ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.
- Address bits ``[1:0]`` are ignored, and every access is to the aligned 32-bit word.
- ``s_axi_wstrb`` is honoured per byte on every writable location. An unstrobed byte keeps its value.
- An SLVERR read returns data 0.
- While the slave is free and out of reset, a transfer is accepted within 8 ``axi_clk`` cycles of its valid
  signals. A register access or a staging write is answered within 8 ``axi_clk`` cycles of its acceptance, and a
  table commit or table read within 48. The slave is busy from a transfer's first handshake to its response
  handshake, and free otherwise. A read is accepted only while the slave is free. One accepted at the same edge
  as a write's first handshake (AW or W) is served after the write and starts at the write's B handshake, for its
  bounds, its time-out window and what it returns.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - identity, by release (below)
   * - 0x0004
     - STATUS
     - RO (release 1.1), RW (B0 after ECO 1 and B0 after ECO 2)
     - ``[4:0]`` lane count (16), ``[15:8]`` table time-outs since ``rst_n`` or the last clear, saturating at 255,
       other bits 0
   * - 0x0100 + 4p (p = 0 to 7)
     - POLY p
     - RW
     - ``[15:0]`` GF(2^16) polynomial low terms, ``[23:16]`` GF(2^8) polynomial low terms, ``[31:24]`` read 0 and
       ignore writes
   * - 0x1000 + 32p + 4w (p = 0 to 255, w = 0 to 7)
     - profile set p, piece w
     - RW
     - set bits ``[32w+31:32w]``, lanes ``2w`` (low half) and ``2w+1``, which is piece ``w mod 2`` of macro ``w
       div 2``'s 64-bit word
   * - 0x4000 + 256q + 32m + 4j (q = 0 to 63, m = 0 to 7, j = 0 to 7)
     - pattern q, macro m, piece j
     - RW
     - pattern bits ``[256m+32j+31:256m+32j]``, piece ``j`` of macro ``m``'s 256-bit word

The ID and the values that ``rst_n`` gives the POLY registers differ by release:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - register
     - release 1.1
     - B0 after ECO 1
     - B0 after ECO 2
   * - ID
     - 0x47465501
     - 0x47465502
     - 0x47465503
   * - POLY 0 after ``rst_n``
     - 0
     - 0
     - 0x001D100B
   * - POLY 1 to 7 after ``rst_n``
     - 0
     - 0
     - 0

In B0 after ECO 2, POLY 0 comes out of ``rst_n`` holding x^8 + x^4 + x^3 + x^2 + 1 in ``[23:16]`` and
x^16 + x^12 + x^3 + x + 1 in ``[15:0]``. Boot code can then check a Reed-Solomon codeword on polynomial 0 before
the driver loads the polynomials. The same rules as for the other POLY registers apply:

- ``rst_n`` sets POLY 0 to 0x001D100B and POLY 1 to 7 to 0. An operation on polynomial 0 dispatched in the first
  cycle after the reset uses 0x001D100B.
- ``axi_rst_n`` alone changes no POLY register, so a value written to POLY 0 stays.
- A write with some byte strobes at 0 keeps those bytes of the old value. After ``rst_n`` the old value of POLY 0
  is 0x001D100B, so a write to POLY 0 with only ``s_axi_wstrb[1]`` set to 1 and data 0x0000CC00 gives 0x001DCC0B.

The profile and pattern tables are undefined after power-up and keep their contents through both resets.

Release 1.1 is the function of A0 and the fast grade. B0 after ECO 1 differs from it only in the ID value and in
the STATUS write below. B0 after ECO 2 is B0 after ECO 1 with its own ID and POLY 0 reset value. Every other rule
of this document holds for all three.

SLVERR
------

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - case
     - outcome
   * - read or write of an address outside the map (0x0008 to 0x00FF, 0x0120 to 0x0FFF, 0x3000 to 0x3FFF, 0x8000
       to 0xFFFF)
     - SLVERR, no effect, read data 0
   * - write to ID
     - SLVERR, no effect
   * - write to STATUS, release 1.1
     - SLVERR, no effect
   * - table commit or table read that finds no free cycle within 64 core cycles
     - SLVERR, the table unchanged, read data 0, time-out counter incremented
   * - transfer in flight at an ``axi_clk`` edge at which the AXI side sees the core in reset
     - SLVERR, read data 0, effect as given under Resets and never twice

STATUS write (B0 after ECO 1)
-----------------------------

A write to STATUS is a register access and is answered OKAY. With ``s_axi_wstrb[1]`` = 1 it sets the time-out
count (``[15:8]``) to 0, whatever the data. With ``s_axi_wstrb[1]`` = 0 it changes nothing, whatever the other
strobes. The lane count and the other bits are read-only.

The clear takes effect at one ``clk`` edge ``E`` between the write's acceptance and its B response, as a POLY write
does. A STATUS read that starts after the B response returns 0 in ``[15:8]`` unless a table access has timed out
since. The count goes on counting from 0, and it saturates at 255 as before.

Staging
-------

Table words are wider than the bus, so writes go through a staging word of eight 32-bit pieces on the AXI side.

- A write to a piece that is not the last of its macro word (profile ``w mod 2 = 0``, pattern ``j`` < 7) merges the
  data under its strobes into staging piece ``w mod 2`` or ``j`` and answers OKAY.
- A write to the last piece (profile ``w mod 2 = 1``, pattern ``j = 7``) merges into staging piece 1 or 7 and then
  commits the whole macro word, staging pieces 0 and 1 for a profile word or 0 to 7 for a pattern word, to the
  macro and address of the write. It answers OKAY when the commit is done and SLVERR on a time-out.
- The commit takes whatever is in the staging pieces, including pieces written for another address. A driver
  writes the pieces of one macro word in order, ending with the last, with no other table write between.
- Strobes merge into the staging piece, never into the table. To change part of a table word, software writes all
  of its pieces.
- Staging is kept after an SLVERR and after ``rst_n``, and only ``axi_rst_n`` clears it (to 0). After a failed
  commit, the driver can repeat the commit write alone.
- A table read returns the addressed piece of the macro word and leaves staging unchanged. It never returns staged
  data that has not been committed.

Table access and time-out
-------------------------

A table commit or read is carried out in the core at a ``clk`` edge at which no operation reads the macro, and the
operations are never delayed by it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - macro
     - read by an operation at edge ``E`` when
   * - each profile macro
     - the operation at its edge 2 (dispatched in cycle ``E-2``) has opcode 0x03 to 0x06, 0x09 or 0x0B
   * - pattern macro 0 to 3
     - the operation at its edge 4 (dispatched in cycle ``E-4``) has ``disp_permute`` = 1
   * - pattern macro 4 to 7
     - the operation at its edge 5 (dispatched in cycle ``E-5``) has ``disp_permute`` = 1

A profile access uses only the profile macro that it addresses, but an operation reading the profile reads all
four. Let ``A`` be the ``clk`` edge at which the transfer is accepted (for a write, the later of the AW and W
handshakes). A read accepted at the same edge as a write's first handshake (AW or W) is served after the write,
and for that read ``A`` is the edge of the write's B handshake.

- If the macro is free at any ``clk`` edge from ``A+4`` to ``A+64``, the access is carried out and answered OKAY.
- If the macro is read at every ``clk`` edge from ``A`` to ``A+67``, the access ends with SLVERR, the table is
  unchanged, and the time-out counter in STATUS increments (saturating at 255).
- Between those cases either outcome can occur.

Register accesses (ID, STATUS, POLY) never wait.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - operations on one context or stream, at any distance
     - Each operation sees the value that execution one at a time in dispatch order gives. Forwarding inside the
       block makes back-to-back operations on one context or stream indistinguishable from widely spaced ones.
   * - table commit against operations reading that table
     - The commit lands at one ``clk`` edge ``E`` at which no operation reads the macro. An operation that reads
       the macro at a later edge sees the new word, an earlier one the old word. Operations dispatched after
       BVALID is seen high see the new word. Each macro word changes at once, but a profile set spans four macro
       words and a pattern eight, so an operation between the commits of one set or pattern can see some words
       old and some new. Software that needs one or the other waits for the last B response before dispatching.
   * - table read against operations
     - The read returns the word as it is at its grant edge, and the operations are unaffected.
   * - POLY write against operations using it
     - The new value takes effect at one ``clk`` edge ``E`` between the write's acceptance and its B response. An
       operation whose edge 2 is at or before ``E`` uses the old value and one whose edge 2 is after ``E`` the new
       one, the same value for all of its lanes. Operations dispatched after BVALID is seen high use the new value.
   * - AXI read and write to one address
     - The transfers are served one at a time in the order they start, with a waiting write before a waiting read.
       A read returns what every write that started before it left, and nothing of a write that starts after it.
       A read of a table piece returns the committed word, never staging.
   * - two table accesses
     - Cannot overlap, since one transaction is served at a time.
   * - time-out against operations
     - A time-out never delays, changes or drops an operation.
   * - STATUS write against a time-out (B0 after ECO 1)
     - A time-out raises the count one ``clk`` cycle after the access ends, before its SLVERR response, and the
       clear of a STATUS write lands between that write's acceptance and its B response. One transaction is
       served at a time, so the increment and the clear never fall on one edge, and a clear never loses a
       time-out that was answered before the STATUS write started. A STATUS read returns the count with every
       time-out answered before the read started, less those before the last clear.

Resets
======

Both resets are synchronous and active low. At power-up both are applied together for at least one ``axi_clk``
cycle, and they may be released in either order. After that, ``rf_result_valid``, ``ls_byp_valid``, every AXI valid and ready output, ``s_axi_bresp`` and
``s_axi_rresp`` are defined. ``scan_out`` is not defined in functional mode, because it follows the last flop of
each scan chain.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - state
     - ``rst_n``
     - ``axi_rst_n``
     - scan shift
   * - operations in flight
     - abandoned
     - carry on
     - undefined
   * - POLY registers
     - set to their values after ``rst_n`` (Address map)
     - kept
     - undefined
   * - time-out counter
     - cleared to 0
     - kept
     - undefined
   * - contexts and stream states
     - undefined until restarted
     - kept
     - undefined
   * - profile and pattern tables
     - kept
     - kept
     - undefined
   * - staging word
     - kept
     - cleared to 0
     - undefined
   * - ``rf_result``, ``ls_byp_data``
     - hold
     - hold
     - undefined

After a scan shift, both resets are applied and the tables are loaded again before functional use.

``rst_n`` alone
---------------

- Every operation accepted before or at the edges at which ``rst_n`` is sampled 0 is abandoned, and its result
  never appears. ``rf_result_valid`` and ``ls_byp_valid`` are 0 from the first edge at which ``rst_n`` is sampled 0
  until the first result of an operation accepted after the reset.
- Dispatch is ignored at every edge at which ``rst_n`` is sampled 0. An operation on the ports in the cycle
  after the last such edge (the first cycle after the reset) is accepted and completes normally.
- Every context and stream state is undefined until it is started or seeded, whether or not an operation in flight
  touched it. Profile and pattern tables are unchanged, apart from a commit in flight (below).
- The AXI side sees the core in reset at an ``axi_clk`` edge when ``rst_n`` was sampled 0 at either of the two
  ``clk`` edges before it. For ``rst_n`` sampled 0 from ``clk`` edge ``t`` to edge ``u``, that is every
  ``axi_clk`` edge from ``t+1`` to ``u+2``. This stretch makes every ``rst_n`` pulse, even one ``clk`` cycle
  long, visible at one ``axi_clk`` edge at least, whichever phase it falls on, and it keeps the core's half of the
  handshake in reset until the AXI side has dropped its request.
- A transfer is answered at the ``axi_clk`` edge at which its ``s_axi_bvalid`` or ``s_axi_rvalid`` rises. It is in
  flight at a seen edge when one of its handshakes (AW, W or AR) is at or before that edge and it is answered at
  that edge or later. Every transfer in flight at a seen edge ends with SLVERR (read data 0), including one whose
  response rises at the seen edge itself. A transfer answered before the first seen edge keeps its response, even
  when the master takes it after the reset.
- A transfer that ends with SLVERR in this way never reaches the core after the reset, so it never takes effect
  twice, and one whose handshake falls on a seen edge has no effect at all. A staging write, and the piece that
  a commit stages, is merged into staging at the ``axi_clk`` edge after its acceptance, unless an edge from its
  first handshake to that one is seen, in which case staging is unchanged. A POLY write in flight leaves nothing,
  since the reset sets every POLY register to its value after ``rst_n``.
- A commit in flight is carried out at the first ``clk`` edge from ``A+4`` at which its macro is free (``A`` and
  free as in Table access and time-out), if that edge comes before ``t``, and otherwise not at all. It is never
  carried out at an edge at which ``rst_n`` is sampled 0, so the table word is wholly old or wholly new, and
  which one follows from the operations alone.
- The POLY registers hold their values after ``rst_n`` (Address map), and the time-out counter 0, after the reset
  unless a write to them had both its AW and W handshakes after the last seen edge. A read answered at or before edge ``t`` returns
  the value from before the reset. In B0 after ECO 1 a STATUS write in flight at a seen edge ends with SLVERR and
  has no effect, and the count is 0 after the reset in any case.
- The readies are registers on ``axi_clk``, so a transfer can still be taken at the first ``axi_clk`` edge at or
  after the first edge at which ``rst_n`` is sampled 0. It ends with SLVERR and has no effect. At every later
  ``axi_clk`` edge at which ``rst_n`` is sampled 0 or the AXI side sees the core in reset, the readies are 0. In
  the cycle after every seen edge, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0.
- When no response is waiting, a transfer presented in the ``axi_clk`` cycle that begins at the first edge at
  which the AXI side no longer sees the core in reset is accepted at the next ``axi_clk`` edge and completes
  normally. A transfer presented earlier, while the readies are 0, waits and is accepted at the same edge.

``axi_rst_n`` alone
-------------------

- The AXI slave and the staging word are cleared at every edge at which ``axi_rst_n`` is sampled 0. A handshake
  at such an edge is ignored, and in the cycle after each such edge every AXI ready and valid output is 0.
- The core's half of the handshake follows at the next ``clk`` edge. A transfer in flight gets no response. A
  POLY write or a commit that the core carried out at or before the first edge at which ``axi_rst_n`` was
  sampled 0 has taken effect once, with the staging word from before that edge, and otherwise it never takes
  effect. In B0 after ECO 1 a STATUS write follows the same rule: its clear takes effect only if the core carried
  it out at or before the first edge at which ``axi_rst_n`` is sampled 0. A waiting commit is carried out at the first ``clk`` edge from ``A+4`` at which its macro is free, so it
  takes effect only when that edge is at or before the first edge at which ``axi_rst_n`` is sampled 0. A table
  access waiting in the core is abandoned and is not counted as a time-out. An access is counted as a time-out
  only when its last try, at ``A+67``, comes before the ``clk`` edge at which the core's half follows the reset.
- Operations, POLY registers, tables, contexts, stream states and the time-out counter are otherwise undisturbed.
- A transfer presented in the first ``axi_clk`` cycle after the last edge at which ``axi_rst_n`` is sampled 0 is
  accepted at the second ``axi_clk`` edge after that one and completes normally.

Reset cases that the testbench covers
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected
   * - ``rst_n`` for one, two and three ``clk`` cycles, starting on an edge that is also an ``axi_clk`` edge and on
       one that is not
     - Operations in flight give no result. A read presented after the first seen edge, or in the cycle that begins
       at the first edge no longer seen, is accepted at the second ``axi_clk`` edge after the last seen one and
       completes normally.
   * - ``rst_n`` for one to four ``clk`` cycles from an ``axi_clk`` edge ``t`` and from an edge between two, with a
       POLY write and a POLY read presented in each ``axi_clk`` cycle from the one before ``t`` to the second after
     - No handshake falls at an ``axi_clk`` edge when ``rst_n`` was sampled 0 at the ``axi_clk`` edge before it. A
       transfer taken at the first ``axi_clk`` edge at or after the reset's first edge ends with SLVERR, and every
       other one is accepted after the reset and completes normally.
   * - a POLY write, a POLY read, a staging write and a commit, each presented in every cycle from 11 cycles before
       to 1 cycle after edge ``t`` of a one- or two-cycle ``rst_n``
     - The response, the POLY value, the staging word and the table word are as given above, also when the master
       holds the response across the reset. No transfer is replayed and no response comes without a request.
   * - a commit waiting behind operations that read the profile, whose first free edge is ``t-1``, ``t`` or later
     - The commit is carried out only when the free edge is ``t-1``.
   * - ``rst_n`` in mid-traffic, with interleaved CRC streams so that some states sit in the second copy
     - After start or seed steps, every continue matches the model. An operation in the first cycle after the
       reset completes.
   * - ``axi_rst_n`` alone after an odd number of completed transfers, during operations
     - No register or table changes, no response without a request, operations undisturbed, and a transfer in the
       first cycle after the reset completes.
   * - a profile or pattern commit waiting behind operations, whose macro is first free from 6 ``clk`` edges before
       to 4 after the first edge ``e`` at which ``axi_rst_n`` is sampled 0, with one- and two-cycle resets
     - The commit is carried out only when the free edge is at or before ``e``. A read in the first cycle after the
       reset completes, and the time-out count is unchanged.
   * - staged pieces, then a commit ending with SLVERR, then ``rst_n``, then the commit write alone
     - The commit succeeds with the pieces staged before the SLVERR.
   * - staged pieces, then ``axi_rst_n``, then the commit write alone
     - The committed word has 0 in every piece except the one just written.
   * - B0 after ECO 1: a STATUS write in flight as ``rst_n`` starts, and as ``axi_rst_n`` starts, with its clear
       falling at and before the first edge at which ``axi_rst_n`` is sampled 0
     - SLVERR and no effect under ``rst_n``. Under ``axi_rst_n`` no response, and the count is 0 exactly when the
       clear fell at or before that edge. A STATUS write and read in the first cycle after each reset complete.
   * - B0 after ECO 2: POLY 0 and ID read after power-up, after ``rst_n`` and after ``axi_rst_n``, and POLY 1 to 7
       after power-up and after ``rst_n``
     - 0x001D100B, 0x47465503 and 0.
   * - B0 after ECO 2: ``rst_n`` of one to three cycles on both phases in the middle of operations on polynomial 0,
       with and without a write to every POLY register before it, and a multiply-accumulate or syndrome start on
       polynomial 0 in the first cycle after it, followed by syndrome steps and products
     - Every result matches the model with POLY 0 at 0x001D100B, and POLY 1 reads 0.
   * - B0 after ECO 2: a POLY 0 write presented in every cycle from 11 cycles before to 1 cycle after edge ``t``
       of a one- or two-cycle ``rst_n``
     - POLY 0 holds the written value when the write was accepted after the last seen edge, and 0x001D100B
       otherwise.
   * - B0 after ECO 2: ``axi_rst_n`` alone during operations on polynomial 0, with POLY 0 unwritten since
       ``rst_n`` and then written
     - POLY 0 keeps 0x001D100B, and then the written value, and the operations use it.
   * - B0 after ECO 2: a POLY 0 write with each of the 16 strobe patterns, presented in the first cycle after
       ``rst_n``
     - The strobed bytes come from the data and the others from 0x001D100B.

Test mode
=========

``scan_en`` is 0 in functional mode. At 1 it shifts the scan chains, with both clocks at 100 MHz, and every clock
gate passes its clock. ``scan_in`` has no function in functional mode, and ``scan_out`` is not a functional output.

Reference model
===============

The reference model in ``model/`` implements this document one operation at a time. Forwarding is invisible in
it, as at the ports, and it returns ``None`` for every undefined result listed above. It models the idle AXI case,
and the time-out outcome is asked for explicitly.
