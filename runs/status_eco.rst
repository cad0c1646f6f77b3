.. ==========================================================================
.. status_eco.rst: metal-only STATUS.OVERFLOW change at both grades
.. ==========================================================================

===================================================
Run status_eco: STATUS.OVERFLOW as a Metal-Only ECO
===================================================

1. Runs
=======

Each grade's hold ECO'd block of run spare_freeze (layouts of commit
09feb8e) took the change of release 2.1 as a metal-only ECO, with ``make
status-route-record`` and ``make GRADE=1250 status-route-record``. The
patch in eco/status.patch was applied to a copy of the frozen sources, and
the copy was synthesized twice: as the block is, which gives the reference
netlist of sign-off, and with only the spare cells' gate masters, which
gives the new registers' fan-in cones in cells that the spares hold.
scripts/status_cones.py traced the cones of the six new registers and of
``apb_prdata[3]``, the one output that reads them, took each register onto
the nearest free spare flop of its clock and each gate onto the nearest
free spare of its master, and wrote the patched DEF. The changed nets were
then routed on M2 to M5 in a scratch session that held every other net
(Piautos-CCE Implementation Flow, section 11).

2. Cells Taken
==============

The change took the spare cells below. The cones need more inverters than
the clusters hold, so the mapping may put an inverter on a spare NAND2 or
NOR2 with its inputs joined, at a cost of 3 um against a spare inverter.

.. table:: Spare cells taken

   ==========================  ==================================  ==================================
   Figure                      1.0 GHz                             1.25 GHz
   ==========================  ==================================  ==================================
   Spare cells taken           60 of 364 (6 flops, 54 gates)       62 of 364 (6 flops, 56 gates)
   Gates                       NAND2 19, NOR2 19, INV 10, XOR2 2,  NAND2 20, NOR2 19, INV 11, XOR2 2,
                               OAI22 2, AO22 2                     OAI22 2, AO22 2
   Inverters on NAND2/NOR2     7                                   9
   Clusters used               11 of 28                            12 of 28
   APB clusters (apb0 to 3)    26 of 48 cells                      25 of 48 cells
   Crossing clusters (cdc)     10 of 24 cells                      11 of 24 cells
   Held status bit             ``spare_coder0_ff0``                ``spare_coder0_ff0``
   ==========================  ==================================  ==================================

The held bit of the status word (``u_cfg_cdc.hold_overflow``) and the
pending flop landed in cluster coder0, the nearest to their inputs, which lie
between tile control and the crossing. Each grade's status ECO configuration
names that spare flop in its crossing entry. The plan's estimate of about 13
gates counted the logic as written, while the cones in spare masters take
54 and 56: the APB side, with the decode of the ``STATUS`` address and the
transfer terms, takes 38 and 39 of them against 16 and 17 for tile control
and the crossing, and every register output reaches the cones inverted.

3. Nets Changed
===============

The table below gives the nets whose connections changed and how they were
routed. Every other net kept its wiring exactly, and only M1 to M5 and the
vias V1 to V4 changed.

.. table:: Nets of the change

   ====================================  ===============  ===============
   Figure                                1.0 GHz          1.25 GHz
   ====================================  ===============  ===============
   Changed nets                          101              104
   New nets                              54               56
   Tie nets of the clusters used         11               12
   Scan chain nets (spare flop outputs)  6                6
   Other nets that gained a load         29               29
   Wire length M2/M3/M4/M5 (um)          169/331/572/721  238/364/512/638
   Vias                                  1,410            1,346
   Nets moved beyond the changed nets    0                0
   Layers with changed shapes            M1 to M5         M1 to M5
   ====================================  ===============  ===============

One net at each grade (``net431`` and ``net539``) lost its only load, the
output buffer of ``apb_prdata[3]``, which now reads the OR of the read word's
bit and the new read flop. It keeps its driver and no wire.

The first mapping at 1.25 GHz stopped: the pending flop's cone tapped the
APB reset's synchronizer in the core (``u_rst_apb_on_core``), whose output
net runs on M6 and M7 to ``scan_out[6]``. A net that gains a load is routed
again, and that would have moved the held layers. The pending flop now takes
the core reset alone. While the status link is down its request and
acknowledge are both held clear, so a status send falls in every cycle and
clears the pending event, as the link's reset did before (Encoder
Specification, section 10). The mapping now refuses any tap of a net with
wiring above M5.

4. Before and After
===================

The table below compares each grade's hold ECO'd block with the block after
the change, both signed off in run spare_freeze.

.. table:: Sign-off before and after the change

   ============================  ============  ============  ============  ============
   Figure                        1.0 GHz       1.0 GHz       1.25 GHz      1.25 GHz
                                 hold ECO      status ECO    hold ECO      status ECO
   ============================  ============  ============  ============  ============
   Verdict, checks passed        PASS, 29      PASS, 30      PASS, 29      PASS, 30
   Setup at SS (ps)              +64.8         +64.8         +36.5         +36.5
   Setup at FF (ps)              +179.6        +179.6        +129.1        +128.7
   Hold at FF, func/shift (ps)   +12.1/+12.1   +12.1/+12.1   +12.1/+12.1   +12.1/+12.1
   Shift setup at SS (ps)        +645.6        +645.4        +395.3        +395.0
   Cells added/removed/moved     29/0/0        0/0/0         15/0/0        0/0/0
   Cells resized                 0             0             0             0
   Nets rerouted                 60            101           30            104
   Power at TT (mW)              59.05         59.05         73.51         73.51
   ``clk`` insertion at SS (ps)  230.2         230.4         244.2         244.4
   ============================  ============  ============  ============  ============

The change cost 0.04 ps of setup at SS at 1.0 GHz and none at 1.25 GHz,
and 0.4 ps at FF at 1.25 GHz. Its own paths are short and none is among
the worst. The status ECO configurations hold setup at SS to the hold
ECO'd block's less 5 ps (59.8 and 31.5 ps).

5. Checks
=========

Sign-off's equivalence check proved each status ECO'd netlist equal to the
copy's synthesized netlist, and its RTL check to the patched RTL. The frozen
check held ports, pins, outline, the base layers and the clock tree, and
M6 to M9 with V5 to V8, and counted the changed nets as its rerouted nets.
The crossings check found the held bit's entry. The patched bench passed
on both netlists in the gate-level runs.

The lines below are from the 1.25 GHz grade's route record
(``status_eco/record.txt``) and its sign-off run.

::

    Changed nets                                       104
    Nets whose wiring changed beyond the changed nets  0
    Nets with other pins than in the patched DEF       0
    status_route_check: PASS, 104 changed nets, no other net moved, shapes
      changed only on M1 M2 M3 M4 M5 V1 V2 V3 V4
    PASS  crossings    8 of 8 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  frozen       13 of 13 items passed, 161 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 115 s
    SIGNOFF PASS piautos_cce_1250_status_eco: 30 passed; not applicable:
      antenna, rebuilt, levels, record

6. Not Checked
==============

The spare cells taken hold no setup or hold repair of their own: the
change's paths are timed as they were placed. No gate-level run of the new
bit at the fast corner was made apart from sign-off's own.
