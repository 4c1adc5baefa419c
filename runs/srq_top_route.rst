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
