Trial clock tree
================

Run: ``make cts_trial`` at commit efa2505, on the placed database of the first
placement, 4 threads, the tree builder's default settings.

The tree missed both limits of the specification:

=========  =========  ======================  ===========
Clock      Sinks      Latency (ns)            Skew (ns)
=========  =========  ======================  ===========
clk        5,110      1.791 to 2.792          1.001
clk SRAMs  8 pins     1.791 to 2.077
reg_clk    1,268      1.242 to 2.353          1.111
both                  insertion 2.792 / 2.7   1.550 / 0.6
=========  =========  ======================  ===========

Two causes stand out. The register clock's tree reported about 302 mm of
wire for 1,268 sinks behind 256 clock gates of the register port, which
points at the gated branches being built one by one from far away, and the
lanes, which hold most flops, sit east of the centre, far from the southwest
clock pin. The clock tree stage of the complete flow gets its own trunk toward
the lanes and builds both clocks to one target.
