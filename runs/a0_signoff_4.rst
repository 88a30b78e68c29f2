A0 with the flow timed as sign-off times it
===========================================

On the layout of run S3 the flow's final stage read setup WNS 9.8 ps at SS and ``lookup_ready`` 9.8 ps beyond its A1 reserve, where the sign-off command read 92.0 ps and 115.7 ps on the same constraints. The repair on the routed database works against the flow's figure, so the gap cost cells and SLVT share, and A1's ready path would have been judged on it.

Cause of the gap
----------------

``lookup_ready`` and the worst register-to-register path at SS, and the worst hold path at FF, were set beside sign-off's reports element by element on the S3 layout (clock arrivals, reference pin, each cell and net delay, derates, pessimism removal, parasitics and their corner). The derates (5% OCV from the SDC) and the SRAM's view were the same in both. Five causes remained, each measured by changing one thing at a time:

.. list-table::
   :header-rows: 1

   * - flow's reading of S3
     - setup WNS at SS (ps)
     - ``lookup_ready`` beyond reserve (ps)
     - hold WNS at FF (ps)
   * - final stage as it stood (three corners, constraints read before parasitics)
     - 9.8
     - 9.8
     - 6.7
   * - placer and repair aimed at sign-off's plain table reading
     - 88.2
     - 89.6
     - 12.0
   * - the same with sign-off's SPEF in place of the flow's
     - 91.2
     - 91.9
     - 11.9
   * - one corner per session, parasitics read before constraints
     - 88.1
     - 88.1
     - 12.0
   * - OpenROAD's timer, one corner, the flow's SPEF
     - 89.0
     - 113.4
     - 12.0
   * - sign-off
     - 92.0
     - 115.7
     - 11.9

1. The placement hook aimed every later repair and report at a late-data share of 1.15 and a crosstalk allowance, which no limit asks for. That took about 80 ps of setup and 5 ps of hold from every reading after placement. The hook now aims at sign-off's plain table reading (the tools page gives the setting).
2. The final stage read the constraints before the parasitics, so the port budgets' reference pin took its arrival from a tree without wires.
3. With three corners in one session, the reference pin's arrival was a compromise between them.
4. The placer's own timer counts an output delay from the reference register's early arrival with pessimism removal (235.6 ps plus 14.6 ps at SS), where OpenSTA counts it from the late arrival (276.7 ps). That is 26 ps on ``lookup_ready`` alone. The final timing is therefore taken in OpenROAD, one corner a session, on the final DEF and SPEF, with the parasitics read before the constraints (``make final-timing``).
5. The flow's extraction gives a median net capacitance 13% above sign-off's with the same rules (via resistances equal). That leaves the flow 3 to 23 ps pessimistic on the named paths, which is within the 25 ps allowed and is not changed.

With 1 to 4 fixed, the layout was rebuilt from placement (run S4). The ECO stage now repairs what sign-off also sees, so it adds far fewer cells.

Named budget paths
------------------

``make compare-signoff`` sets each named path of the flow's final timing beside sign-off's slack at the same endpoint, and fails beyond 25 ps of setup at SS or 10 ps of hold at FF. Its self-test shifts the flow's ``lookup_ready`` by 50 ps and is seen to fail. On S4 (excerpt; all 16 row paths lie within 3 to 11 ps in setup and 0.7 to 4.9 ps in hold)::

   setup at SS (ps)
   path                                   flow  sign-off  difference
   grant loop                            118.7     130.8       -12.1
   lookup_ready beyond its reserve        41.1      47.2        -6.1
   row path to bank 1                    495.5     506.4       -10.9
   crossbar                              192.6     215.5       -22.9
   table write                           165.2     167.2        -2.0
   hold at FF (ps)
   grant loop                             16.1      14.9         1.2
   lookup_ready beyond its reserve       101.4     100.8         0.6
   row path to bank 2                     26.7      21.8         4.9
   crossbar                               70.7      69.5         1.2
   table write                            15.1      14.4         0.7

The crossbar keeps the largest gap (22.9 ps). Its nets are long M5 to M7 runs from the read registers in the channels to the result band, where the extraction difference of cause 5 adds up.

Where the cells come from
-------------------------

``flow/cell_breakdown.py`` names each cell of the final netlist after the step that added it (taps and fill aside). The hold buffers are counted by the register that ends their chain.

.. list-table::
   :header-rows: 1

   * - cells
     - S3
     - S4
   * - from synthesis
     - 25,011 synthesized
     - 24,712 of 25,075 synthesized
   * - setup repair
     - 6,158
     - 3,892
   * - hold buffers
     - 6,385
     - 721
   * - port buffers
     - 1,384
     - 1,397
   * - slew, load and wire repair
     - 777
     - 144
   * - spares
     - 660
     - 660
   * - clock tree
     - 316
     - 371
   * - scan enable tree
     - 187
     - 187
   * - ties
     - 1
     - 1
   * - final netlist
     - 40,206
     - 32,085

Of S4's 721 hold buffers, 483 sit on scan chain links (shift mode), 79 on the table write data, 75 on the lanes' request registers (row, home, bank and partner), and none on an SRAM input. The S3 excess was the fault of cause 1: the hold repair answered misses that only the crosstalk allowance made, and the setup repair chased paths that sign-off passed. The SRAM clock pins are on the register tree as planned, and their hold needs no buffer.

The RTL check of run S3 left ``u_ctrl.u_counters.partner[1]`` to ``[3]`` to random cycles. Synthesis had merged the 16-lane count of partner-pass lanes with the counter's adder into one tree of full adders, and the check's proof stopped at its conflict limit. Synthesis now keeps the lane count as a net of its own (11 more cells, 25,075 in all), and the check proves all 3,996 registers.

Sign-off
--------

The whole sign-off ran on S4 with the locked limits beside it. Every check passed but ``record``, whose figures were those of S3 (setup, wire length and cell area moved by more than 2%)::

   PASS  slack        42 of 42 items passed, 468 s
   PASS  rtl          6 of 6 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 1704 s
   FAIL  record       15 of 18 items passed, 0 s
   figures: synth_cells=25075 die_area_um2=34473 core_area_um2=32881 cell_area_um2=4587.3 wire_length_um=5.4722e+05 power_mw=94.486 period_ns=0.943 setup_slack_ns=0.047203 hold_slack_ns=0.007322
   SIGNOFF FAIL plu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record was renewed by the clean-checkout run that followed (see the runs table).

.. list-table::
   :header-rows: 1

   * - figure
     - S3
     - S4
   * - setup WNS at SS, sign-off (ps)
     - 92.0
     - 47.2 (``lookup_ready``)
   * - ``lookup_ready`` beyond the A1 reserve, sign-off (ps)
     - 115.7
     - 47.2
   * - setup WNS at SS, flow (ps)
     - 9.8
     - 41.1
   * - hold WNS at FF, sign-off and flow (ps)
     - 11.9 and 6.7
     - 7.3 and 7.7
   * - cells in the final netlist
     - 40,206
     - 32,085
   * - cell area (um2)
     - 5,309
     - 4,587
   * - SLVT share
     - 27.5%
     - 8.4%
   * - wire length (um)
     - 585,570
     - 547,220
   * - power at TT (mW)
     - 96.2
     - 94.5
   * - IR drop, VDD and VSS
     - 1.46%, 1.44%
     - 1.46%, 1.33%
   * - ``clk`` insertion and skew at SS (ps), own check
     - 286.3, 19.6
     - 282.6, 15.4

Sign-off's worst setup path is now ``lookup_ready`` at 47.2 ps beyond the 60 ps that A0 keeps for A1, down from 115.7 ps. The repair that no longer chases phantom misses left it at what the budget needs, so A1 starts from 107.2 ps before its added gate. The SRAM paths, power and IR drop remain estimates on the macro's typical-only view, and the DRC deck ran on 72 of 357 windows.

Still open
----------

Four control mutants survive sign-off's mutant check (16 of 20 caught, bar 14). None changes a port, and sign-off's bench may not reach inside the design, so they are covered by an own rule check instead (see the design review, L2). The flow's extraction stays 13% above sign-off's in net capacitance.
