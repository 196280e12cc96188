Clock skew: the fourth attempt
==============================

``runs/clock_arrivals.rst`` showed that the tree loses its balance in routing: extraction puts every sink 28 to 72 ps
earlier than the estimate that the tree was balanced on, and by how much depends on the branch. So the fourth
attempt balances the tree after routing, on the router database's own extraction, instead of improving the estimate
before it.

Method
------

``flow/clock_skew_routed.tcl`` reads the routed database and its extraction and walks the tree from the root. A
branch whose earliest sink is more than 65 ps before the latest sink of the whole tree gets one BUFx4 ahead of its
first cell, if that buffer (about 26 ps at SS) keeps the branch's own latest sink 2 ps short of the latest of all.
Otherwise its children are tried the same way. Only the new buffers move, and the nets that they split lose their
wires and are routed by ``flow/route_plain.tcl`` with every other wire kept. The repair rounds follow, so the hold
and setup that the buffers change are repaired on the next extraction.

Trial
-----

The trial ran on the seventh pass's routed database before fill (the repair stage's last ``5_2_route.odb``) and its
extraction, in a scratch folder, with the selection and insertion that ``flow/clock_skew_routed.tcl`` now holds. The
script was then run alone on the same database and chose the same six branches:

.. code-block:: text

   skew_trim: skew 93.4 ps at SS on the extraction (387.8 to 481.2 ps)
   skew_trim: buffer ahead of delaybuf_38_clk/A, sinks 388.3 to 450.4 ps
   skew_trim: buffer ahead of delaybuf_37_clk/A, sinks 391.5 to 450.0 ps
   skew_trim: buffer ahead of max_length10626/A, sinks 409.3 to 433.6 ps
   skew_trim: buffer ahead of clkbuf_leaf_10_clk/A, sinks 413.6 to 444.6 ps
   skew_trim: buffer ahead of clkbuf_leaf_9_clk/A, sinks 387.8 to 403.0 ps
   skew_trim: buffer ahead of clkbuf_leaf_16_clk/A, sinks 397.5 to 412.3 ps
   skew_trim: 6 buffers, 12 nets routed again

The latest sinks (``u_memory_queue.out_data`` and bank 3's upper SRAM, 481 ps) sit on a branch of their own, and the
two large subtrees under ``delaybuf_38_clk`` and ``delaybuf_37_clk`` end by 450.4 ps, so two buffers high in the tree
move most of the early sinks. The plain router routed the 12 nets and was clean after 4 iterations (1,054, 949, 949,
0) in 25 minutes at a peak of 33.0 GB. The routed trial was then extracted and measured with
``scripts/clock_skew.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Trial, routed and extracted
   * - core skew at SS
     - 93.4 ps
     - 64.0 ps
   * - core skew at FF
     - 63.3 ps
     - 48.5 ps
   * - earliest sink at SS
     - 387.8 ps
     - 416.4 ps
   * - setup at SS, all paths
     - +0.3 ps
     - +12.4 ps
   * - hold at FF, all paths
     - +3.2 ps
     - -9.1 ps

Both corners are now within the base's 70 ps budget. Hold moved the other way, because the delayed branches capture
later, and the trial ran no repair after the buffers; the repair stage's rounds repair hold after them, as they
repaired -12.0 ps on the router database in the seventh pass.

What did not run
----------------

The step is in the repair stage (``make repair``) since this record, ahead of the repair rounds, but no full pass has
run it. Release 1.0 comes from the seventh pass, which does not have it, so both released revisions keep the seventh
pass's skew. Whether the repair rounds keep the skew within 70 ps while they repair hold, and what the revision's
frozen tree gives on top, is for the next full pass to show.
