First whole sign-off of A0
==========================

The sign-off command ran whole (``signoff run signoff/plu.toml -j 12``) on the routed A0 of the second route (``runs/second_route.rst``): the netlist of the frozen RTL, the final DEF and the merged GDS. It took 13 minutes. Every check of the layout, timing, decks and function passed, and three failed::

   FAIL  structure    5 of 7 items passed, 46 s
           fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": hwdata[10], hwdata[11], hwdata[12], hwdata[13], hwdata[14] and 24 more
           fail listed: 1 [[allow]] names that match no finding: unread_input hwdata[31:3]
   FAIL  crossings    2 of 3 items passed, 100 s
           fail unlisted/func: 139 crossings with no [[crossing]] entry: u_ctrl.u_round_clk.acknowledge (clk) to u_ctrl.u_round_hclk.u_acknowledge_sync.stage1 (hclk), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for plu: run once with --record, and commit it
   SIGNOFF FAIL plu (not signed off): 26 passed; failed: structure, crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

None of them is a fault of the design. The ``[[allow]]`` entry for the unused bus data bits named a range, which the command does not expand, so each bit is now listed. The round crossings had no entries yet: the request, the acknowledge and the clock side's mode-valid flag are now listed as synchronizers, and the held copy of MODE and the counter clear, and the status snapshot, as data qualified by them. A run of ``--only structure,crossings`` then passed both (7 of 7 and 6 of 6 items). The record needs a whole run with ``--record``, which followed from a clean checkout with ``make signoff``.

Excerpts of the passing checks::

   PASS  slack        42 of 42 items passed, 380 s
   PASS  clocks       16 of 16 items passed, 750 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  routing      5 of 5 items passed, 609 s
   PASS  drc          3 of 3 items passed, 752 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 41884 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 323 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 508 s
           note: not a full proof: 3 of 14307 compare points rest on 20000 random cycles (u_ctrl.u_counters.partner[1], u_ctrl.u_counters.partner[2], u_ctrl.u_counters.partner[3])
   PASS  mutants      2 of 2 items passed, 773 s
   figures: bench_lookups_per_cycle=15.5 synth_cells=25011 die_area_um2=34473 core_area_um2=32881 cell_area_um2=5272.8 power_mw=95.925 period_ns=0.943 setup_slack_ns=0.06842 hold_slack_ns=0.010954

Notes that limit what passed: paths that touch the SRAMs, and their power and IR drop, rest on the macro's typical-only view and the stated 1.5 mW, so those figures are estimates. The DRC deck ran on 72 of 357 windows. ASAP7 has no antenna rules, so that check is not applicable.

The four mutants that survived are in control logic that no port can observe: two bank read registers that also load in cycles whose data no lane takes (90, 104), and the snapshot's ports-open bit, which decides nothing once the snapshot's mode equals MODE (92, 97). The testbench catches 30 of 30 mutants over all modules and 16 of 20 in control logic.
