The top's last repair: port budgets on extracted wires, hold buffers that keep setup, a second round
====================================================================================================

Run top-23 met clock slew at the top for the first time (leaf clock buffers moved to their registers), but missed
hold at the slices' frame inputs by 0.087 ns at the fast corner (``runs/top-11-metal5-clock-split.rst``). This record
follows the top's last repair (``flow/common/eco.tcl``) through the trial runs that came after it, top-24 to top-26,
each on slice-31's views and top-24's routed database, and gives the fixes that the clean checkout then ran with.

Top-24: diodes placed after the extraction was read
---------------------------------------------------

Top-24 took all three fixes on trial (leaf buffers moved, split buffers beside the macros, footprint changes in the
last repair, and the diodes across the slices' edge per pin and gate). It routed, but its last repair stopped before
its first repair command::

  eco before: setup WNS 0.187 ns, TNS 0.000 ns, hold WNS -0.251 ns
  slice_diodes: 34 new diodes, 0 at slice inputs and 34 beside gates that a slice drives; ...
  [ERROR EST-0104] inconsistent parasitics state

The top's hook before global routing places the diodes, and the last repair sources that hook. The diodes were put
in after the extraction had been read, and the estimator then refused the incremental repair. In a test session on
the same database, new estimates made after the diodes cleared the state, and repair_design ran. Fix: the hook
leaves the diodes to the last repair's own pass after its repairs (``ECO_POST_REPAIR_TCL``).

Top-25: port budgets counted on the extracted wires
---------------------------------------------------

Port budgets count from the register whose clock arrival is nearest the mean of the top's registers
(``at_mean_arrival``). The flow picked that register at the tree stage, on placement estimates, and every later
stage read the SDC that the route stage wrote, with the same register. Sign-off reads the SDC on the final layout and
picks its own. In top-23's sign-off the registers differ: the route stage's SDC named
``u_bank_arbiter/g_bank[7]...`` for ``core_clk`` and ``u_apb_slave.req_addr[7]`` for ``apb_clk``; sign-off named
``g_bank[5]`` (fast and typical corners), ``g_bank[4]`` (slow), and ``req_addr[13]``, ``req_addr[10]`` and
``apb_prdata[14]``. The last repair met hold at +0.015 ns on the old register and sign-off read -0.087 ns.

Fix (``ECO_SDC_ON_EXTRACTION``, set at the top): the last repair reads the database without an SDC, extracts both
corners, reads the flow's SDC with the tree built (so ``at_mean_arrival`` picks the register on the extracted wires,
as sign-off does), reads the extraction again for the SDC's loads, and writes that SDC for the final stage.

Top-25 ran the last repair so on top-24's routed database. Its own figures equalled sign-off's to the picosecond:

============================  ===============  ===============
Stage of the last repair      setup WNS (ns)   hold WNS (ns)
============================  ===============  ===============
before repair (extracted)     +0.210           -0.251
after repair (estimated)      +0.042           +0.050
after routing (extracted)     -0.038           -0.036
sign-off                      -0.038           -0.036
============================  ===============  ===============

Sign-off's slack, clocks and electrical groups (``--only``) then passed clock slew (72.5 ps at the typical corner,
0 of 3,530 register clock pins over 150 ps, where top-22 had 420 ps), port skew (0.225 ns against 0.5 ns) and
every electrical limit, and the frame inputs' hold. Two paths missed:

- Setup, -0.038 ns, ``u_core_bridge.cmd_addr[12]`` to ``u_spine.cfg_wdata[37]``: the hold repair had put a
  ``dlygate4sd3_1`` (0.626 ns) at the root of the spine's configuration fan-out, where some of its registers missed
  hold, and took the path from +0.210 ns to +0.042 ns (estimated). ``repair_timing -hold`` keeps setup slack above
  its ``-setup_margin``, which the last repair did not give.
- Hold, -0.036 ns at the fast corner in both modes, ``u_core_bridge.ack_rdata[3]`` to the scan input
  ``u_core_bridge.cmd_addr[13]/SCD``: the two registers hang on two gated branches (``result_clk``, ``cmd_clk``)
  whose arrivals differ by 0.47 ns, and the path was -0.031 ns before the repair, which reported it met.

Fixes: hold buffers keep 0.3 ns of setup (``ECO_HOLD_SETUP_MARGIN``), and the top's last repair runs a second round
on its own routed result where that misses setup or hold (``ECO_ROUND = 2``, from the Makefile).

Top-26: the second round, and a hold repair timed on an estimate
-----------------------------------------------------------------

==========================================  ===============  ===============
Stage                                       setup WNS (ns)   hold WNS (ns)
==========================================  ===============  ===============
round 1, before repair                      +0.210           -0.251
round 1, after repair (estimated)           +0.328           +0.009
round 1, after routing                      +0.313           -0.035
round 2, after repair (estimated)           +0.309           +0.019
round 2, after routing                      +0.286           -0.037
round 2 again, after repair (estimated)     +0.287           +0.018
round 2 again, after routing                +0.312           -0.041
==========================================  ===============  ===============

With the setup margin, setup held through routing. The second round first stopped on EST-0104 as well: removing the
filler cells left nets that the estimator marked as changed since the extraction was read. It now makes its
estimates again and reads the extraction over them after those edits.

The hold miss at ``cmd_addr[13]/SCD`` came back after every round. Timing the path in a session on the routed
database before and after ``repair_timing -hold`` shows why: the repair added no cell on the path, but the scan net
``ack_rdata[3]`` (driver at x = 875.6 um, the scan input at 495.6 um and a ``nor2b_1`` at 139.2 um, 740 um in all)
was timed on its Steiner estimate afterwards, at 0.127 pF against 0.068 pF extracted. Its register's clock-to-output
grew from 0.212 ns to 0.286 ns, and the path read +0.070 ns. The repair tries buffers on a net and takes them out
again, and the net keeps the estimate. The first second round also resized two cells in setup repair, which
re-estimates their nets the same way.

Fixes: a later round repairs setup only where its routed result misses it, and in place of the hold repair it puts
a delay cell (``ECO_HOLD_CELL``, ``sg13g2_dlygate4sd3_1``) in front of each load pin that has less than the hold
margin on the extraction, where the pin's setup slack leaves room for it (``insert_buffer -load_pins``; without
``-buffer_name`` the command crashed). On top-26's routed database that put four cells in, before
``cmd_addr[13]/SCD`` (-0.041 ns), ``cmd_addr[11]/SCD`` (-0.024 ns), ``u_slice3/bm_sop`` (+0.033 ns) and
``u_bank_arbiter/g_bank[7].wbyte[5]/SCD`` (+0.038 ns), and the first read +0.357 ns, still on the extraction for
every net but the new ones.

The second round with delay cells then ran on top-26's routed database (after its two earlier second rounds):
setup +0.305 ns and hold -0.041 ns before it, the four cells above, +0.277 ns and +0.051 ns after routing on its own
extraction. Sign-off's slack, clocks and electrical groups on that result read setup +0.355 ns at the slow corner
(the flow's worst setup path, +0.279 ns, runs from the ``scan_mode`` port to ``u_slice3/scan_mode``, which
sign-off's modes hold constant by case analysis), hold +0.051 ns
at the fast corner, clock slew and every electrical limit met: those three groups pass on the top for the first
time. Only the rows of ``signoff/pending`` that the trial branch still carried failed, since nothing failed under
them.

The strict antenna deck (``make antenna-strict``) on top-26's merged GDS passed in 19 minutes: no gate input over a
ratio of 220, one at 212.8 (Metal3, inside the first membership bank's macro, which may stand). The diodes of the
last repair's own pass cover the gates that its repairs put on nets that a slice drives, ``wire8569``'s case in
top-22.

Clean checkout at 7f7c508 (runs slice-34 and top-27)
----------------------------------------------------

``make signoff`` ran with these fixes from a fresh clone of commit 7f7c508 with an empty build folder (NUM_CORES = 8,
13:14 to about 16:10 UTC). The slice came out as slice-33 to the last figure (setup +0.037 ns, hold +0.024 ns, 22,395
cells) and passed sign-off with all 29 checks. The top's last repair:

=====================================  ===============  ===============
Stage                                  setup WNS (ns)   hold WNS (ns)
=====================================  ===============  ===============
global route (flow's estimates)        +0.427           +0.005
round 1, before repair (extracted)     +0.242           -0.272
round 1, after repair (estimated)      +0.296           +0.013
round 1, after routing                 +0.371           -0.030
round 2, before (extracted)            +0.369           -0.031
round 2, 43 delay cells                +0.369           +0.051
round 2, after routing                 +0.343           +0.051
sign-off                               +0.424           +0.052
=====================================  ===============  ===============

Sign-off at the top passed 28 checks, among them slack, clock slew (81 ps at the typical corner, no pin over 150 ps),
port skew (0.379 ns against 0.5 ns at the slow corner), DRC, LVS, IR drop (1.33% VDD, 1.14% VSS), antennas and
levels, and the strict antenna deck found no gate input at a ratio of 200 or more. Two items missed:

- Electrical, capacitance at the slow corner: ``u_bank_arbiter/g_bank[6].read_data[11]/Q`` (``sdfrbpq_1``, limit
  300 fF) drives 305.5 fF (274.2 fF at the typical corner). The net runs from x = 1007 um to two gates of the read
  multiplexer at x = 1624 and 1630 um, with 0.30 pF of wire. Each of the last repair's design-rule repairs reported
  one capacitance violation and left the net as it was; a test session on the routed database with a 10% cap and slew
  margin did the same. Our reading, not checked inside the tool: it buffers a routed net by its Steiner estimate,
  about a third of the routed wire here.
- Flat timing (our own check), functional mode at the slow corner: -0.120 ns from ``bm3_bytes[1]`` to
  ``u_slice3/u_flow.bm_ready``. The second round had put a delay cell in front of ``u_slice3/bm_bytes[1]`` (hold
  slack -0.031 ns there). The pin carries 0.2226 pF in the slice's view, the slice's own wire to its input buffer, so
  the cell drove it at 1.161 ns of slew and took 1.467 ns. The view gives the pin one setup figure (0.085 ns rise,
  0.270 ns fall) whatever the slew, and sign-off at the top passed the path; inside the slice the slow edge cost the
  input buffer 0.453 ns. Shift mode and the fast corner pass.

``make signoff`` printed MAKE SIGNOFF FAIL (``runs/top-27-make-signoff.txt``): besides these two, ``signoff/pending``
still listed the top's clock slew, which passed, so sign-off failed that row. The list was brought up to date and
``signoff run --record`` ran at both levels on the same build with nothing rebuilt (``runs/top-27-signoff.txt``).

Fixes on the branch ``next`` (not in the clean checkout)
--------------------------------------------------------

- A cell whose output is over its capacitance limit on the last repair's extraction gets the next drive strength of
  its kind (``ECO_UPSIZE_CAP``); a later round also runs where only slew, capacitance or fanout miss. The estimates are
  made again after the change, since ``replace_cell`` stopped the design-rule repair on EST-0104 otherwise.
- A delay cell in front of a slice's or a macro's pin gets a ``buf_4`` after it (``ECO_BLOCK_PIN_DRIVER``), so that the
  pin sees a sharp edge; the setup room it needs counts the buffer's delay too. A test on top-26's routed database
  with a hold margin of 0.1 ns put 56 such drivers in without a fault.

Run top-28 took the first fix on top-27's routed database, as a third round of the last repair (``ECO_ROUND = 3``,
``ECO_UPSIZE_CAP = 1``): ``read_data[11]`` went from ``sdfrbpq_1`` to ``sdfrbpq_2``, no delay cell was needed, and after
routing its own extraction read +0.311 ns of setup and +0.050 ns of hold. The round stopped after it had written its
database, on an edit of the repair script in its working folder, and the final stage ran on that database. Sign-off's
slack, clocks and electrical groups then passed on it (setup +0.378 ns, hold +0.050 ns; only the trial branch's old
rows of ``signoff/pending`` failed, since nothing failed under them). Run top-29 runs both rounds with both fixes from
top-27's routed database.

Run top-29 ran both rounds with both fixes from top-27's routed database. Round 2 put 42 delay cells in (one pin had
no setup room), with a ``buf_4`` after those in front of a slice's or macro's pin; after routing its extraction read
+0.309 ns of setup and +0.050 ns of hold. Sign-off's slack and clocks groups passed (setup +0.641 ns, hold +0.050 ns),
and our flat timing passed in both modes at both corners (worst setup +0.037 ns, inside a slice; worst hold
+0.024 ns): the driver fix holds. Electrical missed again on the same output, at 303.6 fF: neither round's check saw
it over 300 fF before its repairs, and the round's own routing took it over. The check now runs on a slow-corner
extraction with 5% more wire capacitance (``ECO_UPSIZE_CAP_MARGIN``); run top-30 takes that.

Run top-30 ran both rounds with both fixes and the 5% margin from top-27's routed database (commit d53c0f4 on the
branch ``next``). Round 1 upsized ``read_data[11]`` to ``sdfrbpq_2``; round 2 upsized nothing, put delay cells in
front of the pins under the hold margin, and its routed extraction read +0.319 ns of setup and +0.050 ns of hold.
Sign-off's slack, clocks and electrical groups passed on the result: setup +0.691 ns at the slow corner, hold
+0.050 ns at the fast one, clock slew 79 ps at the typical corner, and no capacitance over its limit (the worst,
``fanout9000/X``, at 286.2 fF of 300 fF). Our flat timing passed in both modes at both corners (worst setup
+0.037 ns and worst hold +0.024 ns, both inside a slice). Only the trial branch's old rows of ``signoff/pending``
failed, since nothing failed under them. The full sign-off (DRC, LVS, antennas and the rest) and the other own checks
did not run on this trial; they need the clean checkout.

Clean checkout at 3e091da (runs slice-35 and top-31)
----------------------------------------------------

Both fixes were merged (commit ddb992a), the rows of ``signoff/pending`` for the capacitance limit and flat timing
were taken out ahead of the run (3e091da), and ``make signoff`` ran from a fresh clone of 3e091da with an empty build
folder (NUM_CORES = 8, 18:02 to 21:43 UTC, beside a second clean checkout). The slice came out as slice-34 to the last
figure, and ``signoff run --record`` on it wrote the same figures to ``runs/signoff.csv``. The top's last repair:

=====================================  ===============  ===============
Stage                                  setup WNS (ns)   hold WNS (ns)
=====================================  ===============  ===============
global route (flow's estimates)        +0.121           -0.432
round 1, before repair (extracted)     +0.242           -0.272
round 1, after repair (estimated)      +0.296           +0.013
round 1, after routing                 +0.369           -0.029
round 2, before (extracted)            +0.367           -0.029
round 2, 37 delay cells for 38 pins    +0.367           +0.031
round 2, after routing                 +0.319           +0.050
sign-off                               +0.691           +0.050
=====================================  ===============  ===============

The global-route row is what the top's repair hook prints at the end of that stage (the flow's SDC, with scan
enable free). Up to that stage the top is the same database as top-27, and top-27's log prints the same +0.121 ns and
-0.432 ns; the +0.427 ns and +0.005 ns in top-27's table above and in its row of ``runs/runs.csv`` do not come from
that log, and where they were read is not recorded.

Round 1 upsized ``u_bank_arbiter/g_bank[6].read_data[11]`` from ``sdfrbpq_1`` to ``sdfrbpq_2`` (0.31 pF on the
inflated extraction); round 2 upsized nothing. Sign-off at the top passed 29 checks, among them slack, clocks
(slew 79 ps, port skew 0.384 ns), electrical (worst capacitance ``fanout9000/X`` at 286.2 fF of 300 fF at the slow
corner), DRC, LVS, IR drop (1.33% VDD, 1.14% VSS), antenna and levels. ``goals`` stayed open on the locked formula,
and ``record`` failed: the setup slack of +0.691 ns lay 0.267 ns from the recorded +0.424 ns, over 2% of the period.
Every own check passed: flat timing in both modes at both corners (worst setup +0.037 ns and worst hold +0.024 ns,
both inside a slice), the strict antenna deck (no gate input at a ratio of 200 or more, 24 minutes), scan shift,
four-state, the strip check, the views, both port checks and every failing case. ``make signoff`` printed MAKE
SIGNOFF FAIL on the top's ``record`` item (``runs/top-31-make-signoff.txt``); ``signoff run --record`` at the top on
the same build with nothing rebuilt then wrote this run's figures (``runs/top-31-signoff.txt``).

Clean checkouts at 6e98e08 and 82d3989 (runs slice-38 and top-34, slice-39 and top-35)
--------------------------------------------------------------------------------------

Two fresh clones ran ``make signoff`` side by side with empty build folders (NUM_CORES = 8), each at a commit whose
``runs/signoff.csv`` held the figures of the build that it was expected to reproduce:

- 6e98e08, the main line with clock dummy loads, 01:57 to 05:54 UTC (``runs/top-34-make-signoff.txt``). Its final
  DEFs are byte for byte those of slice-35 and top-31, and its figures those of ``runs/top-31-signoff.txt``.
- 82d3989, the main line with the branch ``next`` merged (854977f: no clock dummy loads, a diode within 50 um of
  each slice input) and top-33's figures recorded (``runs/top-33-signoff.txt``), 02:45 to 07:00 UTC
  (``runs/top-35-make-signoff.txt``). Its slice rows in ``runs/signoff.csv`` were still slice-35's, within 2% of
  slice-37's; the next commit (dfa3ca5) wrote slice-37's. Its final DEFs are byte for byte those of slice-37 and top-33.

The top's last repair in top-35, as in top-33:

=====================================  ===============  ===============
Stage                                  setup WNS (ns)   hold WNS (ns)
=====================================  ===============  ===============
global route (flow's estimates)        +0.035           -0.663
round 1, before repair (extracted)     -0.027           -0.474
round 1, after repair (estimated)      +0.197           +0.029
round 1, after routing                 -0.001           +0.037
round 2, before (extracted)            -0.001           +0.037
round 2, repair and 5 delay cells      +0.514           +0.050
round 2, after routing                 +0.162           +0.050
sign-off                               +0.162           +0.050
=====================================  ===============  ===============

Both rounds lost most of what the repair had gained once the changed nets were routed again (0.198 ns and
0.352 ns), against a gain of 0.073 ns and a loss of 0.048 ns in top-31. Which paths moved has not been read.
