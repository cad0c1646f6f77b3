.. ==========================================================================
.. specification.rst: Piautos-CCE block specification
.. ==========================================================================

===================================
Piautos-CCE Encoder Specification
===================================

1. Design
=========

Piautos-CCE is the multisample color compression encoder of one render
backend. It takes 16x8-pixel tiles at 4x MSAA from the blend unit, two pixels
per beat, and writes each tile to the color cache slice either coded or
uncompressed. The block is one flat level, ``piautos_cce``, built on ASAP7 in
two grades from one RTL, at 1.0 GHz and at 1.25 GHz at SS (0.63 V, 100 C),
with eight SRAM macros (section 10). It has about 29,100 standard cells at
synthesis for the 1.0 GHz grade and 30,000 for the 1.25 GHz grade, and about
36,000 after layout and the hold ECO (run grade_freeze). The plan's estimate
of 48,000 cells was corrected to about 32,000 at synthesis and 36,300 after
layout once the RTL was complete, the core clock gates of section 10 then
took about 5,500 cells of hold multiplexers out of the register banks, and
the pipeline stages of section 7 added about 1,400 flops.

A tile passes through three phases, each on its own buffer, so three tiles
are in flight at once.

1. Scan (tile N+1). Beats are written into a color buffer and a pointer-map
   buffer while the channel minimum and maximum are collected.
2. Encode (tile N). The pointer coder and the residual path read those
   buffers, and the packer writes 256-bit words into a staging buffer.
3. Drain (tile N-1). The writeback port reads the other staging buffer.

The encoder accepts one tile every 64 cycles, plus one cycle for each pixel
pair whose coded output exceeds 256 bits (section 6).

2. Units
========

The RTL is split into the units below, one module per file under ``rtl/``.
Instance names are fixed, because the floorplan and scan scripts find
objects by them.

.. table:: Units

   ==================  ======================  ===================================================
   Instance            Module                  Function
   ==================  ======================  ===================================================
   ``u_frag_in``       ``cce_frag_in``         Input register, skid entries, beat count, ``frag_ready``
   ``u_scan``          ``cce_scan``            Pointer renumbering, fragment permutation, counts, min/max
   ``u_tile_ctrl``     ``cce_tile_ctrl``       Buffer ownership, handoff, raw decision, encode sequencing, tile queue
   ``u_ptr_coder``     ``cce_ptr_coder``       Two-lane coding step, table read issue, escape codes
   ``u_residual``      ``cce_residual``        ``RESIDUAL_LANES`` subtractors, width compaction, concatenation
   ``u_packer``        ``cce_packer``          512-bit accumulator, tail register, staging writes, size count
   ``u_raw_expand``    ``cce_raw_expand``      Sample expansion of a pair for uncompressed tiles
   ``u_wb_out``        ``cce_wb_out``          Staging read, three-entry output queue, address and size
   ``u_apb_regs``      ``cce_apb_regs``        APB4 slave, registers, table holding register
   ``u_cfg_cdc``       ``cce_cfg_cdc``         Configuration, table row and status crossings, table write commit
   (several)           ``cce_sram_64x256``     Wrapper of fakeram7_64x256
   (several)           ``cce_sram_64x21``      Wrapper of fakeram7_64x21
   (several)           ``cce_clock_gate``      Wrapper of the kit's ICG cell
   (several)           ``cce_sync``            Two-flop synchronizer
   (four)              ``cce_reset_sync``      Reset synchronizer
   ==================  ======================  ===================================================

``RESIDUAL_LANES`` (fragments subtracted per cycle) is a parameter of the
top, legal from 6 to 8, planned at 8.

3. Memories
===========

Every memory is a kit macro behind a wrapper. All are single-port, so each
macro serves one owner in any cycle, as the table below gives.

.. table:: Macros and owners

   ===================================  ===============  ===============================================  ===============================
   Instances                            Macro            Contents                                         Owner
   ===================================  ===============  ===============================================  ===============================
   ``u_color_buf0``, ``u_color_buf1``   fakeram7_64x256  Row k: the eight renumbered fragments of pair k  Scan writes, encode reads
   ``u_map_buf0``, ``u_map_buf1``       fakeram7_64x21   Row k: patterns, maps and total of pair k        Scan writes, encode reads
   ``u_code_tab0``, ``u_code_tab1``     fakeram7_64x256  Code table of lane 0 and lane 1, equal contents  Table commit while idle, coder reads
   ``u_stage_buf0``, ``u_stage_buf1``   fakeram7_64x256  Coded or raw tile, word 0 first                  Packer writes, writeback reads
   ===================================  ===============  ===============================================  ===============================

The macro instances sit inside their wrappers as ``u_color_buf0/u_macro``
and so on. A macro's read data is valid for one cycle only, in the cycle
after a read with ``ce_in`` high. The design never relies on read data after
a cycle with ``ce_in`` low. A held pipeline reads the same row again.

Every wrapper gates its macro's clock with a strong ICG (ICGx5) behind
``cce_macro_clock_gate``, which drives the macro's clock pin alone. The gate
is open in every cycle in which the macro is accessed and closed otherwise.
Its enable (``clk_en``) is the macro's own access decode, the same signal as
``ce_in``, as the table below gives. Each is decoded from registers of the
owning units, and neither ``wb_ready`` nor ``frag_valid`` reaches it,
because the gate's clock arrives ahead of the registers' and the writeback
ready path is the block's tightest port path. In ``shift`` the gate's test
enable is ``scan_en``, as for the core gates.

.. table:: Macro clock enables

   ==================================  ====================================================================
   Macros                              Enable, high in exactly the cycles of an access
   ==================================  ====================================================================
   ``u_color_buf*``, ``u_map_buf*``    Scan write of the buffer, or tile control's read of it (``buf_ce``)
   ``u_code_tab0``, ``u_code_tab1``    Table commit write, or the coder's table read (``tab_ce``)
   ``u_stage_buf0``, ``u_stage_buf1``  Packer's write, or the drain's issue (``stage_ce``)
   ==================================  ====================================================================

The drain's issue is decoded from the drain's own registers and the output
queue's fill, not from ``wb_ready``. Every enable is low in reset, and the
first access after either reset finds its gate open, because the enable is
the access itself. A macro that is not accessed sees no clock edge, so its
outputs hold their last value, which the design never reads. Each wrapper
asserts in simulation that ``ce_in`` is never high at a clock edge that its
gate blocks. An enable stuck open changes no output and shows only in the
power figures (section 12).

3.1 Color buffer row
--------------------

Row k holds pair k (pixels 2k and 2k+1). Bits ``[32j+31:32j]`` hold
renumbered fragment j of pixel 2k, and bits ``[128+32j+31:128+32j]`` those of
pixel 2k+1, for j = 0 to 3. A slot beyond a pixel's fragment count is zero.

3.2 Pointer-map buffer row
--------------------------

Row k holds the fields below. Pixel 0 is pixel 2k and pixel 1 is pixel 2k+1.

.. table:: Pointer-map row

   =========  ==============================================================
   Bits       Field
   =========  ==============================================================
   [3:0]      Pattern index of pixel 0 (0 to 14)
   [4]        Renumbered pointer of sample 1 of pixel 0 (0 or 1)
   [6:5]      Renumbered pointer of sample 2 of pixel 0 (0 to 2)
   [8:7]      Renumbered pointer of sample 3 of pixel 0 (0 to 3)
   [17:9]     The same fields for pixel 1
   [20:18]    Fragment total of the pair minus two (0 to 6)
   =========  ==============================================================

A pixel's fragment count is one more than its largest renumbered pointer.

3.3 Code table row
------------------

Both tables hold the same 64 rows. Row ``{left_count - 1, pattern}`` (six
bits, left count in bits 5:4) holds sixteen 16-bit entries, one for each
adaptation state. Entry s lies in bits ``[16s+15:16s]`` and holds
``{length[3:0], code[11:0]}``. A length from 1 to 12 gives a code of that
many bits, the low ``length`` bits of ``code``. A length of 0 marks an escape
(section 4.4). Lengths 13 to 15 never reach the tables, because the
registers refuse them.

4. Coding
=========

4.1 Pixel order and input format
--------------------------------

A tile has 128 pixels, numbered ``i = 16y + x`` (x = 0 to 15, y = 0 to 7).
Beat k (0 to 63) carries pixels 2k (pixel 0 of the beat) and 2k+1 (pixel 1).
A beat's ``frag_data`` holds pixel 0 in bits [135:0] and pixel 1 in bits
[271:136]. Within a pixel's 136 bits, fragment f lies in bits
``[32f+31:32f]`` and the pointer map in bits [135:128], with the pointer of
sample s in bits ``[2s+1:2s]`` of the map. A color is RGBA8 with R in bits
[7:0], G in [15:8], B in [23:16] and A in [31:24].

4.2 Renumbering
---------------

The scan unit renumbers each pixel's four pointers in order of first
appearance. Sample 0 always points at renumbered fragment 0, and each
pointer value not seen before gets the next number. Renumbered fragment j is
the input fragment at the pointer value that received number j. An input
fragment that no sample points at is dropped. The fragment count n is the
number of distinct pointers (1 to 4).

The renumbered maps are the 15 restricted growth strings of length four.
Their pattern index is their rank in lexical order of (s0, s1, s2, s3), as
the table below gives.

.. table:: Pattern index

   =====  =======  =====  =====  =======  =====  =====  =======  =====
   Index  s0..s3   n      Index  s0..s3   n      Index  s0..s3   n
   =====  =======  =====  =====  =======  =====  =====  =======  =====
   0      0000     1      5      0100     2      10     0112     3
   1      0001     2      6      0101     2      11     0120     3
   2      0010     2      7      0102     3      12     0121     3
   3      0011     2      8      0110     2      13     0122     3
   4      0012     3      9      0111     2      14     0123     4
   =====  =======  =====  =====  =======  =====  =====  =======  =====

4.3 Code selection and adaptation
---------------------------------

Each pixel is coded by the entry of row ``{left_count - 1, pattern}`` at the
current adaptation state. The left count is the fragment count of the pixel
to the left (pixel i-1). A pixel in column 0 uses a left count of 1. Lane 0
codes pixel 2k and lane 1 codes pixel 2k+1 in the same cycle.

The adaptation state is four bits. It is 0 for the first pixel of every
tile, and after each coded pixel it steps by the length field L of the entry
just selected, as the table below gives. An escape steps with L = 0, not
with its emitted length. Lane 0 selects by the current state and passes its
next state to lane 1 within the cycle, and lane 1's next state is the state
of the next pair's lane 0.

.. table:: Next adaptation state

   ============  =======================
   Length L      Next state
   ============  =======================
   0 (escape)    min(state + 4, 15)
   1 to 3        max(state - 1, 0)
   4 to 6        state
   7 to 12       min(state + 1, 15)
   ============  =======================

4.4 Escape codes
----------------

An entry of length 0 is an escape. Its code is formed arithmetically from the
tile's escape setting, a prefix of P bits, the low P bits of
``ESCAPE.PREFIX`` with P = ``ESCAPE.LENGTH`` (1 to 8), followed by the 4-bit
pattern index, so the emitted length is P + 4 and the emitted value is
``(pattern << P) | prefix``. No emitted code is longer than 12 bits.

4.5 Residuals
-------------

For each channel c the scan unit collects the minimum and maximum over the
tile's renumbered fragments (slots beyond a pixel's count are not counted).
The width ``w_c`` is the number of bits that ``max_c - min_c`` needs: 0 when
they are equal, else ``floor(log2(max_c - min_c)) + 1``. The residual of a
fragment is ``c - min_c`` for R, G, B and A in that order, each in ``w_c``
bits, so a fragment takes ``b = w_R + w_G + w_B + w_A`` bits (0 to 32),
constant over the tile.

4.6 Coded tile format
---------------------

A coded tile is one bit stream. Every field is placed with its bit 0 at its
lowest stream position, and stream bit ``256w + j`` is bit j of staging word
w. The stream is the header followed by the chunks of pairs 0 to 63.

.. table:: Coded tile header

   ========  =====================================
   Bits      Field
   ========  =====================================
   [7:0]     Minimum of R
   [15:8]    Minimum of G
   [23:16]   Minimum of B
   [31:24]   Minimum of A
   [35:32]   w_R
   [39:36]   w_G
   [43:40]   w_B
   [47:44]   w_A
   ========  =====================================

The chunk of pair k is the code of pixel 2k, the code of pixel 2k+1, the
residuals of pixel 2k's fragments in renumbered order, and then those of
pixel 2k+1. A chunk is at most 24 + 8 x 32 = 280 bits. The last word is
padded with zeros, and the tile's word count is the stream length divided
by 256, rounded up.

4.7 Uncompressed tile format
----------------------------

An uncompressed tile is exactly 64 words, word k holding pair k. Bits
``[32s+31:32s]`` hold the color of sample s of pixel 2k, and bits
``[128+32s+31:128+32s]`` that of pixel 2k+1, each sample taking the color of
the fragment its pointer names.

4.8 Coded or uncompressed
-------------------------

A tile goes out uncompressed when the mode register asks for it, or when

    48 + 128 x 12 + F x b > 16,128

where F is the tile's fragment total (128 to 512). The right side is 63
words. The left side bounds the coded size, because no emitted code exceeds
12 bits, so every tile that is coded fits in 63 staging words. The cap of 63
words leaves one spare staging cycle at the tile boundary, where the tail
write of a coded tile meets the drain of the one before. The decision is
made from the scan's figures before the first pair reaches the packer, so
both kinds of tile take one encode pass.

4.9 Size overflow flag
----------------------

From release 2.1, ``STATUS.OVERFLOW`` (bit 3) records that the bound of
section 4.8 sent a tile uncompressed. It is set by a well-formed tile whose
F x b exceeds 14,544 while its own ``FORCE_RAW``, sampled with its beat 0
(section 5), is clear. A tile sent uncompressed by its own ``FORCE_RAW``, a
coded tile and a malformed tile never set it. The flag is sticky and is
cleared by writing 1 to bit 3 (Piautos-CCE Interface, section 4). A set in
the same ``apb_clk`` cycle as the clearing write wins, as for
``MALFORMED``.

The flag reports the bound, not the coded size. The bound takes 12 bits for
every code, so a tile with shorter codes can set the flag although its coded
stream would have fitted. A tile of 512 fragments at 29 bits, for example,
gives 14,848 and goes out uncompressed, while with one-bit codes its coded
stream would take 15,024 bits (59 words).

Tile control writes the raw decision into the tile's slot one cycle after
the descriptor check (section 8). A decision-valid flop follows the check by
one cycle, and the event is that flop with the slot's decision and the
check's own ``FORCE_RAW`` clear, six cycles after the tile's last beat is
accepted. The slot's held decision (``tile_raw``) stays set for every later
tile of the slot until a coded tile replaces it, and the core's current mode
(``cfg_force_raw``) changes as soon as the core takes a register write, so
neither can give the event. The event reaches ``apb_clk`` in the status word
(section 10).

5. Per-tile settings
====================

The mode (``CTRL.force_raw``) and escape setting (``ESCAPE``) in force in
the core when a tile's first beat is accepted are sampled with that beat and
travel with the tile through scan and encode. A change made while a tile is
in flight therefore applies from the next tile whose first beat is accepted
after the core has taken the change. The same holds after an APB reset alone,
whose reset values reach the core as a change. The code tables are not
sampled, because the core writes a table row only while no tile is in scan
or encode.

6. Rate
=======

The encoder accepts one tile every 64 cycles under sustained input with
writeback always ready, plus extra cycles by the rule below. A pair's chunk
length is ``len0 + len1 + (n0 + n1) x b``.

.. table:: Rate rule

   ==================================================  ===============
   Tile and pair                                       Extra cycles
   ==================================================  ===============
   Uncompressed tile                                   0
   Coded tile, pair with chunk over 256 bits           1
   Coded tile, pair with n0 + n1 > RESIDUAL_LANES      1
   ==================================================  ===============

The allowed cycles of a tile are 64 plus its extra cycles. A pair that meets
both rows may take two extra cycles, and the design takes at most one for
it, because one merge over two cycles serves both.

At full rate every color, map and staging port is busy in every cycle. The
encode issues its first map and color reads in the cycle after the scan's
last write of the tile, and the next tile's first write into that buffer
follows the encode's last read in the next cycle. The tile minimum, widths
and raw decision are registered while the first pairs are in the read
pipeline, and reach the residual path, raw expander and packer before those
pairs do.

7. Encode pipeline
==================

The stages below run on ``clk``. Cycle R is the cycle in which pair k's map
and color rows are read.

.. table:: Encode stages

   =========  ==================================================================================
   Cycle      Work
   =========  ==================================================================================
   R          Map and color read of row k (address from ``u_tile_ctrl``)
   R+1        Table addresses from the map row, code table reads issued, color row registered
   R+2        Code table words registered with each entry's length class and code length.
              Tile's code sizes and escape setting taken, escape codes and residual sizes
              formed. Color row registered again
   R+3        Coding step: the pair's next state formed for each of the 16 states and selected
              by the state, state registered. Lane 1's state and both code lengths selected.
              Raw decision taken. Fragment list gathered, or samples expanded for an
              uncompressed tile
   R+4        Code finish: code fields selected by the registered states, escapes, split
              decision. Residual subtraction of every lane
   R+5        Residual fields placed in ``RESIDUAL_LANES`` lanes
   R+6        Concatenation by fragment count, first two levels
   R+7        Concatenation, last level and codes. Chunk registered with its length
   R+8        Merge into the 512-bit accumulator, staging write when 256 bits are present
   =========  ==================================================================================

A chunk over 256 bits, or a pair with more fragments than
``RESIDUAL_LANES``, is merged over two cycles. The decision is made in R+4,
and the pair's first cycle in the lanes raises a hold from a flop. Every
stage before the lanes, read addresses and table words included, keeps its
value for that cycle. The macros are read again at the held address, so
their data stays valid. The first cycle places the pair's first seven
fragments (six at six lanes) with both codes, and the second the rest. The
difference registers alone load in the held cycle. They move the rest of
the pair into lane 0 upward, so the second cycle places it with no select in
the lanes. Below eight lanes a fragment of the rest was not subtracted in
R+4, and the lane's subtractor takes it in the held cycle with its own
tile's minimum.

The adaptation state is written 0 by the last pair of each tile, and by
reset. Its register is clocked only for valid pairs, so it keeps that 0
through any idle gap and the first pair of the next tile needs no select.
The registered table words add a cycle between the map read and the coding
step. The map and color reads keep their cycles, because at full rate each
buffer is busy in every cycle, and the residual path takes the subtraction
stage to stay aligned with the codes.

The stages were changed for the 1.25 GHz grade, whose 0.800 ns period left
the coding step and the lanes of release 1.2 short of time. Both grades
share the RTL. The changes and their reasons are listed below.

.. table:: Pipeline changes for the 1.25 GHz grade

   ===============================  ===========================================================================
   Change                           Reason
   ===============================  ===========================================================================
   Table words registered in R+2    The macro read (240 ps with its derate) left the state loop too little of
                                    the cycle. The coding step moves to R+3
   Classes and lengths registered   Each entry's length class and code length are registered with the words,
                                    so the state loop starts from registers
   Next state formed per state      For each value of the state, lane 0's class picks lane 1's state and
                                    lane 1's class the next state, from registers alone. Lane 0 still passes
                                    its state to lane 1 within the cycle, and the loop holds one 16:1 select
   State cleared by the last pair   The first-pair select (``step_first``) left the loop and the lane 1
                                    entry select
   Second state register            A copy selects lane 1's state, the lengths and the code fields, so the
                                    loop's register drives only its own select
   Code fields selected in R+4      No 12-bit select hangs on the loop. Both lengths are selected in R+3,
                                    so the split decision starts from registers
   Tile settings taken in R+2       Code sizes and the escape setting are taken from the slot in R+2 and
                                    the raw decision in R+3 (section 8), so the slot select and the size
                                    multiply left the split decision
   Table addresses per buffer       Both map buffers' addresses are formed and a flop of its own selects
                                    one, last ahead of the code tables
   Subtraction stage in R+4         The tail select and subtraction left the path from ``pair_split`` to
                                    the lane results, the tail moves in the difference registers, and the
                                    stage aligns the residuals with the codes
   Offsets loaded from R+4          The field offsets load as a tile's first pair leaves the subtraction,
                                    because the tile before may still be in the lanes
   Offsets copied per lane          One set of offsets needed a buffer tree to every lane's field shifts
   Staging read address split       The word index is added to the low six bits of the word address, and the
                                    carry selects a copy of the upper bits incremented once per drain. The
                                    27-bit add (+43.2 ps at 1.0 GHz) was release 1.2's worst path
   Own valid bit per select copy    ``wb_ready`` reaches the fill count and each output select copy through a
                                    gate of its own, with no shared ``take`` net, so the ready and output
                                    paths through the copies fit the 0.800 ns cycle together
   ===============================  ===========================================================================

At a tile boundary the bits of the old tile that remain after its last full
word move into a 256-bit tail register, which is written to the old staging
buffer in the next cycle, whatever follows. The accumulator restarts at bit 0
with the new tile's header and first chunk, so a tile costs no cycle beyond
its pairs.

8. Unit boundaries
==================

The signals below join the units. All are on ``clk`` unless noted, and
``rst_sync_n`` resets them synchronously.

.. table:: Scan to tile control

   ======================  =====  ===========================================================
   Signal                  Width  Meaning
   ======================  =====  ===========================================================
   ``scan_wr_ce``          2      Write of the color and map buffer pair selected (one-hot)
   ``scan_wr_row``         6      Row written
   ``scan_color_wd``       256    Color row (to both color buffers' write data)
   ``scan_map_wd``         21     Map row (to both map buffers' write data)
   ``scan_handoff``        1      Pulse with the last write (row 63) of a well-formed tile
   ``scan_desc_valid``     1      Pulse when the descriptor below is valid, at most 2 cycles after ``scan_handoff``
   ``scan_min``            32     Channel minimums, R in [7:0]
   ``scan_max``            32     Channel maximums
   ``scan_frag_total``     10     Fragment total F (128 to 512)
   ``scan_tile_addr``      32     ``frag_addr`` of beat 0
   ``scan_force_raw``      1      Mode sampled with beat 0
   ``scan_esc_prefix``     8      Escape prefix sampled with beat 0
   ``scan_esc_len``        4      Escape prefix length P sampled with beat 0
   ``scan_busy``           1      A tile is in scan (beat 0 accepted, not yet handed off or dropped)
   ``scan_drop``           1      Pulse when a malformed tile is dropped
   ======================  =====  ===========================================================

.. table:: Tile control to scan and input

   ======================  =====  ===========================================================
   Signal                  Width  Meaning
   ======================  =====  ===========================================================
   ``scan_buf``            1      Buffer pair that the scan writes next
   ``scan_buf_free``       1      That pair may be written in this cycle
   ======================  =====  ===========================================================

``scan_buf_free`` rises in the cycle after the encode's last read of the
pair. ``u_frag_in`` holds beats in its skid entries while it is low, so the
first write of a tile can follow that read with no idle cycle.

``u_tile_ctrl`` keeps the settings of each buffer pair's tile in a slot
(``tile_bits``, ``tile_min``, ``tile_width``, ``tile_esc_prefix``,
``tile_esc_len``, ``tile_addr`` and ``tile_raw``). ``u_ptr_coder`` reads a
tile's code sizes and escape setting in R+2 of its first pair and its raw
decision in R+3, and ``u_residual`` reads its minimum and widths in R+3. The
descriptor is written two cycles after the handoff and the raw decision one
cycle later, and the first read follows the handoff, so the slot is in place
in both cycles. A slot is not written again before its buffer pair has been
read to its last row.

The coder passes each pair to the residual path in three steps, as the
table below gives. Each signal is registered in the coder, except
``list_raw``, which selects the slot's raw decision on a tile's first pair.

.. table:: Pointer coder to residual path

   ======================  =====  ===========================================================
   Signal                  Width  Meaning
   ======================  =====  ===========================================================
   ``list_valid``          1      A pair is in R+3, the fragment list
   ``list_first``          1      It is its tile's first pair
   ``list_buf``            1      Its buffer pair
   ``list_raw``            1      Its tile is uncompressed
   ``list_count0``         3      Fragment count of pixel 0 (1 to 4)
   ``list_ptr0``           5      Renumbered pointers of pixel 0 (map row bits [8:4]), to
                                  ``u_raw_expand``
   ``list_ptr1``           5      The same for pixel 1 (map row bits [17:13])
   ``gather_valid``        1      A pair is in R+4, the subtraction
   ``gather_first``        1      It is its tile's first pair
   ``pair_valid``          1      A pair is in R+5, the lanes
   ``pair_first``          1      It is its tile's first pair
   ``pair_last``           1      It is its tile's last pair
   ``pair_buf``            1      Its buffer pair
   ``pair_raw``            1      Its tile is uncompressed
   ``pair_split``          1      It is merged in two parts
   ``pair_count``          4      Fragments of the pair (8 for an uncompressed tile)
   ``pair_codes``          24     Code of pixel 0, then code of pixel 1 from bit ``len0``
   ``pair_code_bits``      5      ``len0 + len1``
   ``pair_bits_head``      9      Chunk length, or that of the first part of a split pair
   ``pair_bits_tail``      9      Residual bits of the second part of a split pair
   ``hold_split``          1      The first cycle of a split pair in the lanes. Every stage
                                  before the lanes holds
   ``hold_split_next``     1      Next value of ``hold_split``, to ``u_tile_ctrl``
   ======================  =====  ===========================================================

.. table:: Tile control to writeback

   ======================  =====  ===========================================================
   Signal                  Width  Meaning
   ======================  =====  ===========================================================
   ``drain_start``         1      Pulse: a tile is complete in a staging buffer
   ``drain_stage``         1      Its staging buffer
   ``drain_words``         7      Word count (1 to 64)
   ``drain_raw``           1      Uncompressed flag
   ``drain_addr``          32     Tile base address
   ``drain_done``          1      From ``u_wb_out``: pulse with the last staging read of a tile
   ======================  =====  ===========================================================

``u_wb_out`` reads a staging buffer with its own ``stage_rd_ce`` (2 bits)
and ``stage_rd_addr`` (6 bits). The packer writes with ``stage_wr_ce``,
``stage_wr_addr`` and ``stage_wd``. The top joins them, and the two never
meet in one cycle.

.. table:: Configuration crossing to the core

   ======================  =====  ===========================================================
   Signal                  Width  Meaning
   ======================  =====  ===========================================================
   ``cfg_enable``          1      Encoder enable, core copy (0 after a core reset)
   ``cfg_force_raw``       1      Mode
   ``cfg_esc_prefix``      8      Escape prefix
   ``cfg_esc_len``         4      Escape prefix length P
   ``tab_we``              1      Pulse: write ``tab_wd`` to row ``tab_row`` of both tables
   ``tab_row``             6      Row
   ``tab_wd``              256    Row contents
   ``core_idle``           1      To ``u_cfg_cdc``: no tile in scan or encode
   ``core_drop``           1      To ``u_cfg_cdc``: pulse per dropped malformed tile
   ======================  =====  ===========================================================

The core commits a table row (``tab_we``) only while ``cfg_enable`` is 0
and ``core_idle`` is 1, and otherwise refuses it. The code table macros are
read by ``u_ptr_coder`` only during an encode, so a commit never meets a
read.

9. Interfaces
=============

doc/interface.rst gives every port and register, with the outcome wherever
requests meet on one resource.

.. table:: Interfaces

   ==============  =========================================================  ===========  =====
   Interface       Ports                                                      Clock        Edge
   ==============  =========================================================  ===========  =====
   Fragment input  ``frag_valid``, ``frag_ready``, ``frag_data[271:0]``,      ``clk``      West
                   ``frag_addr[31:0]``, ``frag_last``
   Writeback       ``wb_valid``, ``wb_ready``, ``wb_data[255:0]``,            ``clk``      East
                   ``wb_addr[31:0]``, ``wb_size[7:0]``
   APB4            ``apb_psel``, ``apb_penable``, ``apb_pwrite``,             ``apb_clk``  North
                   ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                   ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
                   ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   Scan            ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``         both         North
   Clocks, resets  ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``                          North
   ==============  =========================================================  ===========  =====

``wb_addr`` is each word's own byte address, the tile base plus 32 times the
word index, so the cache slice needs no word count to place data.
``wb_size[6:0]`` is the tile's word count and ``wb_size[7]`` is set for an
uncompressed tile.

10. Clocks, resets and modes
============================

.. table:: Modes

   =========  ==========  ================================  ===============
   Mode       ``clk``     ``apb_clk``                       Case analysis
   =========  ==========  ================================  ===============
   ``func``   0.800 ns    5.000 ns, asynchronous to clk     ``scan_en = 0``
              1.000 ns
   ``shift``  10.0 ns     10.0 ns, asynchronous to clk      ``scan_en = 1``
   =========  ==========  ================================  ===============

The block is built in two grades from one RTL, each with its own layout,
flow settings and sign-off configuration. The function, the rate rule in
cycles, the macros, the outline, the pin edges, the layers and the ``apb_clk``
and ``shift`` clocks are the same in both. The port budgets keep their
share of the core period, which the parent must give at either grade. In
the performance part the blend unit, the memory crossbar with its
arbitration and the cache slice close at 1.25 GHz, and the parent's budget
gives each side the same share of the cycle as at 1.0 GHz. At 650 ps the
writeback budget would leave the block 120 ps of a 0.800 ns cycle, which no
valid/ready port of this width meets.

.. table:: Grades

   ================================  ===================  ===================
   Item                              1.0 GHz grade        1.25 GHz grade
   ================================  ===================  ===================
   ``clk`` in ``func``, SS           1.000 ns             0.800 ns
   Fragment input, in and out        450 ps (45%)         360 ps (45%)
   Writeback, in and out             650 ps (65%)         520 ps (65%)
   APB, on ``apb_clk``               2.5 ns               2.5 ns
   Scan ports on ``clk``, ``func``   500 ps (50%)         400 ps (50%)
   Crossing and reset bound          1.0 ns               0.8 ns
   Setup and hold uncertainty        30 and 8 ps          30 and 8 ps
   Macro power for the drop          6 and 1 mW           7.5 and 1.25 mW
   Sign-off configuration            ``piautos_cce``      ``piautos_cce_1250``
   Constraints (``func``)            func.sdc             func_1250.sdc
   ================================  ===================  ===================

Uncertainty stays in picoseconds at both grades, because jitter and the
clock's distribution error do not scale with the period. The scan ports
carry no functional data, so in ``func`` each gets half the core period.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock in both
modes, with 5% OCV, and 10% on the typical-only fakeram views. There are no
generated clocks.

Clock gates are ICG cells behind ``cce_clock_gate``, one per register bank
with a common load enable, with the test enable on ``scan_en``. A bank with a
synchronous reset takes ``~rst_sync_n`` into its gate enable, so it is clocked
through reset. The gate sits ahead of the clock tree and sees an earlier edge
than its flops, so every enable is decoded from flops (or ``frag_valid``)
through at most six cells of the synthesized netlist. Where the load
condition is deeper (the staging records in ``u_tile_ctrl`` and the pending
drain in ``u_wb_out``), the gate takes a wider enable from flops and the bank
keeps its select. The fragment input register and the scan unit's pair
figures have no load enable of their own and are gated by the valid bit of
the data they carry, because nothing reads them while it is low.

The synthesized netlist holds 45 gates on ``clk`` and 33 on ``apb_clk``. Of
the 7,121 flops on ``clk``, 6,917 (97.1%) are clocked through a gate
(scripts/clock_gate_count.py counts them, run grade_freeze at commit
decec4d, the same at both grades). The ``clk`` banks of eight bits
or more that stay ungated are listed below.

.. table:: Ungated banks on clk

   =================  ================================================  ====  =========================================================
   Unit               Registers                                         Bits  Reason
   =================  ================================================  ====  =========================================================
   ``u_wb_out``       ``read_select``, ``select_valid`` (ten copies)    40    Enabled by ``wb_ready``, which arrives 65% into the
                                                                              cycle, and launches the writeback output paths
   ``u_ptr_coder``    ``issue_ce``, ``issue_addr0``, ``issue_addr1``    13    Loads every cycle (table address of a held repeat read)
   ``u_tile_ctrl``    ``issued_ce``, ``issued_addr``                    8     Loads every cycle (buffer address of a held repeat read)
   ``u_tile_ctrl``    ``scan_buf``, ``scan_buf_free``, ``pair_*``       8     Buffer pair state, updated every cycle
   ``u_wb_out``       ``active``, ``pending``, ``stage_rd_addr``        8     Drain state, updated in every cycle of a drain
   =================  ================================================  ====  =========================================================

The other 127 ungated flops are control registers of one to seven bits
(valid flags, counters, holds and the reset and crossing synchronizers), for
which a gate would cost about as much as it saves.

Each reset input is synchronized in each clock domain by ``cce_reset_sync``,
four instances in all. Each has two outputs.

.. table:: Reset synchronizer outputs

   ==================  ===========================================================================
   Output              Use
   ==================  ===========================================================================
   ``rst_async_n``     Asserts with the input, releases after two clocks. Gates the port outputs
                       ``frag_ready``, ``wb_valid`` and ``apb_pready``, and drives nothing else.
   ``rst_sync_n``      ``rst_async_n`` registered once more, so it asserts and releases on an edge.
                       Resets every other flop synchronously.
   ==================  ===========================================================================

The two synchronizer stages are the only non-scan flops. Every other flop
resets synchronously from ``rst_sync_n``, because no ASAP7 scan flop has an
asynchronous reset, and because an asynchronous assertion reaching the D
logic of synchronous-reset flops would arrive at different times and could
start a table commit from a half-reset handshake.

``frag_ready``, ``wb_valid`` and ``apb_pready`` are gated by their domain's
``rst_async_n``, so no handshake completes at a port from the moment a reset
input falls. The logic behind each port never reads the gated output. It
takes the handshake from the flop behind the gate (the input's ready flop,
the output queue's fill count, the APB response flop), qualified by
``rst_sync_n`` through the synchronous reset of the flops it loads, or
directly where they have none (the status word's busy bit). No D input or
gate enable depends on ``rst_async_n``. At the first edge after a reset
input falls the flops still see ``rst_sync_n`` high, so the core can take a
beat or a word there that the port did not exchange. The next edge clears it
with the rest of the domain, before it reaches a macro or the other domain.

.. table:: Reset of one domain alone

   ===================  ===============================================================================
   Reset                Outcome
   ===================  ===============================================================================
   ``rst_n`` alone      Every tile in flight is dropped. ``frag_ready`` and ``wb_valid`` stay low until
                        release. The APB registers and the macro contents are kept. A table commit in
                        progress ends with PSLVERR. The core's configuration resets to disabled, and
                        the APB side sends the whole configuration again once the core is out of reset.
                        An overflow event not yet sent is cleared, and ``STATUS.OVERFLOW`` keeps a set
                        from an event sent before the reset, although the reset drops that tile.
   ``apb_rst_n`` alone  The registers return to their reset values (encoder disabled) and ``apb_pready``
                        stays low until release. The core finishes the tiles in flight under their own
                        settings and then stops taking tiles. ``STATUS.OVERFLOW`` is cleared, and an
                        overflow event in the core at the reset, or taken before the status link is up
                        again, is lost. A drop is lost if the scan unit takes its ending beat while the
                        status link is down, and sets the bit if it takes it later, even when the tile's
                        beats were accepted before the reset.
   ===================  ===============================================================================

Both ends of every handshake in ``cce_cfg_cdc`` are held clear while either
reset is asserted, and start again only when both domains are out of reset,
so a reset of one side can neither create nor lose a transfer.

The status word carries the core's enable, its busy flag and the drop flag,
and from release 2.1 the overflow event. The core keeps a drop or an
overflow event in a pending flop until the next word is sent and copies it
into the word's held bits, which stay stable until the word is
acknowledged. The APB side turns each received bit into a one-cycle set
pulse of its sticky bit. A word is sent every round trip of about three
``apb_clk`` and three ``clk`` cycles, so ``STATUS.OVERFLOW`` is set about
30 ns after the tile's last beat, and within 100 ns at the clocks of
section 10. Once ``STATUS.BUSY`` reads 0 after a tile, ``OVERFLOW`` shows
that tile.

The status flags are events, not transfers, and a reset can lose them. The
core clears its pending flops while the status link is down, which is while
either reset is asserted and until 16 ``clk`` cycles after both are
released in the core (about 18 cycles after ``apb_rst_n`` rises). An event
that falls in that time is lost. After a core reset no tile reaches its
size decision before the link is up, because the core's copy of the
configuration stays disabled until the APB side sends it again. After an
APB reset a tile that was part-way in finishes, and its overflow event is
lost if its last beat is accepted during the reset or up to about 12 cycles
after release.

11. Floorplan
=============

The outline is 2:1 and sized for 48% utilization, counted as standard cells
plus macros over the core, and fixed at RTL freeze. Macros follow the data
flow from west to east.

::

    north: apb_*, scan_*, clk, apb_clk, resets
    +------------+-------------------------------------------+------------+
    | color_buf1 |        code_tab0 | coder | code_tab1       | stage_buf1 |
    | pins east  |        pins east |       | pins west       | pins west  |
    +------------+          scan, residual, packer,          +------------+
    | frag_* in  |          control, map buffers              | out queue  |-> wb_*
    +------------+                                           +------------+
    | color_buf0 |                                           | stage_buf0 |
    | pins east  |                                           | pins west  |
    +------------+-------------------------------------------+------------+

The color buffers sit at the west corners, mirrored so that their pins face
the scan and residual logic, and the fragment input pins use the west edge
between them. The code tables sit at the north edge in the middle, facing
each other across a channel that holds the coder. The staging buffers sit at
the east corners with their pins facing the packer, and the output queue
sits between them next to the writeback pins. Macros block M1 to M4, so
buses cross them on M5 to M7. Signals use M1 to M7, and M8 and M9 carry
power only.

From release 2.1 the block carries 364 spare cells in 28 clusters, placed by
region along the data flow so that every unit has spares within 25 um. A
cluster holds two scan flops on the ungated root clock of its domain and in
the scan chains, ten gates (NAND2, NOR2, inverter, buffer, AOI22, OAI22,
XOR2 and AO22 in place of the multiplexer that the kit lacks) and a tie
cell that holds every spare input low. A later change can wire them on M1
to M5 without moving a cell (Piautos-CCE Implementation Flow, section 13).
The change of release 2.1 (section 4.9) took 60 of them at 1.0 GHz and 62
at 1.25 GHz.

11.1 Compact derivative
-----------------------

From release 3.0 the block has a derivative, ``piautos_cce_compact``, for a
render backend row that keeps its height and gives up width. It has the
function of release 2.1 with ``STATUS.OVERFLOW`` (section 4.9), the ports,
clocks, modes and constraints of the 1.0 GHz grade, and the same macro
places relative to the core's edges. It departs from the 48% and 2:1 rule
of this section on purpose. Sized at 65% utilization with the 2:1 outline,
the core would be 103.68 um high and leave 10 um between the stacked 64x256
macros, too little for the 307 fragment or 298 writeback pins and the buses
behind them. The derivative therefore keeps the core height of 120.96 um,
which leaves 26.64 um between the stacked macros as in the released block,
and takes its width from the area.

The derivative's outline is compared with the released block's below.

.. table:: Outline of the derivative

   ==========================  ==========================  ==========================
   Quantity                    Released block              Derivative
   ==========================  ==========================  ==========================
   Core (um)                   241.920 x 120.960           177.552 x 120.960
   Die (um)                    246.240 x 125.280           181.872 x 125.280
   Die area (um2)              30,849                      22,785
   Utilization at sizing       47.7%                       64.9%
   Core aspect ratio           2.00                        1.47
   Code table channel (um)     30                          28
   Spare cells                 364 in 28 clusters          355 in 23 clusters
   ==========================  ==========================  ==========================

Utilization at sizing counts the frozen 4,486 um2 of cells and the 9,460 um2
of macros over the core. The code tables close up to a 28 um channel so
that their halos clear those of the corner macros on the narrower core. The
derivative's spare clusters near the APB registers carry more gates than
the released ones, because the change of release 2.1 took 38 to 39 gates on
the APB side.

12. Power
=========

The grid is M1 and M2 followpins, M5 and M6 straps, M7 straps, and M8 and M9
straps of 1.6 um, with the block's supply pins on M9. The parent grid is
taken to join each M9 strap at least every 40 um.

Static IR drop is at most 2% of the supply on each rail, taking 6 mW for
each 64x256 macro and 1 mW for each 64x21 at 1.0 GHz, scaled with the clock
to 7.5 and 1.25 mW at 1.25 GHz. The SRAM clocks are gated (section 3), so
the Liberty's clock pin energy of each macro follows its duty and can't
make up part of that figure. The drop analysis therefore adds the whole
estimate (6.0 and 1.0 mW, 7.5 and 1.25 mW at 1.25 GHz) to whatever the
Liberty gives. Every macro then carries at least its figure at any duty,
and the power figure overstates macro power by the Liberty's share.

Power is given on three activities at TT, each from a simulation of the
final netlist with the bench's SRAM models. The table below defines them.
Macro power rests on the kit's typical-only fakeram views, so every macro
figure is an estimate.

.. table:: Power figures

   ===========  ==============================================================  =======================
   Figure       Activity                                                        Macro power
   ===========  ==============================================================  =======================
   Workload     The bench's workload run, about 19.3 us, reset and table load   Liberty plus the
                included                                                        estimate above
   Tile window  The workload run from the first fragment beat to the last       Liberty only
                writeback word
   Idle         Both clocks running after reset and a table load, with no       Liberty only
                beat, no APB access and ``wb_ready`` high, for 2 us or more
   ===========  ==============================================================  =======================

The kit's fakeram Liberty puts a macro's whole energy, 1.345 pJ, on each
edge of its clock pin whatever ``ce_in`` is, so gating a macro's clock saves
2.69 mW at 1 GHz in every cycle without an access. A real SRAM takes most of
its energy per access, so in silicon the saving is the clock pin, the
macro's standby clock power and the gate's share of the tree.

13. Test
========

Full scan uses 16 chains, 15 on ``clk`` and 1 on ``apb_clk``, so no chain
crosses domains. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement. No chain ends on a
synchronizer's first stage. The scan ports are declared in the RTL, outputs
tied low.
