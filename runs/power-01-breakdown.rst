Where the power goes in release 1.0
===================================

Release 1.0 (commit 4862dee, runs slice-42 and top-39) draws 23.877 mW in the slice and 114.0 mW in the block at
sign-off's power check. That check works at the typical corner (typ_1p20V_25C) with the activity of the bench's
``workload`` run, and the top counts each slice at its own run's figure. This record splits both figures by group,
so that the power recovery starts at the largest items.

How it was computed
-------------------

``flow/common/power_breakdown.tcl`` reads, for each level, the inputs of sign-off's power check in the release
build's sign-off folder: the flat routed database (``layout/final.odb``), the typical SPEF, the kit's typical
standard-cell Liberty with sign-off's SRAM and slice views (``power/macro*.lib``), the port loads and drivers
(``power/ports.sdc``) and the bench's pin and port activity (``activity/activity.tcl``). It takes every cell's
internal, switching and leakage power from the timer and sums them by group::

  make slice-power top-power POWER_DIR=/var/cache/ete-clean18/signoff

``POWER_DIR`` is the folder that holds a sign-off run's ``ete_slice`` and ``ete_top`` folders (``build/signoff`` by
default). The tables go to ``build/power/`` and are kept here as ``runs/power-01-slice.txt`` and
``runs/power-01-top.txt``. The slice took 19 s and the top 21 s, on 4 threads.

Cells are grouped by master, by name and by their place in the clock network, which is traced back from every
register, clock-gate and SRAM clock pin, and at the top from each slice's ``core_clk``. Repair buffers carry the
resizer's names (``fanout``, ``wire``, ``input``, ``output``, ``hold``, ``rebuffer``, ``load_slew``, ``max_cap``,
``split``, ``clone``, ``max_length``) or the last repair's (``eco_hold``, ``eco_pin``, ``eco_antenna``). Other logic
is the synthesis cells, ties and antenna diodes. The clock root is the cell that a clock port drives
(``clkbuf_0_core_clk`` in the slice, ``clk_trunk_07696`` and ``clkbuf_0_apb_clk`` at the top). A tree buffer's level
is the number of ``clkbuf`` cells above it, up to the root, a tap or the clock gate that heads it, with ``delaybuf``
cells passed through. A leaf buffer drives at least one register clock pin. Cell counts include the SRAM macros, so
the slice's 21,937 are its 21,935 placed cells and two macros.

The register clock pins are counted in two parts. Their internal power is the registers' internal power in a second
pass, in which every register pin other than CLK has its density set to zero and its duty kept, so that the clock
pin's state-dependent tables see the same states. The rest of the registers' internal power stays in their data
part. Their switching power is the pins' share of the net that drives them: the driver's switching power times the
pins' Liberty capacitance over the net's total capacitance, taken from the driver and moved to the pins. The
drivers are leaf buffers, and at the top also 11 ``clkrep_split`` buffers of the trunk. The wire of these nets stays
with their drivers.

The top's database holds the slices as blocks whose Liberty view has no power. The top's own cells are computed from
it, and the slices enter at four times the slice's table, as sign-off counts them. Both totals agree with sign-off:

=================  ============  ============  ==========
Figure             This script   Sign-off      Difference
=================  ============  ============  ==========
slice (slice-42)   23.877 mW     23.877 mW     0.000 mW
top's own logic    18.487 mW     18.487 mW     0.000 mW
block (top-39)     113.997 mW    113.997 mW    0.000 mW
=================  ============  ============  ==========

The slice (run slice-42)
------------------------

Power in mW. Leakage, 0.009 mW in all, is left out here, and the text files give it by group.

===================================  ======  ========  =========  ======  ======
Group                                Cells   Internal  Switching  Total   Share
===================================  ======  ========  =========  ======  ======
registers (data part)                4,983   4.477     0.541      5.021   21.0%
register clock pins                  4,983   3.325     0.392      3.717   15.6%
clock gates                          62      0.129     0.014      0.142   0.6%
SRAM macros (translation)            2       3.738     0.003      3.742   15.7%
repair buffers                       4,287   0.418     1.614      2.033   8.5%
other logic                          10,667  0.269     0.379      0.649   2.7%
clock root                           1       0.017     0.007      0.024   0.1%
tree level 0 (``clkbuf``)            65      0.120     0.057      0.177   0.7%
tree level 1                         113     0.183     0.098      0.281   1.2%
tree level 2                         176     0.291     0.184      0.475   2.0%
tree level 3                         162     0.688     0.371      1.059   4.4%
tree level 4                         164     0.307     0.215      0.522   2.2%
tree level 5                         49      0.354     0.261      0.615   2.6%
tree level 6                         8       0.135     0.081      0.216   0.9%
tree level 7                         16      0.268     0.141      0.409   1.7%
tree leaf buffers (``clkbuf``)       1,115   2.612     0.713      3.327   13.9%
tree delay buffers (``delaybuf``)    67      1.118     0.350      1.468   6.1%
clock network with register pins     1,936   9.417     2.870      12.290  51.5%
total                                21,937  18.448    5.420      23.877  100.0%
===================================  ======  ========  =========  ======  ======

The repair buffers are mostly ``fanout`` (2,690 cells, 0.862 mW) and ``wire`` (905, 0.501 mW), then the port
buffers ``input`` (229, 0.348 mW) and ``output`` (233, 0.263 mW). The 168 hold buffers take 0.047 mW.

The top and the block (run top-39)
----------------------------------

Power in mW. The slices' column is four times the slice's table, and the tree levels are summed here (the top's
own levels 0 to 7 are in ``runs/power-01-top.txt``).

===================================  ============  =========  ======  =======  ======
Group                                Cells (top)   Top's own  Slices  Block    Share
===================================  ============  =========  ======  =======  ======
registers (data part)                3,530         0.373      20.085  20.458   17.9%
register clock pins                  3,530         2.221      14.869  17.089   15.0%
clock gates                          97            0.196      0.570   0.766    0.7%
SRAM macros                          8             6.652      14.968  21.620   19.0%
repair buffers                       6,534         2.214      8.133   10.347   9.1%
other logic                          13,930        0.098      2.594   2.692    2.4%
clock root                           2             0.095      0.096   0.190    0.2%
trunk, taps and tap delays           210           2.297      0.000   2.297    2.0%
tree levels (``clkbuf``)             568           2.684      15.016  17.700   15.5%
tree leaf buffers (``clkbuf``)       853           1.622      13.308  14.929   13.1%
tree delay buffers (``delaybuf``)    4             0.036      5.874   5.909    5.2%
total                                25,736        18.487     95.510  113.997  100.0%
===================================  ============  =========  ======  =======  ======

The top's trunk group holds 8 ``clk_trunk`` buffers (0.451 mW), 19 ``clk_tap`` buffers (0.323 mW), 38
``clkrep_split`` buffers (0.919 mW) and 145 ``clk_delay`` balance cells (0.604 mW). Its repair buffers are mostly
``output`` (623, 0.637 mW), ``wire`` (1,890, 0.547 mW), ``hold`` (946, 0.498 mW) and ``input`` (642, 0.471 mW).

Every tree buffer at both levels is ``sg13g2_buf_16``. By the number of pins each drives, and by whether a clock gate
heads its tree (power in mW, after the register pins' share has been moved out):

=====================  ===========  ===========  ===========  ===========
Tree buffers           Slice cells  Slice power  Top cells    Top power
=====================  ===========  ===========  ===========  ===========
1 load                 51           0.324        47           0.616
2 or 3 loads           523          2.592        427          1.304
4 or 5 loads           1,181        3.110        885          1.235
6 to 8 loads           114          1.079        63           1.160
ungated                95           2.414        135          3.397
gated                  1,774        4.691        1,287        0.919
all                    1,869        7.105        1,422        4.316
=====================  ===========  ===========  ===========  ===========

Where the power goes
--------------------

The clock network takes half of every level: 51.5% of the slice, 48.4% of the top's own logic and 58.1 mW (51.0%)
of the block. Of the block's 58.1 mW, 41.0 mW is in clock cells (32.7 mW in the 8,898 ``clkbuf`` tree buffers,
5.9 mW in ``delaybuf`` cells, 2.3 mW in the top's trunk and taps) and 17.1 mW in the registers' clock pins. Most of
the tree buffers' power is the cells' own internal power (4.98 of 7.11 mW in the slice), which follows the cell's
size more than its load, and most of them drive five pins or fewer (1,755 of the slice's 1,869). In the slice the
1,774 buffers of the gated trees toggle in a small share of the cycles and still take 4.69 mW, and the 95 ungated
ones take 2.41 mW.

The registers take 37.5 mW in the block, 20.5 mW in their data part and 17.1 mW at their clock pins. The SRAM macros
take 21.6 mW (19.0%): 1.87 mW for each translation macro and 0.83 mW for each membership bank. Repair buffers take
10.3 mW (9.1%) and the rest of the logic 2.7 mW. Leakage is 0.049 mW in the block.

What to recover first
---------------------

The clock tree buffers come first. The kit's typical Liberty gives ``sg13g2_buf_16`` 0.073 pJ of
internal energy per rising output at its first slew and load, ``sg13g2_buf_4`` 0.018 pJ and ``sg13g2_buf_2``
0.010 pJ, and the ratio stays near four across the tables. At the same activity a tree of ``buf_4`` cells would
take about a quarter of the present tree's internal power: about 3.7 mW less per slice (16% of its figure) and about
17 mW less in the block, before the smaller input capacitance that each level presents to the one above is counted.
This is an estimate from the Liberty and not a run. A tree of smaller cells will have other levels and counts, and
it must still meet the clock slew at the typical corner, the fanout limit of 8, the slices' clock-pin alignment and
the port skew. The gated trees hold most of the cells, at 2.6 uW each in the slice, and the ungated buffers draw
25 uW each.

Next come the 67 ``delaybuf`` cells of each slice (1.47 mW, 6.1%), all ``buf_16`` at 22 uW each, close to the
ungated tree buffers, and the top's 38 ``clkrep_split`` buffers (0.92 mW). The register clock pins (17.1 mW) and the
SRAM macros (21.6 mW) follow from the RTL's registers, clock gating and table reads, so no tree or flow setting
changes them.

Not computed or only estimated
------------------------------

- The activity comes from a run without cell delays, so glitch power is left out, as in sign-off.
- Sign-off averages the slice's activity over the whole bench run (``workload_ns`` 34,433.1 in its report, from
  reset and through the table clear), and the top's over the workload window (12,458 to 31,458.8 ns,
  ``workload_ns`` 19,000.8). This record takes both figures as sign-off makes them.
- The 932 nets that the slices drive at the top are in neither figure, since the slice's view has no power. The
  script estimates their switching at 1.31 mW from the top's extraction and activity. The slices' own runs load
  each output with 20 fF, about 0.26 mW for the four (a scratch calculation from the activity files, not in the
  script).
- The register pins' share uses the Liberty's pin capacitance and the net's total capacitance. The wire of those
  nets is left with their drivers.
- Levels count gated and ungated trees together. A buffer that drives only clock gates or SRAM clock pins counts in
  its level, not as a leaf.
- The register data part and the repair buffers were not split further, by module or by path. Only the typical
  corner and the functional mode were read.
