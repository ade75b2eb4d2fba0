Top: first detailed route, last repair and sign-off's findings
==============================================================

The top was taken from synthesis to its final database with the trunk of run record top-05, sign-off's
capacitance factors in every estimate, the counters' own incrementers and the slice's views from the slice's
clock-tree database (the routed slice was not ready). Global route had no overflow, at -0.271 ns of setup
(TNS -14.8 ns) and -0.564 ns of hold in the flow's own constraints. Detailed routing reached no violations in
nine minutes, and three rounds of antenna repair (28, 5 and 94 diodes) routed clean.

The last repair read the routed top's extraction at both corners::

  eco before: setup WNS -1.841 ns, TNS -27.014 ns, hold WNS -0.597 ns
  eco after repair, before routing: setup WNS -0.059 ns, TNS -1.616 ns, hold WNS 0.050 ns
  eco: 784 cells new, resized or moved

The variant ``eco`` then routed without violations, and the flow's final report read -0.05 ns of setup on
nominal parasitics. Its GDS merge stopped, because the top's GDS list held only the SRAM
(``[ERROR] LEF Cell 'ete_slice' has no matching GDS/OAS cell``). The final stage now adds the routed slice's GDS
and waits for it.

A trial ``signoff run`` of everything but DRC and LVS on this database (run top-10) passed placement, macros,
grid, routing, antenna, equivalence, corners and parasitics, and found:

- setup -0.565 ns on 7 endpoints, ``u_bank_arbiter/core_ready`` to the banks' address registers, and hold
  -0.045 ns on 2 endpoints from ``scan_in[17]``;
- 43 pins over their capacitance (409 fF against 300 fF at worst) and 42 over their slew, on the spine's
  lookup nets and the antenna diodes beside them. Repair at global route had fixed 13 capacitance and 16 slew
  faults with 20% in hand, so routed spine nets come out more than a third above their global-route
  estimate;
- ``apb_paddr[1:0]``, which the interface specification ignores, as unread inputs. They are now listed with
  that reason;
- 87 clock-domain crossings without entries. The APB handshake, the ready flag and both reset synchronizers are
  now listed. One fault remains: the APB scan chain ends on the acknowledge synchronizer's first stage
  (``feeds scan_out[20]``). The chain stitcher moves one such stage away from the chain's end, and the APB
  chain has several at its end.

The whole run of the top (top-10) was then made with the views of the routed slice before its last repair.
It adds these findings:

- LVS: 15 places where a top wire touches the slice's inner Metal2 or Metal3 at its edge, because the top was
  routed against the clock-tree LEF, whose obstructions differ from the routed slice's (``macros`` fails on the
  same difference);
- clock slew at the typical corner: 369 ps against 150 ps on 10 spine register clock pins behind the taps'
  delay cells;
- IR drop 0.74% (8.9 mV), fed only at the 574 (VDD) and 585 (VSS) crossings with the assumed TopMetal2 straps;
  power 23.1 mW on the workload;
- gate simulation, equivalence with the RTL, power and the constraint checks pass.

DRC of the merged layout (four KLayout decks of about 8 GB each) had run for about 100 minutes without a result
when the run was stopped, so it is not judged here. Flat timing across the levels on sign-off's netlists and
parasitics found no failing path between the levels; the slices' own setup misses (-1.440 ns) and the top's
(-0.565 ns) appear as they do at each level, and hold misses by 0.029 ns on 4 endpoints at the fast corner, 2 of
them from the ports into ``u_slice0``.
