==============================================
R02 Top placement misses on the readiness path
==============================================

The first placement of the top (commit dcba690, partitions as blocks from
the placed partition's views) missed core_clk by 0.514 ns, with 248
failing endpoints and -75.1 ns TNS.

.. code-block:: text

   Startpoint: u_port3/eb_wait
   Endpoint:   u_arbiter.mem_wdata[52]
   core_clk_wns_ns   -0.514
   core_clk_tns_ns   -75.1

About 1.2 ns of the path is buffered wire from the far partition. The rest
runs through the lockstep controller's read_next into the arbiter, which
chose the owner of each memory-access bus, and so the source of its write
data, from whether the cycle was free of samples. Only an accumulator
read needs that decision, and it needs it only for the launch.

The arbiter now picks each bus's owner without read_next, and read_next
only gates the launch of an accumulator read. The engine keeps its bus
while it waits for a free cycle, so a host request waits those few cycles
too.

The same run showed that the SDC's bus patterns (``{lock_slot\[*\]}``)
matched nothing on the flow's netlists, where buses keep their names: 305
endpoints were unconstrained at the partition, and ``make ci-flow`` failed
on them as it should. The patterns now read ``{lock_slot[*]}``.

The rerun (R04, commit b72650d) placed the top at -0.028 ns WNS with one
failing endpoint:

.. code-block:: text

   core_clk_worst_from   u_port3/eb_run
   core_clk_worst_to     u_lockstep.window_count[15]
   core_clk_wns_ns       -0.028

This is within the 5% aim for placement (-0.36 ns). Hold is not yet
repaired at this stage.
