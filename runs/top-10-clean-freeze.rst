Clean checkout at the freeze outline
====================================

``make signoff`` (NUM_CORES = 8) ran in a fresh clone with an empty build folder. The slice was built at commit
fa09ab4 (run slice-31). That checkout's top then stopped at global routing with overflow, and the top's flow was
mended (run record top-09); ``make signoff`` ran again in the same clone at commit df6e5bb, where make kept the
slice's stages, whose inputs had not changed, and built the top from synthesis (run top-19). The summary that make
printed is ``top-19-make-signoff.txt``; it ends ``MAKE SIGNOFF FAIL``.

===================  ======  ==========================================================================================
Item                 Result  Reason
===================  ======  ==========================================================================================
slice-final          PASS
top-final            PASS
signoff-slice        FAIL    only the record of figures, which still held slice-29's (28 checks passed)
signoff-top          FAIL    slack, clocks and electrical open; levels failed on the slice's verdict; goals errored on the
                             aspect-ratio formula; record held top-13's figures (25 checks passed)
antenna-strict       OPEN    the deck wrote no report: it read the report's relative path from the GDS's folder
views                PASS
fourstate            PASS
scan-shift           PASS    every chain of both levels on the final netlists
flat-timing          OPEN    func slow setup -0.280 ns on 1 endpoint inside the top; every other mode and corner passes
strip-check          PASS    53.9% of the 9.425 mm2 core; channels 39.04 to 39.52 um; no TopMetal2
bad cases            PASS    all but antenna-strict-bad, which failed on the same path fault
port-equiv           PASS
port-sim             PASS
===================  ======  ==========================================================================================

After it, on the same build folder and with nothing rebuilt:

- The antenna check's paths were made absolute (commit after 3e00792). ``make antenna-strict`` then passed on
  top-19's GDS in 20 minutes: no gate input over a ratio of 220, one at 201.2 (a hold buffer's input on Metal3).
  Top-11 had 24 over 220, up to 887.5, all on nets across the slices' edge, which now carry diodes.
  ``make antenna-strict-bad`` passed.
- ``signoff run --record`` ran again at both levels at commit 3e00792, with the updated pending list: the slice
  gives SIGNOFF PASS (28 checks), and the top SIGNOFF OPEN with 26 checks passed, levels among them, and slack,
  clocks, electrical and goals open (``top-19-signoff.txt``). A first top run beside the slice's read the slice's
  folder while it was emptied, and its LVS could not see the slice signed off; it was stopped and run again.

Top-19 in sign-off::

  slack: setup -0.280 ns, u_regs.table_addr[11] to u_regs.g_data_byte[3].value[6]; hold +0.008 ns
  clocks: slew 582.64 ps at the typical corner on u_bank_arbiter/stage_port[0][24]/CLK; 30 of 3530 pins over 150 ps
  electrical: u_spine.lookup_vid[44]/Q 393.3 fF, u_bank_arbiter/g_bank[6].read_data[40]/Q 334.1 fF (at most 300);
              u_bank_arbiter/wire8361/A 2.508 ns (at most 2.507)
  drc, lvs, ir (1.33% VDD, 1.14% VSS), antenna, macros, crossings, equiv, bench, gatesim, mutants: pass

=========================  ====================  =================
Figure                     top-13 (old strip)    top-19
=========================  ====================  =================
Die                        6200 x 1400 um        6497 x 1480 um
Setup (slow)               -0.137 ns on 3        -0.280 ns on 1
Hold (fast)                +0.042 ns             +0.008 ns
Clock slew, typical        731 ps on 20 pins     583 ps on 30 pins
Pins over 300 fF / 2.5 ns  6 / 4                 2 / 1
Strict antenna deck        24 over 220 (top-11)  none over 220
Taps' balance target       5.843 ns              4.453 ns
Placed cells, strip        116,895               114,846
=========================  ====================  =================

The setup miss is a fanout tree of ``buf_1`` and ``buf_2`` cells under a table address bit, built at placement,
which drives up to 349 fF at 1.1 ns of slew; the last repair may only resize within a footprint. The clock slew
sits on the bank arbiter's gated registers in the west block. Neither was worked on in this run.
