.. ==========================================================================
.. interface.rst: ports, registers and ordering of Piautos-CCE
.. ==========================================================================

=============================
Piautos-CCE Interface
=============================

1. Ports
========

The ports of ``piautos_cce`` are listed below. Inputs on ``clk`` are sampled
on its rising edge, inputs on ``apb_clk`` on that clock's rising edge.

.. table:: Ports

   ======================  ====  =====  ===========  =================================================
   Port                    Dir   Width  Clock        Description
   ======================  ====  =====  ===========  =================================================
   ``clk``                 in    1                   Core clock, 1.0 or 1.25 GHz by grade
   ``rst_n``               in    1      async        Core reset, active low
   ``apb_clk``             in    1                   APB clock, 200 MHz, asynchronous to ``clk``
   ``apb_rst_n``           in    1      async        APB reset, active low
   ``frag_valid``          in    1      ``clk``      Beat valid
   ``frag_ready``          out   1      ``clk``      Beat accepted when both are high
   ``frag_data``           in    272    ``clk``      Two pixels (specification, section 4.1)
   ``frag_addr``           in    32     ``clk``      Tile base address, sampled on beat 0
   ``frag_last``           in    1      ``clk``      Last beat of the tile (beat 63)
   ``wb_valid``            out   1      ``clk``      Word valid
   ``wb_ready``            in    1      ``clk``      Word taken when both are high
   ``wb_data``             out   256    ``clk``      Staging word
   ``wb_addr``             out   32     ``clk``      Byte address of this word: base + 32 x word index
   ``wb_size``             out   8      ``clk``      [6:0] tile word count (1 to 64), [7] uncompressed
   ``apb_psel``            in    1      ``apb_clk``  APB4 select
   ``apb_penable``         in    1      ``apb_clk``  APB4 enable
   ``apb_pwrite``          in    1      ``apb_clk``  APB4 write
   ``apb_paddr``           in    12     ``apb_clk``  Byte address, bits [1:0] ignored
   ``apb_pwdata``          in    32     ``apb_clk``  Write data
   ``apb_pstrb``           in    4      ``apb_clk``  Write strobes
   ``apb_pprot``           in    3      ``apb_clk``  Ignored
   ``apb_prdata``          out   32     ``apb_clk``  Read data
   ``apb_pready``          out   1      ``apb_clk``  Transfer ends when high in the access phase
   ``apb_pslverr``         out   1      ``apb_clk``  Error, valid with ``apb_pready``
   ``scan_en``             in    1                   Scan shift enable, 0 in functional mode
   ``scan_in``             in    16                  Scan chain inputs
   ``scan_out``            out   16                  Scan chain outputs (0 in the RTL)
   ======================  ====  =====  ===========  =================================================

2. Fragment input
=================

A beat is taken at a rising edge of ``clk`` where ``frag_valid`` and
``frag_ready`` are both high. ``frag_ready`` comes from a flop. It may be
high while ``frag_valid`` is low, and the blend unit may hold ``frag_valid``
low between any two beats. A beat's ``frag_data``, ``frag_addr`` and
``frag_last`` are sampled only with the beat.

Beats are counted from 0 within a tile. ``frag_addr`` is taken on beat 0,
and its bits [4:0] should be 0. A well-formed tile is 64 beats with
``frag_last`` high on beat 63 and low on the others.

.. table:: Malformed tiles

   ===========================================  ===================================================
   Case                                         Outcome
   ===========================================  ===================================================
   ``frag_last`` on beat k < 63 (short tile)    Tile dropped. The next beat is beat 0 of a new tile.
   No ``frag_last`` on beat 63 (long tile)      Tile dropped. Further beats are discarded up to and
                                                including the next beat with ``frag_last``, and the
                                                beat after it is beat 0 of a new tile.
   ===========================================  ===================================================

Each dropped tile sets ``STATUS.MALFORMED`` about 30 ns after the scan unit
takes the beat that ends it (``frag_last``, or beat 63 of a long tile). The
scan unit takes a tile's first beat only when a color buffer is free, so
behind a stalled writeback this can be long after the beat was accepted. A
dropped tile produces no writeback words and does not change the order or content of the tiles
around it.

``frag_ready`` is low while ``CTRL.ENABLE`` (as the core holds it) is 0 and
no tile is part-way in (a long tile is part-way in until the beat with
``frag_last`` that ends its discard), while the core is in reset, and while the input has
no room. Because ``frag_ready`` comes from a flop, it follows the core's
enable one cycle late, so a beat 0 can still be accepted in the cycle after
the enable clears. A tile whose beat 0 was accepted is accepted to its end even when
the encoder is disabled meanwhile. Sustained input is accepted at the rate
of specification section 6.

3. Writeback
============

A word is taken at a rising edge of ``clk`` where ``wb_valid`` and
``wb_ready`` are both high. Once ``wb_valid`` is high, it stays high and
``wb_data``, ``wb_addr`` and ``wb_size`` stay unchanged until the word is
taken, except through a core reset. ``wb_ready`` may be held low for any
number of cycles. Tiles leave in the order in which their first beats were
accepted, and a tile's words leave in order, word 0 first.

``wb_addr`` of word w of a tile is the tile's ``frag_addr`` plus 32 x w,
modulo 2^32. ``wb_size`` is the same on every word of a tile.

4. Registers
============

The registers are 32 bits wide on ``apb_clk``. Unlisted addresses read as 0
and ignore writes, with ``apb_pslverr`` low. Bits outside the listed fields
read as 0 and ignore writes. ``apb_pstrb`` selects the bytes
written, except on ``TABLE_ROW``.

.. table:: Register map

   ======  ===============  ======  ============  ==============================================
   Offset  Name             Access  Reset         Fields
   ======  ===============  ======  ============  ==============================================
   0x000   ``CTRL``         RW      0x0000_0000   [0] ENABLE, [1] FORCE_RAW
   0x004   ``STATUS``       RO/W1C  0x0000_0000   [0] CORE_ENABLED, [1] BUSY, [2] MALFORMED (W1C),
                                                  [3] OVERFLOW (W1C, from release 2.1)
   0x008   ``ESCAPE``       RW      0x0000_08FF   [7:0] PREFIX, [11:8] LENGTH (1 to 8)
   0x00C   ``TABLE_ROW``    RW      0x0000_0000   [5:0] ROW; a write commits the holding register
   0x020   ``TABLE_DATA0``  RW      0x0000_0000   Holding register bits [31:0]
   ...     ...              ...     ...           ...
   0x03C   ``TABLE_DATA7``  RW      0x0000_0000   Holding register bits [255:224]
   ======  ===============  ======  ============  ==============================================

``STATUS.CORE_ENABLED`` is the core's copy of ``CTRL.ENABLE`` seen through a
synchronizer. ``STATUS.BUSY`` is set while a tile is in scan, encode or
drain, or while a configuration transfer to the core is pending. A tile is
in drain until its last word has been taken on ``wb_*``, words waiting in
the output queue included. After a
transfer it stays set until two status words have come back from the core,
so ``STATUS.CORE_ENABLED`` is current once ``STATUS.BUSY`` reads 0. Every
``CTRL`` write with ``apb_pstrb[0]`` high and every ``ESCAPE`` write that is
not refused is a configuration transfer, even when the value is unchanged,
and ``STATUS.BUSY`` reads 1 from the edge at which it takes effect. At the
clocks of the specification's section 10, ``STATUS.BUSY`` reads 0 within
100 ns after the later of the last word being taken and the last such
write.
``STATUS.MALFORMED`` is sticky and cleared by writing 1 to bit 2.

``STATUS.OVERFLOW`` exists from release 2.1, and release 2.0 reads bit 3
as 0. It is set when the size bound of the Piautos-CCE Encoder
Specification, section 4.8, sends a well-formed tile uncompressed while the
tile's own FORCE_RAW, sampled with its beat 0, is clear. A tile sent
uncompressed by its own FORCE_RAW, a coded tile and a dropped tile never set
it. The bound is not the coded size, and the specification's section 4.9
gives a tile that sets the bit although it would have fitted. At the
clocks of the specification's section 10 the bit is set within 100 ns of
the tile's last beat, and once ``STATUS.BUSY`` reads 0 after a tile it
shows that tile. It is sticky and cleared by writing 1 to
bit 3.

A write to ``ESCAPE`` whose resulting LENGTH is 0 or above 8 ends with
``apb_pslverr`` and changes nothing.

Every transfer ends in its first access cycle, except a write to
``TABLE_ROW`` that passes rules 1 and 2 below, which holds ``apb_pready``
low until the core has answered (three or four wait states), and the first
transfer after an APB reset whose setup phase fell while the slave was
still in reset, which the slave answers at the fourth rising edge of
``apb_clk`` after ``apb_rst_n`` rises (up to three wait states). The slave answers at the
``apb_clk`` edge before the transfer ends. A read returns the register as
it stood before that edge, and a write takes effect at it.

4.1 Table row commit
--------------------

A write to ``TABLE_ROW`` asks for ``TABLE_DATA0`` to ``TABLE_DATA7`` to be
written to row ROW of both code tables. It succeeds, with ``apb_pslverr``
low, only when all of the following hold, and then both tables hold the row
when the transfer ends.

1. No entry of the holding register has a length field above 12.
2. ``CTRL.ENABLE`` and ``STATUS.BUSY`` read 0 at the edge that samples the
   setup phase.
3. In the core, the enable is clear and no tile is in scan or encode when
   the request arrives.
4. Neither reset is asserted before the core's answer returns.

Otherwise it ends with ``apb_pslverr`` high. A row refused by rules 1 to 3
never changes. When a reset falls after the core has written the row but
before its answer returns (rule 4), the row holds the complete new contents
and the transfer ends with ``apb_pslverr`` (core reset) or is ended by the
APB reset itself. A row never holds part of the old and part of the new
contents. ``TABLE_ROW`` reads back the ROW of the last write.

5. Ordering
===========

The table below gives the outcome wherever requests meet on one address or
resource.

.. table:: Meeting requests

   ===================================================  ==========================================================
   Case                                                 Outcome
   ===================================================  ==========================================================
   Table commit while the core has a tile in scan or    Refused with PSLVERR. No row changes. The tile is coded
   encode, or its enable set                            with the rows that were there at its beat 0.
   ``CTRL.ENABLE`` set, then a commit before the        Refused with PSLVERR by rule 2. No row changes.
   core's status returns
   ``CTRL`` or ``ESCAPE`` written with tiles in flight  Tiles already started keep the settings sampled with their
                                                        beat 0. The first tile whose beat 0 the core accepts after
                                                        it has taken the change uses the new setting. A tile sets
                                                        ``STATUS.OVERFLOW`` by the FORCE_RAW of its own beat 0,
                                                        whatever ``CTRL.FORCE_RAW`` holds at its size decision.
   ``CTRL.ENABLE`` cleared during a tile's scan         That tile is accepted to its end and written back. No
                                                        further beat 0 is accepted.
   Two register writes in a row                         Both take effect in order. The core takes the last value
                                                        within 12 ``apb_clk`` cycles after the edge at which the
                                                        last write takes effect.
   ``STATUS.OVERFLOW`` set in the ``apb_clk`` cycle in  The bit stays set. A set before the write's edge is
   which a write clears it                              cleared, and one after it sets the bit again.
   ``rst_n`` asserted with traffic on every port        ``frag_ready`` and ``wb_valid`` fall with ``rst_n``. No
                                                        beat or word is exchanged while ``rst_n`` is low, and
                                                        ``wb_valid`` stays low after release until a new tile
                                                        is complete. Tiles in flight are lost, including the rest of
                                                        a tile part-way out on writeback, so fewer words than
                                                        ``wb_size`` appear for it. Words that did appear carry
                                                        their own addresses. A pending table commit ends with
                                                        PSLVERR. After release the core is disabled until the
                                                        configuration is sent again, within 12 ``apb_clk``
                                                        cycles after both resets are released.
                                                        ``STATUS.OVERFLOW`` stays set for a lost tile whose
                                                        event was sent before the reset, which it is 100 ns
                                                        after the tile's last beat. An event still in the core
                                                        is cleared and never sets the bit.
   ``apb_rst_n`` asserted with traffic on every port    ``apb_pready`` falls with ``apb_rst_n`` and no transfer
                                                        ends until after release. A master reset with the slave
                                                        abandons a transfer under way, as AMBA APB does. One
                                                        that the master holds through the reset is served after
                                                        release as a transfer whose setup phase fell in reset.
                                                        The registers take their reset values. Tiles in flight
                                                        are finished under their own settings. No new tile is
                                                        accepted once the core has the reset values.
                                                        ``STATUS.OVERFLOW`` reads 0. An overflow event in the
                                                        core at the reset, or of a tile whose last beat is
                                                        accepted during the reset or up to about 12 ``clk``
                                                        cycles after release, while the status link is still
                                                        down, is lost. A drop is lost if the scan unit takes its
                                                        ending beat while the status link is down, and sets the
                                                        bit if it takes it later, even when the tile's beats
                                                        were accepted before the reset.
   Access in the first cycle after a reset ends         Served normally: a beat may be accepted, or an APB
                                                        transfer end, in the first cycle in which ``frag_ready``
                                                        or ``apb_pready`` is high again. A ``STATUS`` read then
                                                        shows ``OVERFLOW`` as the reset left it.
   ===================================================  ==========================================================
