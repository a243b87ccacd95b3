=================================================
R15 Trial top on R13's views: the status read
=================================================

The top was built from synthesis in a build folder of its own, on the flow
of commit 894ee78 (the top's ``scan_clk`` tree, the ECO at the
corners' wire capacitance) and on copies of R13's partition views, with the
two RTL changes of design review C10: read words registered at the arbiter
input and the histogram's increment split over two cycles. R12's two setup
misses did not recur, and the ``scan_clk`` tree met its shift-mode groups
within 0.138 ns at the tree stage.

.. code-block:: text

   stage (flow, slow)   setup WNS   hold WNS
   place                +0.576      (ideal clocks)
   tree and repair      +0.476      shift hold +0.128 (slow), +0.103 (fast)
   global route         +0.115      +0.102, overflow 0, 31,423 cells
   detailed route       0 violations after one antenna round
   ECO, before          -1.061      +0.066   (detailed-route extraction, slow x1.12)
   ECO, repeaters       -0.065      after 106 repeaters to buf_8 in four passes

The worst path before the ECO was a combinational status read:
``u_port3/eb_wait`` (out of the partition at 5.145 ns) crossed 2.5 mm of the
strip through twelve ``sg13g2_buf_2`` to ``sg13g2_buf_8`` repeaters and the
register block's read multiplexer into ``u_csr.xfer_rdata[7]`` at 11.304 ns,
against 10.243 ns required. Global route had read it 1.2 ns better. The host
reads these flags at leisure, so ``STATUS`` now takes them from registers a
cycle late (commit f5c99fa; design review C10).

The ECO then stopped after its detailed route: the extraction that the
stage ran in its own session, after the router, wrote the net
``u_port1_scan_delay_net_116445`` of the scan clock tree without its pins,
and the timer refused the file (STA-1670, empty ``*CONN``). A session on the
same database up to the ECO's detailed placement found the net whole, so the
fault lies in the router's pass or in the extraction that followed it in
one session; make then deleted the stage's database. The ECO stage no longer
extracts; the final stage, a session of its own, times the result.

Nothing of this build was signed off.
