Top clock tree
==============

The top builds its tree from the clock pin in the southwest corner to its own
registers, the context RAM and the partition's clock gate. The partition's
registers sit behind its clock pin by the insertion that its routed views
report (``clock_slow.txt`` and ``clock_fast.txt``, written with the timing
models), so the top balances its registers against the sum of the arrival at
the partition's pin and that insertion. The tree builder cannot see the
partition's internal insertion behind the gate, so the flow does it:

1. The gate's clock pin and the context RAM's leave the clock net before
   ``clock_tree_synthesis``.
2. After the tree, the RAM joins the leaf of its nearest register, and the
   gate is put back on the root net, ahead of the register tree.
3. ``repair_clock_nets`` puts repeaters on the gate's long nets (from the
   corner to the gate and on to the partition's pin), which the tree builder
   never saw.
4. Buffers go in one at a time, at the point where the register tree leaves
   the gate's path or in front of the gate, until the two means meet within
   8 ps at the slow corner.

These trials ran on a scratch copy of the top, placed with partition views
written from the partition's global route, since the routed views were not
yet written.

Trial runs
----------

The first trial left the gate's output unbuffered, because the tree builder
never reached it once the gate was taken off the net::

    clock balance 0: top registers 525.3 ps, partition pin 855.4 ps, partition registers 1147.5 ps, gap 622.3 ps

With repeaters on the gate's nets the partition's pin came to 498 ps, with
the top's registers at 495 ps on average. Both branches then shared the
first repeater after the clock port, so a buffer placed on the root net
delayed both::

    clock balance 0: top registers 495.0 ps, partition pin 498.0 ps, partition registers 790.1 ps, gap 295.1 ps
    clock balance 1: top registers 516.8 ps, partition pin 519.8 ps, partition registers 811.9 ps, gap 295.1 ps

The balance now inserts where the register tree leaves the gate's path.

With the balance at that point the third trial converged in 14 buffers::

    clock balance 14: top registers 784.4 ps, partition pin 496.2 ps, partition registers 788.3 ps, gap 3.9 ps

=====================  ==========  ==========  ==========  ==========
Clock (trial 3)        Least (ps)  Mean (ps)   Most (ps)   Spread
=====================  ==========  ==========  ==========  ==========
top registers, slow    709.5       789.6       976.9       267.4
partition, slow        751.6       794.5       843.8       92.2
top registers, fast    447.2       493.9       610.3       163.1
partition, fast        493.1       518.6       558.0       64.9
``ring_clk``, slow     260.9       309.1       335.1       74.1
=====================  ==========  ==========  ==========  ==========

The partition's figures are the pin's arrival plus the least, mean and
greatest insertion of its views. The means of the two levels meet, but the
insertion is more than twice the limit of 350 ps and the top's own spread is
267 ps at the slow corner. Before the balance the top's registers were at
495 ps on average: the top has 147 clock gates (three for each SRQ of the
index file), the tree builder puts a macro tree to the gates ahead of their
own trees, and the ungated registers are delayed to meet them, as in the
partition. The gate and its repeaters to the partition's pin took 496 ps,
since the gate lies beside the partition, about 200 um of wire from the
clock pin.

After repair at both corners (3,480 hold buffers) the only failing setup
endpoint was the partition's reset::

    u_pf/rst_n (srq_pf)                  1273.86 1526.90 -253.04 (VIOLATED)

It runs from the top's reset synchronizer through an ``OA21`` (the test-mode
bypass) and an ``AND2`` and ``AO21`` in ``power_ctrl`` into ``u_pf/rst_n``,
which the partition's model gives 418 ps of setup, because the reset fans
out to every register behind the pin. The reset must leave a register in
``power_ctrl`` with no logic after it, as the architecture intends, and the
partition needs room for its reset tree.

The trial's global route did not finish within this record: after the first
pass it was still removing overflow in its extra iterations (11 of 50 after
ten minutes), with 17 to 28% of each layer's resources reserved. Its
congestion map is the next thing to read.

Not run yet at the top: a global route without overflow, detailed routing,
GDS and the routed picture. The top's tree is built by the committed
scripts only in the trials above, on partition views from global route.
