Runs
====

Every run that reached a stage is a row of ``runs.csv``. Setup slack is at the slow corner (1.08 V,
125 C) and hold slack at the fast one (1.32 V, -40 C), with 5% OCV, 260 ps setup and 50 ps hold
uncertainty, in functional mode. Placed stages have ideal clocks and placement parasitics, so their hold
figure is no target yet. From the clock tree on, clocks are propagated; the global-route rows read the
flow's global-route parasitics and the final rows the extracted ones. Area is the standard-cell area
without macros and filler cells. ``make slice-timing TIMING_STAGE=...`` and ``make slice-count
COUNT_STAGE=...`` (and the top's) give the figures.

The records below explain the runs that changed the flow.

=====================================  =====================================================
Record                                 Decision
=====================================  =====================================================
``slice-01-grid-hang.rst``             the grid scripts define grids only; ORFS runs pdngen
``slice-02-sram-capacitance.rst``      a run-time copy of the SRAM Liberty with its read-data
                                       capacitance limit in the right unit
``slice-03-placement-repair.rst``      setup repair at placement, before the placed figures
``top-01-strap-phase.rst``             slice pitch of 1113.6 um on a 74.24 um strap pitch
``top-02-first-placement.rst``         the counter increment binds at the top
``slice-04-shared-ties.rst``           one tie cell for up to eight nearby tied pins
``slice-05-parser-band.rst``           a 120 um band above the translation macros; only
                                       design-rule repair at global route
``top-03-reset-and-port-rows.rst``     each slice's reset pipeline locked above its pin; rows
                                       under the slices for the frame ports' buffers
``slice-06-detailed-route.rst``        TopMetal1 tracks at width plus spacing, 3.28 um
``slice-07-turned-macros.rst``         translation macros upright side by side, pins facing
                                       a shared channel; TopMetal1 straps over them
``top-04-clock-tree.rst``              the top's tree needs a trunk of its own along the spine
``top-05-clock-trunk.rst``             a trunk of buf_16 cells along the spine with delayed
                                       taps; spine registers locked over the slices' pins
``slice-08-first-gds.rst``             sign-off's capacitance factors in every estimate, the
                                       remap row registered with the plan, single-cut macro
                                       straps, the last repair and its re-route
``top-06-first-route.rst``             the top to GDS; its first sign-off findings
``top-07-clean-checkout.rst``          ``make signoff`` from a clean checkout at both levels;
                                       the top's DRC, LVS, macros and crossings pass
``slice-09-repair-along-guides.rst``   the last repair routes along the kept global routes;
                                       margins at the SRAM pins, long clock wires buffered
``top-08-spine-margins.rst``           repair margins at the top's placement, buffering at
                                       its global route, and the last repair
``slice-10-freeze-outline.rst``        the slice at the outline of RTL freeze, 58% used,
                                       meets slack, clocks and electrical in sign-off
``top-09-freeze-outline.rst``          the top at the freeze outline: clock wires estimated as
                                       routed, 800 um trunk stages, diodes across the slices'
                                       edge, Metal3 capacity at global route
``top-10-clean-freeze.rst``            ``make signoff`` from a clean checkout at the freeze
                                       outline; the strict antenna deck passes at the top
``cells-01-growth.rst``                where the cells between synthesis and the routed strip
                                       come from, by class and stage; candidates for removal
``top-11-metal5-clock-split.rst``      Metal5 estimated as extracted at the top, the last
                                       repair's extraction factors, long last-level clock nets
                                       buffered, no cells in the gaps between the bank columns
``top-12-eco-rounds.rst``              leaf clock buffers at their registers; the top's last
                                       repair counts port budgets on extracted wires, keeps
                                       setup margin in hold repair, and takes a second round
                                       with delay cells on its routed result
``top-13-tap-balance.rst``             the top's taps balanced again on the extraction in the
                                       last repair; antenna violations that diodes leave split
                                       by a buffer; clean checkout at db71886
``release-1.0.txt``                    release 1.0: clean checkout at e2d3909 with the corrected
                                       goal, the goal figure recorded, ``make signoff`` and
                                       ``--release`` passing at both levels
``power-01-breakdown.rst``             where release 1.0's power goes, by group, clock level,
                                       cell size and fanout, at sign-off's corner and activity
``power-02-clock-plan.rst``            the clock trees built on buf_16, then sized by level and
                                       by each net's span; macros clocked ahead of the tree's
                                       delay chain; port buffers behind hold buffers removed
``slice-45-late-answers.rst``          the slice holds a frame's result for late membership
                                       answers; both levels laid out again; the views check
                                       and the flat-timing failing case mended; release run
``release-1.1.txt``                    release 1.1: fresh clone of 6959311, figures recorded
                                       at 2247ffc, ``make signoff`` and ``--release`` passing
                                       at both levels
``top-43-extra-drc.txt``               the kit's extra DRC rules on release 1.1's top GDS, in a
                                       run of their own: no marker
``top-44-request-registers.rst``       trial, not adopted: the spine's configuration request
                                       registers packed beside the spine remove the request
                                       clock's detour, but port skew rises to 0.484 ns
=====================================  =====================================================

Runs marked stand-in used a throwaway netlist with the real ports and macros, built outside the
repository, to bring up the flow before the RTL was committed; their figures say nothing of the design.

Rows from slice-18 on read sign-off's capacitance factors where they name the stage ``6_final``: the
setup and hold figures of slice-23, slice-24 and top-10 are ``signoff run``'s own. Rows 5_1_grt and 4_cts
are the flow's reports in its implementation constraints, where scan enable is left free.

``ete_top_6_final.png`` and ``ete_slice_6_final.png`` show the routed top and slice of release 1.1 (runs top-43 and
slice-46), drawn from that build with ``make top-picture`` and ``make slice-picture`` at ``PICTURE_STAGE=6_final``.
``ete_top_3_place.png`` shows the placed top of run top-38, the same picture as that of top-35 (top-33): the membership
banks in two columns at the west, the gaps between the columns free of cells beside the banks, with the APB slave,
registers and counters in the band between the pairs, the spine along the north edge and the four slice abstracts
under it. ``ete_slice_3_place.png`` shows the placed slice of run slice-35 (the same placement as slice-39): the translation macros standing side by
side at the west under the parser band, their pins facing the channel between them, and the logic filling the rest of
the column. Macros are blue, registers orange, buffers green and other logic grey; ``make slice-picture
PICTURE_STAGE=...`` draws them.
