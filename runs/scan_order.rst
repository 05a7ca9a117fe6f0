Scan chains by clock leaf
=========================

Placement stitches the 12 chains by location before the clock tree exists, so neighbours on a chain
often hang on different leaf buffers. A shift path is a flop's QN straight into the next SI pin, and
at FF it has about 16 ps of slack when both flops share a leaf (31.5 ps clock-to-output, 6.8 ps hold,
8 ps uncertainty). Between leaves the skew and the derates take that and more, so hold repair spent
most of its buffers on shift paths. In run_1, 4,700 hold buffers drove SI pins directly and 3,172
more stood in chains of hold buffers::

  flop:SI 4700
  chain   3172
  flop:D  1674
  macro:wd_in 328

Right after the tree, ``cts.tcl`` now walks each chain from its scan_in port and takes its flops
leaf net by leaf net, in the order in which the chain first reached each leaf, keeping the order
within a leaf. Every chain keeps its own flops (1,262 or 1,263), its ports and the buffer at
scan_out; buffers that served the chain alone are removed. A chain now crosses 60 to 95 leaf nets.

The first try followed any buffer on a flop's output net and took a functional buffer for part of
the chain, so chains broke after 66 to 1,189 flops. The walk now looks for an SI pin on the net first
and only then behind buffers, and buffers go only when the chain was their last load. The chains of
run_2 were traced from port to port through their hold buffers: 12 chains of 1,262 to 1,263 flops,
15,152 scan flops.

=====================  =========  =========
Figure                 run_1      run_2
=====================  =========  =========
Hold buffers           11,108     7,402
Standard cells         60,921     57,572
Standard-cell area     10,361     10,031 um2
Setup WNS, SS (flow)   +30.5 ps   +29.9 ps
Hold WNS, FF (flow)    -3.5 ps    +10.0 ps
SLVT share             5.1%       5.8%
=====================  =========  =========

run_2 also carried the reset pin's buffer and the hold repair on extracted wires.
