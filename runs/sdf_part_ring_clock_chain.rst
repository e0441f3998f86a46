Partition clock tree: forwarded ring clock on a leaf
====================================================

The first clock tree of ``sdf_part`` hung the feedthrough chain of ``ring_clk_fwd`` on a leaf of the
``ring_clk`` tree. The chain's first buffer sits on the ``ring_clk`` port net, and the tree builder took
its input pin for a sink, although the buffers carried ``dont_touch``. The forwarded clock then left the
partition a whole tree later than the chain alone would make it.

::

  chain ring_clk_fwd           1.500 to 1.658 ns (clock) from ring_clk        (slow corner)
  chain core_clk_fwd           0.878 ns from core_clk_slot[0]

We now take the chain's input off the clock net before the tree is built (``PRE_CTS_TCL``) and connect it
to the port again before timing repair (``POST_CTS_TCL``). The flow logs
``FLW-0950 Took 1 feedthrough chains off their clock nets``, and the tree builder adds no buffer to the
chain.

===============================  =================  ================
Figure, after the clock tree     Chain on the tree  Chain off the tree
===============================  =================  ================
``ring_clk_fwd`` chain, slow     1.500 to 1.658 ns  0.869 to 0.960 ns
``ring_clk_fwd`` chain, fast     0.791 to 0.875 ns  0.502 to 0.555 ns
``ring_clk`` latency             0.72 ns            0.62 ns
Setup WNS, slow                  +0.017 ns          +0.004 ns
Hold WNS, fast                   +0.093 ns          +0.097 ns
===============================  =================  ================

The figures rest on estimated wires. The ring paths between partitions are timed only at the top, which
was not run with these views.
