Top: reset pipelines at the slices and rows for the frame ports
===============================================================

The top was placed again on the current RTL (counters that register the events beside them) with views of
the placed slice. Two faults of the floorplan showed up in the first run.

Synthesis had merged the four reset pipelines of ``u_spine`` into one, since their registers have equal
inputs. A single ``rst_out_n`` register drove all four slices' ``core_rst_n`` from wherever the placer
put it. The top now keeps the four ``ete_reset_pipe`` instances as modules in synthesis
(``SYNTH_KEEP_MODULES``), and ``flow/ete_top/reset_pipe.tcl`` finds each slice's pipeline from the slice's
``core_rst_n`` (its driving register, that register's data source and their reset gate) and locks the three
cells in the first row above the slice, centred on the pin::

  reset_pipe: u_slice0 u_spine.g_reset\[0\].u_reset_pipe/_5_ ...stage1$_DFF_PN0_ ...rst_out_n$_DFF_PN0_ at row ROW_331_3

The slices stood on the south core edge, so the rows under them were cut by the keep-out and the frame
ports' buffers had no room next to their ports. Of the 1,136 cells on ``bm`` and ``mac`` ports, 860 were
over 100 um from their port, in the channels between slices, and the worst path ran from ``mac3_ready``
through an ``sg13g2_buf_1`` with 0.35 pF of wire::

  mac3_ready (in)                        4.26
  input3023/X (sg13g2_buf_1)     1.22    5.48
  u_slice3/mac_ready (ete_slice) 0.59    6.08   slack -0.32

The slices now stand ``SLICE_LIFT`` (22.68 um, six rows) above the south core edge. Three rows under
them are free of the keep-out, and every frame port's cell is now within 100 um of its port. The spine
above the slices is 97 um tall instead of 120.

==================================  ==================  ==================
Top, placed (slow corner)           Slices on the edge  Slices lifted
==================================  ==================  ==================
Setup WNS                           -0.316 ns           -0.123 ns
Setup TNS                           -2.2 ns             -3.1 ns
Frame port cells over 100 um away   860 of 1,136        0
Utilization (check)                 53.7%               53.7%
==================================  ==================  ==================

The worst paths afterwards are the counter read (``u_core_bridge.cmd_addr`` through the 64-counter read
multiplexer into ``u_counters/read_count``) and the counter increments indexed by
``u_counters/g_slice[*].index``, both within 0.13 ns. The slice's own paths are not in these figures,
since the top reads the slice through its Liberty view of the placed slice.

With the lifted slices the spine was 97 um tall. The first global route of the top (after a tree built on
views of the slice's clock-tree database) ended with five overflowing tiles, and three of them lay under
the slices, at y = 0 to 36 um, on nets of the slices' read data (``cfg_rdata``) that had found no room in
the spine::

  Metal3          327264        155093           47.39%             1 /  0 / 2
  Metal5          692337        186499           26.94%             1 /  0 / 3
  Total          1772067        525089           29.63%             2 /  0 / 5
  [ERROR GRT-0116] Global routing finished with congestion.

The slices' abstracts block every layer, so the spine and the three rows under the slices are the only
ways east and west. ``TOP_HEIGHT`` is now 1400 um, which gives the spine back 117 um.
